rebuild-1: make signoff from a clean checkout
=============================================

What was run
------------

A clean clone of commit 07ace0e (release 1.1's flow, the commit that
README.md names for it), its build folder empty, on the machine of the tree
runs, with nothing heavy beside it: ``/usr/bin/time -v make signoff``, one
command, at the Makefile's thread counts (``NUM_CORES`` 8, the detailed
route's 12 threads, ``SIGNOFF_JOBS`` 4).

Result
------

``make signoff`` failed after 3 h 59 min 02 s (exit 2, peak 32.5 GB): both
sign-off runs ended SIGNOFF FAIL on one check, ``routing``, with one
marker each, the same one:

::

   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M3: 1 ...: _011133_ and scan_enable_0_761_net at 222.579 85.797 um
   SIGNOFF FAIL wte (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL wte_eco (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Every other check of both runs passed, the record among them (21 of 21
against runs/signoff.csv, within 2% of tree-3's figures), and so did every
own check that ``make signoff`` runs: four-state, random start (36 runs),
scan shift through the eight chains of the final netlist, utilization
54.26%, M7 tracks, M7 aggressors on the closed and the ECO database, the Vt
mix at all ten stages (SLVT 17.07% after synthesis .. 12.47% closed, 2.48%
after the leakage ECO; RVT 91.99%).

Time by stage, from the logs' times (start 05:58:12):

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis
     - 3 min 30 s
   * - floorplan, grid, placement, scan
     - 4 min 34 s
   * - clock tree, both modes
     - 11 min 25 s
   * - global route, both modes
     - 10 min 15 s
   * - detailed route (0 violations reported by the router)
     - 1 h 41 min 35 s
   * - closure ECO sessions (no cell changed, no route)
     - 7 min 9 s
   * - swap ECO (no swap) and finish, GDS
     - 5 min 40 s
   * - leakage-recovery ECO (31,058 swaps) and its GDS
     - 30 min 30 s
   * - both sign-off runs side by side, beside the own checks
     - about 67 min
   * - total
     - 3 h 59 min 2 s

This is the measured time of release 1.1's clean rebuild, against the
estimate of 4 h 35 min from tree-3's stages and about 10 hours for release
1.0.

The rebuilt database against tree-3's
-------------------------------------

The rebuild is not tree-3's database. Synthesis and placement gave the same
files byte for byte; the clock tree stage did not, and everything after it
differs in detail: the clock tree log differs in one line only (the order
in which the gate sizes are listed), global route's worst clock latency
read 397.5 ps against 403.6 ps, and the router's passes went 30,435 /
4,154 / 2,807 / 156 / 13 / 5 / 0 violations against 30,834 / 4,464 / 2,905
/ 176 / 11 / 0.

Cause: flow/clock_tree.tcl visits the clock gates in ``lsort`` order of
their OpenDB handles, whose text is the object's memory address, so the
order, and with it the names and order of the cloned gates and leaf
buffers, changes from one run to the next. Sorting the gates by name would
make the stage repeat. It was not changed in this session, since the
change alters every stage from the clock tree on and no run of it could
finish before the session's end.

Sign-off figures, tree-3 against the rebuild (closed database; hand-off
database): setup +23.4 / +35.1 ps at SS (+4.6 / +4.6 ps), hold +8.2 /
+6.6 ps at FF (+12.7 / +12.8 ps), wire 574,056 / 574,062 um, vias
1,095,868 / 1,097,377, total power at TT 43.03 / 43.02 mW (42.31 / 42.30
mW), clock network 4.18 / 4.18 mW (4.17 / 4.16 mW), leakage 1.297 / 1.297
mW (1.098 / 1.098 mW), IR drop 0.86% / 0.86%. The closure ECO read +10.2
ps of setup at SS and +2.4 ps of hold at FF with the tracks filled (tree-3:
+8.0 and +0.5 ps) and changed no cell; the swap ECO made no swap (tree-3:
three); port skew 30.3 ps.

The routing marker
------------------

A corner spacing on M3 between two ordinary signal nets that the detailed
router's own count missed. ``drt::check_drc`` on the rebuilt final database
(a session of its own, 4 threads) found it in a 15 x 12 um box around the
marker:

::

   violation type: Corner Spacing
           srcs: net:_011133_ net:scan_enable_0_761_net
           bbox = (222.5700, 85.7930) - (222.5880, 85.8010) on Layer M3

The same check over the whole die, started beside the two sign-off runs,
was killed by the kernel after 187 s at 30.0 GB resident, so its time and
memory on an idle machine are not known. Tree-3's route had no such marker,
so until the flow checks the router's result itself, whether a clean
rebuild passes rests on the route that the clock tree's order gives.

What it decided
---------------

The clean ``make signoff`` is measured (3 h 59 min, within a session) and
fails; release 1.1 stays the database of run tree-3, which the sign-off
runs of that record pass. Left for the next run, in this order: gates
visited by name in the clock tree stage, so that a rebuild repeats; a stage
after detailed routing that runs ``drt::check_drc`` over the die and routes
the nets of each marker again, stopping the build if one is left; then
``make signoff`` from a clean checkout again. The first is done and the
second found not to be possible with this router (run repeat-1).
