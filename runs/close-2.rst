Closure run 2
=============

Run close-2 starts from close-1b's ECO sessions (the database with the
repairs made and the changed nets unrouted, flow of commit a0b321e) and
replaces what came after them: the held route, which caused all four of
close-1b's sign-off failures, gives way to a detailed route of the whole
die, and a timing ECO by flavor swaps mends what that route leaves, without
a new wire.

Why the held route went
-----------------------

Close-1b's held route routed only the ECO's nets and held every other net
as fixed special wires, in four rounds. Its router ended with no violation,
yet sign-off found 581 corner spacing violations (and 179 M2.S.6 and M3.S.6
deck markers) between routed and held nets, and rounds 3 and 4, which freed
9,875 and 12,724 nets on box guides from M1 to M7, rerouted clock trunks on
M2 and M3 (``clknet_1_1_0_core_clk_regs``: 4.4 um to 76.6 um), so that the
``pixel_tdata`` leaf came 64 ps late at SS: hold -21.7 ps at FF, port skew
86.4 ps and clock pin slew 88.5 ps.

A check of the router's own rules on close-1b's ECO database, with every
net ordinary again (``drt::check_drc`` over a 40 x 30 um window at 160, 110
um, 21 s on 8 threads), found 74 corner spacing markers there, where the
router had reported none with the other nets held: the router does not
check corner spacing against the shapes of a held (special) net. Mending
that would take further rounds with both nets of every marker freed, each
of which can make new markers against other held nets.

Route of the whole die
----------------------

``flow/eco_route.tcl`` now destroys every signal wire (116,465 nets), checks
that every net with two or more pins has global route guides, removes the
old access points and runs the detailed router on the whole die, as the
main route does, with its limit of passes and thread count (12).

It took 3 h 47 min on 12 threads (close-1's main route: 2 h 29 min) with a
peak of 33.2 GB (32.3 GB), and ended with no violation after nine passes:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 31,981
     - 4,232
     - 2,912
     - 201
     - 32
     - 8
     - 5
     - 5
     - 0

Passes 5 to 8 ran on one thread each (10 to 27 minutes), since their few
violations lay in few route workers. Wire: 559,947 um and 1,120,566 vias,
against 559,722 um and 1,119,147 vias on the main route before the ECO.

Timing ECO by flavor swaps
--------------------------

``flow/eco_vt.tcl`` (``make eco``, stage ``5_4_vt``) times the routed
database with the reserved M7 tracks filled (coupling to a wire on every
reserved track counted twice in the late parasitics and as zero in the
early ones, as the M7 aggressor check does), and mends setup endpoints at
SS and hold endpoints at FF under 2 ps by swapping cells on their worst
paths to a faster or a slower flavor of the same size and pins. A swap
stays only where its endpoint gains and no pin that it can move falls below
2 ps (or below its slack before, where that was less). The shift session
judges the swaps again in the shift constraints and undoes those that fail
there. No wire moves.

On close-1b's database, as a trial: setup at SS from -17.0 to +2.8 ps
(2 faster flavors), hold at FF from -29.0 to -19.8 ps; the shift session
then undid 61 of 197 swaps, whose slower load cells made their drivers'
other paths faster (hold at FF back to -29.0 ps in shift). Hold at the
``pixel_tdata`` ports cannot be mended by flavor alone there.

On close-2:

.. list-table::
   :header-rows: 1

   * - tracks filled
     - setup SS (ps)
     - hold FF (ps)
     - swaps
   * - routed, func
     - +12.0
     - -0.6 (3 endpoints under 2 ps)
     -
   * - after swaps, func
     - +12.0
     - +2.6
     - 3 (to slower flavors)
   * - after swaps, shift
     - +897.2
     - +2.6
     - 0 undone

Sign-off of close-2 (commit 882e373)
------------------------------------

``signoff run signoff/wte.toml -j 9 --record`` on the finished database
(``make finish``: 570,761 cell instances in the GDS, every cut layer's DEF
vias present, no error), 40 min: SIGNOFF FAIL, 27 checks passed, one
failed.

* Passed, among them: slack in both modes at every corner (setup +19.2 ps
  at SS, hold +4.9 ps at FF, +11.2 ps at TT), routing (router-rule check of
  the whole die) and drc (deck on the drawn windows) with no violation, lvs,
  electrical, gatesim (24 of 24), equiv, crossings, ir (0.58%), power
  (45.37 mW at TT, leakage 1.2825 mW), mutants, coverage, goals.
* Failed: clocks, one item of 16: core_clk port skew in func at SS 50.2 ps
  against 47.05 ps, at 43 of 543 port registers, all on the leaves of the
  pixel output registers (``pixel_tdata``, ``pixel_tvalid``, ``pixel_tuser``,
  ``pixel_tlast``: 431.9 to 434.4 ps) and the ``fetch_space`` registers
  (up to 434.5 ps), against a mean of 384.3 ps. Clock pin slew passed
  (49.4 ps worst at TT against 60 ps).

Own checks on the same database (``make`` targets, as ``make signoff`` runs
them): four-state, scan shift through all eight chains on the final
netlist, utilization (54.00% at floorplan, 62.05% final), M7 tracks, M7
aggressors (setup at SS +19.0 ps alone, +12.0 ps with the tracks filled;
hold at FF +4.7 and +2.6 ps) and the Vt mix at all nine stages (SLVT
14.63% after synthesis, 10.13% final) pass.

Port skew
---------

The swap ECO now also bounds the port registers' clocks: a leaf whose
port registers stand more than 42 ps (``ECO_VT_PORT_SKEW_PS``, sign-off's
47.05 ps less a margin) from the mean arrival of core_clk's sinks at SS
gets a faster flavor on its leaf buffer, and on the next buffer up in a
later round, where the worst hold at FF does not fall. On close-2's route,
with the tracks filled: 604 port registers (the ECO counts every register
reached from a data input or reaching a data output through logic; sign-off
counts 543), worst 51.7 ps from the mean, six leaf buffers
(``clkbuf_leaf_1``, ``6``, ``7``, ``8``, ``9`` and ``18`` of
``core_clk_regs``) from ``BUFx12_ASAP7_75t_L`` to ``BUFx12_ASAP7_75t_SL``,
then 41.3 ps; setup and hold unchanged.

Sign-off of close-2b (commit c8b30e8)
-------------------------------------

The swap ECO and the finish stage again (``make finish``: 9 swaps, none
undone in the shift session; 570,761 cell instances of 183 masters in the
GDS, no error), then ``signoff run signoff/wte.toml -j 9 --record``,
37 min, recorded in ``runs/signoff.csv``: **SIGNOFF PASS**, 28 checks
passed, none failed (not applicable: frozen, antenna, rebuilt, levels,
faults, record).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +19.2
     - +186.2
     - +261.2
   * - hold slack, func (ps)
     - +22.6
     - +11.2
     - +4.9
   * - setup slack, shift (ps)
     - +897.4
     - +910.8
     - +919.4
   * - hold slack, shift (ps)
     - +22.6
     - +11.2
     - +4.9
   * - core_clk mean arrival (ps)
     - 384.2
     - 279.8
     - 221.1

Clock pin slew 49.4 ps worst at TT, clock skew 108.1 ps, reg_clk latency
405.6 ps at SS; power 45.40 mW at TT (leakage 1.2827 mW, SRAMs 25.73 mW,
clock 6.45 mW); IR drop 0.58%; wire 559,947 um, 1,120,566 vias; router,
router-rule check and deck all 0.

Worst paths (sign-off's timing, func): setup at SS ends at
``g_layer[3].u_layer.u_write.mixed[2][26]`` from a lane's ``phase_copy[4]``
(+19.2 ps); hold at FF ends at ``u_control.u_regfile.field_start[48]`` from a
shadow word (+4.9 ps); output hold at FF is worst at ``scan_out[5]``
(+36.5 ps) and output setup at SS at ``fetch_space[3]`` (+139.0 ps). The worst path of each mode, corner and check is in ``runs/close-2b_paths.txt`` (``runs/paths_excerpt.py`` on the run's timing reports).

Own checks on close-2b's final database: four-state, scan shift (eight
chains), utilization (54.00%), M7 tracks, M7 aggressors (setup +12.0 ps at
SS and hold +2.6 ps at FF with the tracks filled) and the Vt mix at all ten
stages (SLVT 10.14% final) pass.

Leakage-recovery ECO on close-2b
--------------------------------

``make leakage`` on close-2b's final database (4 threads, 52 min with the
sign-off run beside it): 36,256 candidates, 7,925 swapped in bulk (more than
150 ps of setup slack) and 21,744 one at a time, 29,613 kept after the
functional check (56 undone for slew over 310 ps, none for slack) and the
shift check (none undone). Timing is the ECO's own, with the reserved M7
tracks filled.

.. list-table::
   :header-rows: 1

   * - figure
     - closed (close-2b)
     - after the ECO
   * - LVT / RVT / SLVT, % of cells
     - 23.21 / 66.66 / 10.14
     - 6.58 / 90.44 / 2.97
   * - leakage at SS, 100 C (mW, cells and SRAMs)
     - 2.492
     - 1.604
   * - leakage at SS of the standard cells (mW)
     - 1.461
     - 0.573
   * - setup at SS, tracks filled (ps)
     - +12.0
     - +5.0
   * - hold at FF, tracks filled (ps)
     - +2.6
     - +5.7

Swaps: LVT to RVT 21,212, SLVT to RVT 6,684, SLVT to LVT 1,717. The GDS of
the ECO database was streamed and checked (570,761 cell instances, no
error); a rerun of ``make leakage`` had first left the GDS of the run
before, since make did not look again at the DEF that the apply step
rewrites, and the GDS now depends on the database. ``make leakage-checks``:
RVT 90.44% (floor 30%), SLVT 2.97%, M7 aggressors pass (setup +5.0 ps at
SS, hold +5.7 ps at FF with the tracks filled).

Its sign-off run, ``signoff run signoff/wte_eco.toml -j 9 --record``
(commit c83e2f1, 38 min), recorded beside close-2b's in
``runs/signoff.csv``: **SIGNOFF PASS**, 29 checks passed (n/a: antenna,
rebuilt, levels, faults, record), frozen 26 of 26 against close-2b's final
database, goals 4 of 4 (leakage at TT 1.120 mW against close-2b's 1.283 mW,
bar 1.275 mW). Setup at SS +5.4 ps, TT +177.3, FF +256.3 ps (func); hold
+28.7 / +15.1 / +6.7 ps (func), +28.7 / +14.2 / +6.7 ps (shift); clock
pin slew 48.9 ps; power at TT 44.81 mW; IR drop 0.58%.

Release runs
------------

``signoff run signoff/wte.toml -j 6 --release --out
build/signoff/wte_release`` on close-2b's database, at commit c83e2f1's
flow and close-2b's record: **SIGNOFF PASS**, 29 checks passed, the record
check among them (21 of 21 figures equal to ``runs/signoff.csv``); not
applicable: frozen, antenna, rebuilt, levels, faults. ``signoff run
signoff/wte_eco.toml -j 8 --release --out build/signoff/wte_eco_release``
on the leakage ECO's database: **SIGNOFF PASS**, 30 checks passed, frozen
and record among them; not applicable: antenna, rebuilt, levels, faults.

Release 1.0 runs
----------------

Since commit 3c50633 the ECO's configuration reads the patched RTL (rtl/ with
``eco/rtl_assertions.patch``, ``make eco-rtl``), in which the RTL assertions
wait for the reset (verification plan, section RTL assertions). Its record
run again, ``signoff run signoff/wte_eco.toml -j 9 --record`` (started at
3c50633, 41 min): **SIGNOFF PASS**, 29 checks passed (n/a: antenna, rebuilt,
levels, faults, record); rtl and equiv prove the ECO's netlist against the
patched RTL; the 19 figures written to ``runs/signoff.csv`` equal those
before, so the file did not change. Coverage 100% of lines and 97.9% of
branches (the seven gates' untaken branches), mutants 30 of 30 and 19 of 20
with survivor 110 as before.

The release runs of release 1.0, each into its own folder:
``signoff run signoff/wte.toml -j 5 --release --out
build/signoff/wte_release_10`` (started at 20bcdf3, 68 min beside the other
runs): **SIGNOFF PASS**, 29 checks passed, lock 2 of 2 and record 21 of 21
among them; not applicable: frozen, antenna, rebuilt, levels, faults.
``signoff run signoff/wte_eco.toml -j 8 --release --out
build/signoff/wte_eco_release_10`` (started at 09e61e8, 44 min): **SIGNOFF
PASS**, 30 checks passed, frozen 26 of 26 and record 21 of 21 among them;
not applicable: antenna, rebuilt, levels, faults.
