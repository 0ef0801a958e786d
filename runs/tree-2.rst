Clock tree of release 1.1, second build (tree-2)
================================================

Tree-1 (run record tree-1) missed the mean insertion aim on its routed
database by 4.7 ps, and its closure ECO found 2,314 pins over the slew
margin, five clock leaves over their bound and a shift hold miss, so it
changed cells and would have routed the whole die again. Tree-2 answers
each cause before detailed routing, from the same placement (the placement
stage is unchanged, so ``3_3_place.odb`` is tree-1's):

.. list-table::
   :header-rows: 1

   * - cause on tree-1
     - change in tree-2
   * - The trunk's wires and five cells set the insertion (tighter slews
       gained 1.1 ps).
     - Root, trunk and branches in SLVT (79 cells); gates and leaves stay
       LVT.
   * - The scan enable ran through a chain of 220 buffers in 18 levels
       from the placement stage (204 ``BUFx24`` with 73 to 123 test enable
       pins each, up to 432.2 ps with the tracks filled).
     - The clock tree stage removes the chain and builds a tree of clusters
       (``flow/scan_enable.tcl``; specification, Clock tree).
   * - One tie cell for each constant: the low one drove 27 pins and two
       ports (461.7 ps).
     - ``repair_tie_fanout`` at the clock tree stage gives each pin its own
       tie cell.
   * - Enables of cloned gates and register outputs at 322.8 to 421.9 ps;
       global routing's slew repair ran with the plain capacitance and no
       margin.
     - Global routing repairs slew with the raised M6/M7 capacitance and a
       10% margin (288 ps), the ECO's margin.
   * - Five leaves at 56.2 to 63.7 ps at SS, over the ECO's bound of 55 ps.
     - Leaves sized to 35 ps (was 40) with sizes up to ``BUFx24`` (was
       ``BUFx12``).
   * - The ECO changed cells for every miss and had no way to leave one to
       the swap ECO; its split copied a register onto its clock leaf
       (ODB-0373).
     - The ECO changes cells only where the routed database misses, leaves
       setup misses of up to 10 ps to the swap ECO, skips the route when it
       changed nothing, and splits a register's slow net with a buffer.

The new ECO sessions were first run on tree-1's routed database (probe
sessions, four threads, not a stage of the flow). The shift session read
hold at -2.5 ps at FF; three cells to slower flavours took it to +2.2 ps
with no cell repair, and the five slow leaves then still changed 45 cells.
An earlier form of the shift session, without the flavours, repaired the
hold with cells. The functional session split 91
slow nets, 8 of them register outputs by a buffer, read setup at -7.4 ps at
SS (left to the swap ECO) and hold at +3.8 ps (met), and left 67 pins over
the margin on its estimates. The swap ECO's functional session, run on the
shift session's database with tree-1's filled-track parasitics, found two
leaves whose port registers stood 42.2 ps before the mean arrival (the
swap ECO had mended late ones only: it now gives an early leaf a slower
flavour, both ``BUFx2`` LVT to RVT, then 36.8 ps at worst) and took setup
at SS from -7.4 to +2.9 ps with four faster flavours; hold at FF +2.2 ps.
So the misses that tree-1's closure ECO changed cells for, besides the slow
nets and leaves, were within reach of flavour swaps.

Clock tree stage
----------------

``make cts`` then ``make global-route`` (eight threads). ``make
clock-report`` on the clock tree database (placement parasitics, the
workload run at gate level on its netlist):

.. list-table::
   :header-rows: 1

   * - figure
     - tree-1
     - tree-2
   * - core_clk mean arrival at SS, registers (ps)
     - 356.5
     - 320.1 (aim 356.6)
   * - earliest to latest at SS (ps)
     - 294.6 to 399.1
     - 261.1 to 359.0 (97.9)
   * - mean at TT / FF (ps)
     - 
     - 246.5 / 207.1
   * - trunk (root, centre, halves, quarters, branches)
     - 79 LVT: 33 ``BUFx12``, 26 ``BUFx16f``, 20 ``BUFx24``
     - 79 SLVT: 46 ``BUFx12``, 22 ``BUFx16f``, 11 ``BUFx24``
   * - leaves
     - 1,285, ``BUFx2`` to ``BUFx12``
     - 1,285, ``BUFx2`` to ``BUFx24`` (24 ``BUFx16f``, 12 ``BUFx24``)
   * - clock power at TT, workload (default activity)
     - 4.10 mW
     - 4.38 mW (12.1 mW)
   * - slew and wire buffers of ``repair_design`` after the tree
     - (235 counted, 204 of them the placement stage's)
     - 27 in 11 nets
   * - scan enable buffers
     - 220 (chain of 18 levels)
     - 1,099 (1,031, 64 and 4 in three levels; 1,015 ``BUFx3``)
   * - setup buffers of the repair after the tree
     - 33
     - 28
   * - hold cells, functional and shift
     - 4,947 (4,672 and 275)
     - 4,470 (4,376 and 94)

The SLVT trunk takes 36.4 ps off the mean at SS and 0.28 mW onto the clock
power on the workload: the trunk runs every cycle, and its SLVT cells draw
more internal power than LVT ones of the same size (the 46 SLVT
``BUFx12`` draw 0.847 mW). The power stays within the aim of 5.0 mW.

The scan shift simulation (``tests/scan_shift/run.sh``) passes through all
eight chains on the clock tree database with the new scan enable tree (a
copy with the tree's nets renamed, since the simulator refuses a netlist whose net
shares a cell's name; the finish stage renames them the same way). The
Vt mix of the clock tree database: LVT 22.70%, RVT 64.79%, SLVT 12.51% of
108,314 cells (bound 32%).

Global routing: no overflow (M2 45.4%, M3 40.0% of resources), setup and
hold met at SS and FF after repair. The slew repair with the raised M6/M7
capacitance and the 10% margin inserted 23 buffers in 12 nets; setup
repair 118 buffers; hold 752 cells in the shift session (tree-1: 242) and
58 in the functional one (tree-1: 94). The database holds 109,264 cells
besides taps and macros (tree-1: 108,382), 5,279 of them hold cells (aim at
most 5,951), and the global route's wire length is 764,204 um (tree-1:
761,895). With global route parasitics the clock pins at SS spread from
236.7 to 396.0 ps (``report_clock_latency``).

Detailed routing
----------------

``make route`` (12 threads): 1 h 42 min of detailed routing (tree-1: 2 h
14 min), no violation and no antenna fault, 574,055 um of wire (tree-1:
573,389 um), peak 31.8 GB. The violations fell 31,589, 4,177, 2,924, 142,
12, 5, 0 over seven passes (tree-1: 32,885 to 0 over eight).

``make clock-report`` on the routed database (extracted parasitics, the
workload at gate level on its netlist):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, final database
     - tree-1, routed
     - tree-2, routed
   * - core_clk mean arrival at SS (ps)
     - 411.3
     - 333.7
     - 302.6 (aim 329.0)
   * - earliest to latest at SS (ps)
     - spread 105.0
     - 275.0 to 389.7 (114.7)
     - 245.1 to 356.6 (111.5)
   * - core_clk mean arrival at TT / FF (ps)
     - 299.2 / 
     - 253.7 / 
     - 234.5 / 198.3
   * - clock wire, routed (um)
     - 61,915
     - 55,698
     - 55,662
   * - clock power at TT, workload (default activity)
     - 6.44 mW (21.2 mW)
     - 3.90 mW (11.1 mW)
     - 4.18 mW (11.8 mW)
   * - hold cells
     - 11,903
     - 5,283
     - 5,279

The mean insertion lies 26.4% below release 1.0's final figure, within the
aim of a fifth; the clock power lies 35% below release 1.0's, and 0.28 mW
above tree-1's, the price of the SLVT trunk.

Closure ECO
-----------

The first run of ``make eco`` on this route, with the ECO as committed in
0871591 (cells only for misses, shift hold by flavours first):

* shift session: hold at FF -2.0 ps; six cells to slower flavours took it
  to +3.0 ps; no clock leaf over its bound, no register on a branch net; no
  cell changed.
* functional session: setup at SS -29.6 ps on 8 endpoints with the tracks
  filled, hold met, 115 pins over the slew margin on 18 nets (13 enables of
  cloned gates behind an ``AO21x1``, three register outputs, a ``BUFx10``
  with 105 loads and a ``BUFx6f`` with 44). It split the 18 nets, which took
  setup to -40.2 ps on their estimates, repaired setup with 17 resized
  cells (15 of them flavour swaps) and a buffer, changed 152 cells and
  started the route of the whole die. That route was stopped, since most
  of what it answered could be mended by flavours.

The functional session now mends by flavours first: setup at SS by faster
flavours on the failing paths, then each slow net's driver (not a
register) by a faster flavour. The same steps inside the functional
session, which runs at the router's 12 threads, stopped with a segmentation
fault after the first mending pass, and ran through at four threads in a
probe session, so they stand in a session of their own
(``flow/eco_flavors.tcl``) at the flow's eight threads. Second run:

* flavours: 7 cells faster took setup at SS from -29.6 to +2.4 ps; 15
  drivers faster took 14 of the 16 non-register slow nets under the margin
  (the 13 gate enables ``AO21x1`` RVT to LVT, 290.3 to 338.6 ps down to
  236.9 to 277.6 ps; the ``BUFx6f`` 297.5 to 288.7 ps); the ``BUFx10`` with
  105 loads went from 339.0 to 329.4 ps at SLVT and stays over.
* functional session: 64 pins over the margin on 4 nets, split: the
  ``BUFx10`` net and three register outputs (``SDFHx1``, 3 or 4 loads over
  64.5 to 68.4 um), whose registers keep their flavour. Setup +2.4 ps,
  hold +3.0 ps. 64 cells changed, 205 nets to route again, so the route of
  the whole die runs (``5_3_eco_route``).

So the closure ECO still changes cells on tree-2, for four slow nets; the
second whole-die route of the budget is being spent on them.

Why global routing's slew repair missed the four nets: the worst load slew
at SS or FF of each net in three readings, from probe sessions on the
global route database (its estimates, after its repairs, plain and with the
raised M6/M7 capacitance) and on the routed database (the ECO's baseline
extraction and its filled-track copy):

.. list-table::
   :header-rows: 1

   * - net
     - global route, plain (ps)
     - global route, raised (ps)
     - routed, baseline (ps)
     - routed, tracks filled (ps)
   * - ``net5493`` (``BUFx10``, 105 loads)
     - 202.5
     - 202.5
     - 339.0
     - 339.0
   * - ``_002280_`` (register output)
     - 189.2
     - 189.2
     - 157.4
     - 304.2
   * - ``_002360_`` (register output)
     - 192.2
     - 211.3
     - 218.3
     - 322.9
   * - ``_003065_`` (register output)
     - 288.4
     - 292.1
     - 293.1
     - 294.9
   * - ``_021246_`` (gate enable, mended by a flavour)
     - 220.9
     - 247.3
     - 252.9
     - 338.6

Two causes: on ``net5493`` the routed wires alone read 67% more than the
global route's estimate (no coupling to the tracks in it), and would break
the Liberty limit at sign-off too; on the others the filled tracks' late
coupling adds up to 150 ps, far beyond what the raised capacitance of 0.028
fF/um gives the estimate. ``_003065_`` stayed over the 288 ps margin after
global routing's own repair.

Route after the closure ECO
---------------------------

``5_3_eco_route`` (12 threads, every signal wire destroyed and the whole die
routed again on its guides): 2 h 13 min of detailed routing, violations
31,534, 4,207, 3,034, 183, 21, 20, 20, 0 over eight passes (the main route:
31,589 to 0 over seven), no antenna fault, 574,037 um of wire, peak
32.6 GB.

Swap ECO (``5_4_vt``, tracks filled): functional setup at SS -7.7 ps on
the new route, +3.2 ps after two faster flavours; hold at FF +2.3 ps. Port
registers: 604, two leaves' registers 42.7 ps before the mean arrival
(306.3 ps), both leaf buffers ``BUFx2`` LVT to RVT, then 37.1 ps at worst.
The shift session judged the four swaps and undid none: shift hold +2.3 ps
at FF, +19.5 ps at SS.

``make finish``: fill, netlist and GDS, 604,355 cell instances of 193
masters in the stream, every cut layer's DEF vias present, no error. The
leakage ECO, both sign-off runs, views and the clock report on the final
database are next.

Sign-off of the closed database, and why tree-2 stops here
-----------------------------------------------------------

``signoff run signoff/wte.toml -j 7 --record`` on tree-2's final database
(commit ea7b407, 40 min): SIGNOFF FAIL, 26 checks passed, two failed. Its
record was not committed.

- goals: ``die_area_um2`` 40,870 um2 against at most 40,675 um2. The
  floorplan computed the outline from the current netlist at 54%
  utilization, and the assertion gate that release 1.1 moved into rtl/
  changed ABC's mapping (103,994 cells against 103,023), so the core grew
  from the specification's 241.434 x 161.19 um to 241.812 x 161.73 um. No
  own check looked at the outline's size (check_floorplan judged the
  utilization band and the aspect ratio, both still met). Every run of
  release 1.1 so far, tree-1 and tree-2, was built on that outline.
- electrical: seven load pins of ``net6057`` (a ``BUFx6f`` in SLVT with 44
  loads over 62 um) at up to 323.6 ps of slew at FF, 319.1 ps at SS and
  315.7 ps at TT, against the Liberty limit of 320 ps. The closure ECO had
  read it at 297.5 ps on the first route, given its driver SLVT (288.7 ps,
  under its margin of 290 ps), and the route of the whole die after the ECO
  took it to 319.5 ps (own reading at SS, tracks filled). The swap ECO read
  no slew. The net's wires set it (driver output 64 ps, 102.8 ps of wire
  delay to the far pins), so no flavor mends it: swapping its one LVT load
  to RVT gained 0.27 ps (probe).

The other figures of that run: setup +6.9 ps at SS, hold +4.9 ps at FF
(func and shift); power 43.03 mW at TT on the workload, clock network
4.19 mW (release 1.0's closed database: 45.40 and 6.45 mW), leakage
1.297 mW at TT (1.0's closed: 1.283 mW), SRAMs 25.72 mW; core_clk mean
arrival 280.5 ps at SS (1.0: 384.2 ps), clock skew 101.0 ps, clock slew
46.8 ps at TT; IR drop 0.94%; 574,037 um of wire; deck 0, router 0.

Route to route: the own readings at SS with the tracks filled, on the route
before the closure ECO and on the route after it, of every net over 200 ps
(182 nets in both): the mean moved by +0.2 ps, the worst by +46.8 ps
(``_021317_``, 244.9 to 291.7 ps), +30.8 (``net6057``) and +29.9 ps
(``_021229_``, a gate enable, 281.0 to 310.9 ps). Most of the nets over
260 ps are weak drivers over long spans: ``AO21x1`` gate enables with two
or three loads over 45 to 77 um (the gates stand at their leaves' centre),
and ``SDFHx1`` outputs with three or four loads over 57 to 71 um.

What changed for the next run (commit c5756e2):

- The floorplan takes the outline fixed at RTL freeze (``CORE_SITES``,
  ``CORE_ROWS``) and bounds the utilization of the current netlist
  (54.26%); check_floorplan checks die and core against the specification
  (seen to fail on tree-2's floorplan, to pass on release 1.0's).
- The closure ECO's slew margin is 260 ps (was 290 ps), global routing's
  repair 20% below the limit (256 ps, was 288 ps). On tree-2's route the
  ECO with 260 ps swapped 33 drivers to faster flavors and split 12 nets
  (three register outputs more, and ``net6057``).
- The swap ECO stops the build when a data pin reads over 315 ps at SS
  with the tracks filled, since it cannot mend a wire (seen to stop on
  tree-2's database: seven pins, 316.9 to 319.5 ps).

The leakage ECO on tree-2's database (``make leakage``, 4 threads) ran
before the failure was read: 30,928 swaps (LVT to RVT 20,045, SLVT to RVT
9,472, SLVT to LVT 1,411; none undone), leakage at SS 2.526 to 1.491 mW
(release 1.0: 2.492 to 1.604 mW), setup +3.1 ps at SS and hold +7.8 ps at
FF with the tracks filled. Its database is not signed off.

The layout of release 1.1 is rebuilt from the floorplan (run tree-3).
