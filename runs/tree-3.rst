Release 1.1 on the specification's outline (tree-3)
===================================================

Tree-2's sign-off run failed on the outline and on one net's slew (run
record tree-2, last section). Tree-3 rebuilds the layout from the
floorplan with the outline fixed at RTL freeze and the tighter slew
margins of commit c5756e2; the clock tree, the scan enable tree, the
repairs and the ECO sessions are tree-2's.

.. list-table::
   :header-rows: 1

   * - cause on tree-2
     - change in tree-3
   * - The floorplan computed the outline from the current netlist, which
       the assertion gate had changed: die 40,870 um2 against the
       specification's 40,675 um2.
     - The outline is taken as 4,471 sites by 597 rows (core 241.434 x
       161.19 um); the netlist fills it to 54.26%. check_floorplan checks
       die and core.
   * - The route after the closure ECO moved slews by up to +46.8 ps at
       SS; ``net6057`` went from 288.7 ps (under the 290 ps margin) to
       319.5 ps, and sign-off read 323.6 ps at FF.
     - Closure ECO margin 260 ps; global routing's repair 20% below the
       limit (256 ps).
   * - The swap ECO read no slew.
     - It stops the build when a data pin reads over 315 ps at SS with the
       tracks filled.

Clock tree stage
----------------

``make cts`` (8 threads, 12 min after placement), and ``make clock-report``
on ``4_cts.odb`` (placement parasitics):

- core_clk mean arrival 320.9 ps at SS over 17,415 registers (265.0 to
  362.1 ps, spread 97.0 ps), the aim 356.6 ps met (tree-2: 320.1 ps); SRAMs
  290.0 to 348.2 ps; reg_clk 326.6 ps. Seven cells from the port to every
  core_clk pin.
- Clock power at TT on the workload run at gate level on this netlist
  4.39 mW (tree-2: 4.38 mW) over 1,900 clock cells, of which the 84
  SLVT root and branch buffers (three of reg_clk's among them) take 1.87 mW.
- 1,296 leaf buffers (``BUFx2`` to ``BUFx24``), 501 gates with their
  copies, 4,641 hold cells after the stage's repair (aim at most 5,951).
- After the tree, setup -14.1 ps at SS and hold -62.3 ps at FF; both met
  after repair.

Global route
------------

``make global-route``: no overflow (M2 45.4%, M3 40.2% of the resources
used), 764,043 um of global route; setup and hold met at SS and FF after
repair, shift hold -1.7 ps at FF before its repair and met after it;
109,039 cells besides taps and macros (tree-2: 109,264). The slew repair
with the 256 ps margin buffered 22 nets with 43 buffers and resized 5
cells.

Detailed route
--------------

``make route`` (12 threads): 1 h 35 min of detailed routing (tree-2:
1 h 42 min), violations 30,834, 4,464, 2,905, 176, 11, 0 over six passes,
574,056 um of wire, peak 31.8 GB. From the floorplan to the routed
database took 2 h 5 min (floorplan and power grid 1 min, placement and
scan 4 min, clock tree stage 12 min, global route 11 min, detailed route
1 h 38 min).

Closure ECO
-----------

Read on the routed wires with the reserved tracks filled: shift hold
+0.5 ps at FF (no cell, no flavor needed); functional setup +8.0 ps at
SS, hold met.

The first run of the functional sessions (commit 7deea10) found one net
over the bound for a net that keeps its wires (305 ps): ``_003163_``, the
output of a ``SDFHx1`` in LVT with four loads over 64 um, at 330.2 ps. Since
registers kept their flavor, the ECO split it and four other nets (31
cells changed) and began a route of the whole die; it was stopped 20
minutes in. A probe on the same database read the register in SLVT at
284.3 ps, its loads' worst hold 46.9 -> 38.4 ps. The slew mending now
gives registers a faster flavor where every load pin keeps its hold, with
scan_en free so that the scan hops are timed (commit 9e166b4). Its first
trial rejected the swap on the test enable pins of the leaf's other
registers, whose setup from the scan_en port reads -90 ps at the functional
period with scan_en free (a path that neither sign-off mode has); such
pins are no longer judged for setup there (commit e61416e).

Run with both (``make finish``, 10 min for the ECO sessions): ten drivers
to faster flavors for slew (four ``SDFHx1`` among them, ``_003163_`` 330.2
-> 284.3 ps), no pin over 305 ps, setup +8.0 ps and hold met:
"every net keeps its wires, no route needed". The closure ECO changed no
cell, so the second route of the whole die did not run (review finding
C3).

Swap ECO and finish
-------------------

Swap ECO (``5_4_vt``, tracks filled): functional setup +8.0 ps at SS, hold
at FF +0.5 -> +2.5 ps by three slower flavors; the port registers (604)
stand at most 33.0 ps from the mean arrival of 304.7 ps at SS, so no leaf
changed; the shift session judged the three swaps and undid none (shift
hold +2.5 ps at FF); no data pin over 315 ps at SS. ``make finish``: GDS of
598,410 cell instances of 191 masters, every cut layer's vias present, no
error. From the restart of the ECO sessions to the GDS: 14 min.

Clock tree on the closed database
---------------------------------

``make clock-report CLOCK_REPORT_ODB=build/wte/final.odb`` (extracted
parasitics, the workload run at gate level on this netlist):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, final database (tree-1's baseline)
     - tree-3, final database
     - aim
   * - core_clk mean arrival at SS
     - 411.3 ps
     - 300.8 ps (249.1 to 350.3, spread 101.2)
     - at most 329.0 ps
   * - at TT / FF
     -
     - 232.2 / 195.8 ps
     -
   * - clock power at TT on the workload
     - 6.44 mW
     - 4.17 mW (12.0 mW with default activity)
     - at most 5.0 mW
   * - hold cells
     - 11,903
     - 4,997
     - at most 5,951
   * - routed clock wire, core_clk
     - 61,915 um
     - 55,681 um over 1,884 nets
     -

Cells from the port to every register and SRAM clock pin: seven. reg_clk:
319.8 ps mean at SS (26.1 ps spread). The clock cells: 2 roots, 82 branch
buffers, 1,296 leaves, 11 stage buffers, 184 gate copies beside the 319
gates, 6 reg_clk delay buffers.

Sign-off of the closed database
-------------------------------

``signoff run signoff/wte.toml -j 7 --record`` on tree-3's final database
(commit e61416e, 38 min): SIGNOFF PASS, 28 checks passed, none failed (not
applicable: frozen, antenna, rebuilt, levels, faults, record). Setup
+23.4 / +187.8 / +259.9 ps at SS / TT / FF in func; hold +27.1 / +17.0 /
+8.2 ps in func and +20.3 / +17.0 / +8.2 ps in shift. Power at TT on the
workload 43.03 mW: clock network 4.18 mW, leakage 1.297 mW, SRAMs
25.72 mW. core_clk mean arrival 279.0 ps at SS, port skew 33.3 ps (0 of 544
port registers over 47.05 ps), clock slew 46.4 ps at TT, worst data slew
302.1 ps at SS (297.7 ps at FF). Die 40,674.7 um2 (goal at most 40,675),
574,056 um of wire, IR drop 0.86%, router, router-rule and deck 0.
runs/signoff.csv holds this record (commit 09c1b3d), and the leakage ECO's
goal was set below its leakage (1.29 mW) in the same commit, before the
ECO's sign-off run (review finding C5).

Leakage ECO
-----------

``make leakage`` (4 threads, about 50 min): 30,943 swaps (LVT to RVT
20,091, SLVT to RVT 9,525, SLVT to LVT 1,327; none undone), leakage at SS
2.526 to 1.492 mW (release 1.0: 2.492 to 1.604 mW); with the tracks filled
setup +8.0 -> +5.0 ps at SS and hold +2.5 -> +9.7 ps at FF; GDS of 598,410
cell instances of 200 masters, no error.

Sign-off of the hand-off database
---------------------------------

``signoff run signoff/wte_eco.toml -j 7 --record`` on the leakage ECO's
database (commit 09c1b3d, 38 min): SIGNOFF PASS, 29 checks passed, none
failed (not applicable: antenna, rebuilt, levels, faults, record). Frozen
26 of 26 against the closed database (ports, logic, clock tree, placement,
pins, outline and every metal and via layer); goals 4 of 4, leakage at TT
1.098 mW against the bar of 1.29 mW (the closed database: 1.297 mW). Setup
+4.6 ps at SS, hold +12.7 ps at FF in func and shift (the views' timing
reports of run views-2 give the same); power at TT on the workload
42.31 mW (release 1.0's hand-off: 44.81 mW), clock network 4.17 mW (6.44
mW); core_clk mean arrival 278.8 ps at SS, clock slew 45.7 ps at TT.

The goals of total power (at most 43.5 mW) and clock power (at most
5.0 mW) were added to ``signoff/wte_eco.toml`` after this run had started,
so it judged the leakage goal only; its figures meet both, and the release
run below judges them.

Own checks on tree-3's databases (the targets that ``make signoff`` runs,
run one by one): four-state; random start, 36 of 36 runs; scan shift
through all eight chains on the final netlist; utilization 54.26%; M7
tracks; M7 aggressors on the closed database (setup +23.5 -> +8.0 ps at
SS, hold +4.3 -> +2.5 ps at FF with the tracks filled) and on the ECO's
(+4.7 -> +5.0 ps, +11.4 -> +9.7 ps); SLVT share 17.07% after synthesis,
13.35% at placement, 12.48% after the tree, 12.46% on the closed database,
2.51% after the leakage ECO; RVT 91.99%. All pass.

Rebuild time
------------

Measured in this run, stage by stage: synthesis 5 min (from the log of the
build that made the netlist; its key did not change here), floorplan to
detailed route 2 h 5 min, closure ECO sessions 10 min with no route after
them, swap ECO and finish 4 min, leakage ECO about 50 min, the two sign-off
runs 38 min each at ``-j 7`` (``make signoff`` runs them side by side,
beside the own checks, which took 19 min here). From these, ``make
signoff`` from a clean checkout would take about 4 h 35 min, against about
10 hours for release 1.0 (two whole-die routes). Run rebuild-1 then ran
it as one command from a clean checkout of 07ace0e: 3 h 59 min, ending in
SIGNOFF FAIL on one routing marker of a route that differs from this
run's (runs/rebuild-1.rst).

Release runs
------------

``signoff run signoff/wte.toml -j 5 --release`` on the closed database
(commit 09c1b3d, 51 min): SIGNOFF PASS, 29 checks, the record 21 of 21
against runs/signoff.csv (not applicable: frozen, antenna, rebuilt, levels,
faults).

``signoff run signoff/wte_eco.toml -j 8 --release`` on the hand-off
database (commit dfe84db, with the power goals, 40 min): SIGNOFF PASS, 30
checks: frozen 26 of 26, the record 21 of 21, goals 6 of 6 (total power
42.305 mW against at most 43.5 mW, clock network 4.166 mW against at most
5.0 mW, leakage 1.098 mW against at most 1.29 mW, die, both rates); not
applicable: antenna, rebuilt, levels, faults.
