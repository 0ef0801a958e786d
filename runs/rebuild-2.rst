rebuild-2: make signoff from a clean checkout, release run
==========================================================

What was run
------------

A clean clone of commit 3a9db06 (the clock tree stage visits the gates by
name, run repeat-1), its build folder empty, on an otherwise idle machine:
``/usr/bin/time -v make signoff SIGNOFF_FLAGS=--release``, one command, at
the Makefile's thread counts (``NUM_CORES`` 8, the detailed route's 12
threads, ``SIGNOFF_JOBS`` 4). Both sign-off runs were ``signoff run
--release``.

Result
------

``make signoff`` passed after 4 h 25 min 06 s (exit 0, peak 32.5 GB
resident, 529% CPU on average):

::

   SIGNOFF PASS wte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wte_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff passed

Both reports say ``release`` true and nothing not run. The routing check
passed on both databases (0 violations, 0 shorts, 0 of 109,992 signal
nets open); the deck ran 258 rules on 85 of the die's 425 windows and
judged no marker. The record passed 21 of 21 against runs/signoff.csv
(tree-3's figures) on both; the goals passed 3 of 3 (closed) and 6 of 6
(hand-off: leakage 1.098 mW against the bar of 1.29 mW, total power
42.30 mW against 43.5 mW, clock power 4.16 mW against 5.0 mW). The
mutants check passed with survivor 110, as before.

Every own check that ``make signoff`` runs passed: four-state, random
start (36 runs from seeds 3, 6 and 7, no RTL assertion failed), scan shift
through the eight chains of the final netlist (2,186 or 2,187 flops each),
utilization 54.26% of the core, M7 tracks (0 signal shapes on reserved
tracks), M7 aggressors on the closed database (setup +22.8 -> +12.5 ps at
SS, hold +4.4 -> +3.4 ps at FF) and on the ECO's (setup +5.1 -> +5.0 ps,
hold +11.9 -> +10.1 ps), and the Vt mix at every stage (SLVT 17.07% after
synthesis, 12.46% on the closed database, 2.51% after the leakage ECO; RVT
91.99%).

Up to global routing the databases are byte for byte those of run
repeat-1 (``4_cts.odb``, ``4_cts_func.odb``, ``5_1_grt_shift.odb`` and
``5_1_grt.odb`` have the same SHA-256), which were built from rebuild-1's
placement in another checkout: the flow now repeats from a clean checkout
up to the detailed route.

Time by stage, from the logs' times (start 16:19:04):

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis
     - 3 min 49 s
   * - floorplan, grid, placement, scan
     - 4 min 54 s
   * - clock tree, both modes
     - 12 min 7 s
   * - global route, both modes
     - 11 min 3 s
   * - detailed route (passes 30,619 / 3,939 / 2,714 / 158 / 10 / 9 / 9 / 0 violations)
     - 2 h 4 min 14 s
   * - closure ECO sessions (13 faster flavors, 0 new or changed cells, no route)
     - 7 min 27 s
   * - swap ECO (2 swaps for hold at FF, none undone in shift) and finish, GDS
     - 5 min 59 s
   * - leakage-recovery ECO (31,018 swaps: LVT to RVT 20,173, SLVT to RVT 9,466, SLVT to LVT 1,379) and its GDS
     - 34 min 8 s
   * - both sign-off runs side by side, beside the own checks
     - 61 min 25 s
   * - total
     - 4 h 25 min 6 s

The detailed route took 23 minutes longer than rebuild-1's (1 h 42 min),
with one pass more at the end (9 violations left after two passes before
the last reached 0).

Sign-off figures against tree-3's
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - tree-3, closed / hand-off
     - rebuild-2, closed / hand-off
   * - setup at SS
     - +23.4 / +4.6 ps
     - +23.1 / +4.7 ps
   * - hold at FF
     - +8.2 / +12.7 ps
     - +6.4 / +12.7 ps
   * - total power at TT on the workload
     - 43.03 / 42.31 mW
     - 43.02 / 42.30 mW
   * - clock network power at TT
     - 4.18 / 4.17 mW
     - 4.18 / 4.16 mW
   * - leakage at TT
     - 1.297 / 1.098 mW
     - 1.297 / 1.098 mW
   * - leakage at SS, 100 C (the leakage ECO's report)
     - 2.526 / 1.492 mW
     - 2.526 / 1.491 mW
   * - core_clk mean arrival at SS
     - 279.0 ps
     - 277.8 ps
   * - core_clk port skew at SS, func
     - 33.3 ps
     - 38.8 ps (limit 47.05 ps, 0 of 544 port registers over)
   * - wire length, vias
     - 574,056 um, 1,095,868
     - 573,641 um, 1,096,042
   * - placed cells
     - 109,039
     - 109,032
   * - static IR drop
     - 0.86%
     - 0.86% / 0.85%

What it decided
---------------

Release 1.1's hand-off is now built by ``make`` from a clean checkout and
signed off by ``--release`` on both configurations in one run of 4 h 25
min, within a working session. The route that the repeated tree gives has
no marker that the router missed; no stage of the flow checks for such a
marker itself (runs/repeat-1.rst), so a route that changes (a new tree, a
new netlist) can still meet one at sign-off.
