Clock tree of release 1.1
=========================

Release 1.0's clock tree came from the stock tree builder with a single
buffer size. ``make clock-report`` on its clock tree database (the
``4_cts.odb`` kept from close-2b's build, placement parasitics) and on its
final database gives the baseline. The workload's activity comes from the
bench's workload run at gate level on each database's own netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree stage
     - final database
   * - core_clk mean arrival at SS, registers (ps)
     - 445.8 (383.0 to 492.5)
     - 411.3 (spread 105.0)
   * - cells from the port to a register
     - 8 to 12
     - 8 to 12
   * - core_clk clock buffers
     - 2,486 ``BUFx12``
     - 2,494 ``BUFx12``, 6 SLVT
   * - clock power at TT, workload (default activity)
     - 6.67 mW (21.5 mW)
     - 6.44 mW (21.2 mW; sign-off 6.45 mW)
   * - hold cells (``hold*``)
     - 11,352
     - 11,903

With every gate open the clock group would draw three times what it draws on
the workload, so cells below a gate cost about a third of cells above one.
Of the 11,352 hold cells at the clock tree stage, 9,560 drove a scan input:
the chains were stitched by location and hopped between flops of different
gates, whose trees were built apart.

Tree builds
-----------

The tree of ``flow/clock_tree.tcl`` was first built without the repairs
that follow it in ``flow/cts.tcl``, timed at SS and FF with placement
parasitics; the first two builds below stand on release 1.0's placement, the
others on release 1.1's. The decisive builds:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - mean (ps)
     - earliest to latest (ps)
     - hold endpoints under 15 ps
   * - first
     - trunk of clusters, gates not cloned
     - 376.9
     - 294.1 to 449.2
     -
   * - H-tree
     - trunk as an H-tree (halves, then quarters), one branch buffer per
       cluster of gates, gates cloned over 50 um or 8 leaves, every cell
       judged again in each sizing round
     - 357.6
     - 294.1 to 402.4
     - 11,557 (8,864 on scan inputs)
   * - chains by gate
     - the same tree on a placement whose chains follow the gates
     - 356.5
     - 294.6 to 399.1
     - 4,830 (2,292 on scan inputs)
   * - tighter slews
     - trunk 25 ps, gates and leaves 35 ps (66 trunk taps at ``BUFx24``)
     - 355.4
     - 296.2 to 402.9
     - 4,629
   * - no centre tap
     - the root beside the port drives the taps of the two halves
     - 368.6
     - 301.7 to 411.6
     - 4,913
   * - no root
     - the port drives the centre tap over 82 um
     - 388.9
     - 326.9 to 431.4
     - 4,828

Without a centre tap the root's net reaches the halves' taps with 151 ps of
slew, and without a root the port's driving cell (``BUFx2``) takes the 82
um to the centre. Both cost more than the cell that they save. Tighter slew
targets bought 1.1 ps, as 56 trunk nets stay above 25 ps even at ``BUFx24``:
the trunk's wires, not its cells, set its delay. With a gate
span of 80 um and 12 leaves, 84 of the gates missed their slew target at
``ICGx5``, so the span is 50 um and 8 leaves, which clones 189 gates. The
clock group then drew 4.08 mW on the workload (H-tree build), so the copies
cost little beside the trunk.

Clock tree stage
----------------

The stage as committed (commit a0e5fa5, ``make cts``, 13 min for the tree
and its repairs on eight threads, 2 min for shift hold):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - core_clk mean arrival at SS (ps)
     - 445.8
     - 356.5
   * - earliest to latest at SS (ps)
     - 383.0 to 492.5
     - 294.6 to 399.1
   * - cells from the port to a register
     - 8 to 12
     - 7
   * - clock buffers, core_clk
     - 2,486 ``BUFx12``
     - 79 trunk (33 ``BUFx12``, 26 ``BUFx16f``, 20 ``BUFx24``), 1,285 leaves
       (``BUFx2`` to ``BUFx12``), 8 stage buffers, 2 roots
   * - clock gates
     - 319 ``ICGx1``
     - 319 and 189 copies, ``ICGx1`` to ``ICGx5``
   * - clock wire, HPWL (um)
     - 47,184
     - 41,110
   * - clock power at TT, workload (mW)
     - 6.67
     - 4.10
   * - setup at SS after the tree, before repair (ps)
     - -105.1
     - -47.7
   * - hold at FF after the tree, before repair (ps)
     - -54.5 (TNS -62,620)
     - -74.5 (TNS -33,921)
   * - setup buffers of the repair
     - 628
     - 33
   * - hold cells, functional and shift
     - 11,352
     - 4,947 (4,672 and 275)
   * - after repair, setup at SS / hold at FF (ps)
     - -25.5 / -2.2
     - 0 / 0

The mean arrival at the clock tree stage lies 20.03% below release 1.0's,
within 0.1 ps of the aim of a fifth. The trunk's cells take about 40 ps each
at SS, so a cell less on the path would bring more than any sizing.
The clock report counts 235 buffers named by ``repair_design``'s slew and
wire repairs (``load_slew``, ``wire``) on this database, 204 of them
``BUFx24``, against 74 such buffers and 665 ``fanout`` buffers in release
1.0. 204 of the 235 drive test enable pins of flops and gates (``scan_en``,
static in the functional mode), 21 gate enables and 10 other nets.
(Corrected after the run: the 204 ``BUFx24`` were not put in after the
tree. The placement database already holds them, as a chain of 18 levels
that the placement stage's ``repair_design`` strung from the port's buffer,
220 buffers in all, each driving 73 to 123 test enable pins.)

Global routing
--------------

``make global-route`` (shift hold, then the functional repairs, each session
routing the die) left no overflow. Its setup repair ran with the
filled-track capacitance on M6 and M7 and inserted 128 buffers; hold added
242 cells in the shift session and 94 in the functional one, so 5,283 hold
cells stand before detailed routing (release 1.0: 11,352 at the clock tree
stage and 11,903 on its final database). With global route parasitics and
the plain capacitance, the worst setup slack at SS is +20.3 ps and the worst
hold slack at FF +14.1 ps, against repair margins of 20 and 15 ps. The
database holds 108,382 cells besides taps and macros (release 1.0: 117,219
at the same stage), and the global route's wire length is 761,895 um. The
latest register clock reads 431.4 ps at SS with global route parasitics,
against 399.1 ps with placement parasitics, so the mean insertion on the
routed database is the figure to watch.

Detailed routing
----------------

``make route`` (12 threads) took 2 h 14 min (release 1.0: 2 h 29 min) and
ended with no violation and no antenna fault, on 573,389 um of wire
(release 1.0: 559,722 um). ``make clock-report`` on the routed database,
with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, final database
     - release 1.1, routed database
   * - core_clk mean arrival at SS (ps)
     - 411.3
     - 333.7
   * - earliest to latest at SS (ps)
     - spread 105.0
     - 275.0 to 389.7 (114.7)
   * - core_clk mean arrival at TT (ps)
     - 299.2
     - 253.7
   * - clock wire, routed (um)
     - 61,915
     - 55,698
   * - clock power at TT, workload (default activity)
     - 6.44 mW (21.2 mW)
     - 3.90 mW (11.1 mW)
   * - hold cells
     - 11,903
     - 5,283

The clock power lies 39% below release 1.0's and well within the 5.0 mW
aim. The mean insertion lies 18.9% below release 1.0's final figure, so the
aim of a fifth (329.0 ps) is missed by 4.7 ps on this database; the hold
cells stand within their aim of 5,951 before the closure ECO.

The first reading of this database was wrong. The tree names each buffer's
output net as the buffer, and a SPEF node of such a net (``clock_branch_1563:41``)
reads as a pin of the cell, so every tree net stayed unannotated (1,001
warnings in the first session). The clock report now renames those nets in
its own copy, as the finish stage does, and stops on any SPEF line that
does not match the netlist; on the SPEF of the first reading it stopped
with 2,002 unmatched lines. The figures above come from the renamed copy.

The closure ECO (``make eco``) has the same fault: its sessions read the
filled-track SPEF with the tree's nets unannotated. Its shift session read
hold at -76.1 ps at SS and -49.3 ps at FF and changed 105 cells, and its
functional session found 2,314 pins over the 290 ps slew margin and stopped
when ``eco_split_slow_nets`` looked up the output port ``pixel_tdata[30]``
as a pin. None of these readings can be trusted.

The ECO's sessions now rename those nets as well (``flow/names.tcl``, which
the finish stage shares), and ``eco_split_slow_nets`` takes a port. Run again
on the same routed database with the reserved tracks filled, the shift
session read hold at -2.5 ps at FF (setup met) and changed 55 cells; the
functional session read setup at -7.4 ps at SS on one endpoint and hold met
at SS and FF, and found 2,314 pins over the 290 ps slew margin, against a
handful on release 1.0's routed databases. Which nets they are was not
counted by kind; the first ones that it split were ``BUFx24`` nets of 97
to 120 loads, the placement stage's chain on the scan enable. The session
then stopped with ODB-0373 on ``clock_leaf_54_net``, a dont_touch clock
net. The ECO thus still changes cells, and the second route of the whole
die (review finding C3) is not yet avoided.

Counted afterwards on the same parasitics (a probe session that read the
routed database and the ECO's filled-track SPEF): 1,048 pins on 44 nets
over the Liberty limit of 320 ps, and 2,314 pins on 94 nets over the 290 ps
margin. Of the 44 nets, 30 are the scan enable chain's ``BUFx24`` nets
(320.4 to 432.2 ps), 10 are enables of a clock gate and its copies driven
by an ``AO21x1`` or ``NAND2x1`` (322.8 to 421.9 ps; three of them span 58
to 102 um), 3 are register outputs (``SDFHx1``, 329.3 to 387.3 ps) and one
is the low tie cell's net with 27 pins (24 SRAM write data inputs, 3
register inputs) and the ``pixel_tdata[30]`` and ``[31]`` ports
(461.7 ps). The
clock leaf was no slow clock: the split copied the slow net's driver, a
register, with its clock pin, onto the leaf's net. The same probe read the
global route database with the raised M6/M7 capacitance: 1,100 pins over
290 ps there already, which global routing's slew repair, run with the
plain capacitance and no margin, left in place.
