First routing
=============

Run route-1 took the frozen RTL (commit f52af85) through every stage under
one build folder, with ``NUM_CORES = 8``. Synthesis gave 103,023 cells and
20,871 um2 with the macros. The floorplan at 54% gave a core of 241.43 by
161.19 um. Detailed placement with ideal clocks gave WNS -14.8 ps and TNS
-33.8 ps at SS. The clock tree, with the scripts of cts-3, gave::

    latency at SS: 348.2 to 508.6 ps, skew 160.4 ps
    tree setup slow: wns -113.0 ps, tns -7581.8 ps
    repaired setup slow: wns -16.6 ps, tns -31.2 ps
    repaired hold slow: wns 0.0 ps, tns 0.0 ps
    repaired hold fast: wns 0.0 ps, tns 0.0 ps

Global routing
--------------

Global routing took 1,050 clock trunk nets on a rule of double spacing and
kept half of M2 and 40% of M3 off its estimate. It had no overflow on any
layer, and the repairs that followed (24 buffers for slew, 525 buffers and
389 resized cells for setup, 382 hold buffers) left it without overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 44.7%
   * - M3
     - 39.7%
   * - M4
     - 26.2%
   * - M5
     - 10.6%
   * - M6
     - 9.5%
   * - M7
     - 0.4%

Timing with global route parasitics::

    global route hold slow: wns 0.0 ps, tns 0.0 ps
    global route hold fast: wns 0.0 ps, tns 0.0 ps
    global route setup slow: wns -23.5 ps, tns -94.2 ps
    global route setup fast: wns 0.0 ps, tns 0.0 ps

The setup misses run from the phase copies of layer 3's vertical
interpolator to its mixed results (``u_write.mixed``, -23.5 ps) and from a
captured beat of layer 1 to a lane's difference (-13.0 ps).

Detailed routing
----------------

The detailed router's first pass took 40 minutes on eight threads, peaked at
36.7 GB and left 31,551 violations with 561,448 um of wire, almost all of it
on M2 to M4 (M7 carries 959 um):

.. list-table::
   :header-rows: 1

   * - class
     - M2
     - M3
     - M4
     - other layers
   * - end-of-line keep-out
     - 8,541
     - 664
     - 876
     - 132
   * - recheck
     - 6,405
     - 4,097
     - 1,009
     - 151
   * - short
     - 1,756
     - 483
     - 658
     - 328
   * - metal spacing
     - 671
     - 1,752
     - 1,082
     - 493
   * - end of line
     - 1,243
     - 166
     - 164
     - 33
   * - cut spacing
     -
     -
     -
     - 847 (V3 to V6)

The second pass had not reached 20% of the die after eleven minutes, so the
run was stopped and the detailed route was made a stage of its own with a
bound on its passes. Started again from the global route database with one
pass (``make route DETAIL_ROUTE_ITERATIONS=1``), it was killed by the
kernel's out-of-memory handler twelve minutes in, because an unbounded
detailed route of the same database and a gate-level sign-off build ran
beside it (each route needs 33 to 37 GB of the machine's 47 GB). That
unbounded route gave the best view of convergence so far before it was
stopped after 81 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - share of the die done
     - violations
     - time (min)
   * - first
     - 100%
     - 31,170
     - 41
   * - second
     - 30%
     - 23,212
     - 16
   * - second
     - 60%
     - 17,162
     - 34

What follows from this run: the detailed route must converge before the
fill, the GDS and the full sign-off run can be made. The first pass leaves
most violations on M2 (end-of-line keep-outs, rechecks and shorts next to
the cells' pins), where global routing still uses 44.7% of the tracks after
its adjustment of one half.

Sign-off on the global route database
-------------------------------------

With no routed database, ``signoff run`` was made on a stand-in build folder
whose final database is the global route database of this run, so that the
checks that need no wires could judge the frozen netlist.
It ended ``SIGNOFF FAIL`` with 14 checks passed, 15 failed and 5 not
applicable, in 37 minutes at ``-j 4``::

    PASS  lock, design, bench, coverage, mutants, size, structure, crossings,
          equiv, rtl, gatesim (24 of 24), placement, macros, goals
    FAIL  grid         1866 supply pins are on no net of their kind
                       (global_connect ties cells that were added late)
    FAIL  routing      115368 of 115439 signal nets open
    ERROR drc, lvs     there is no file build/grtso/final.gds
    ERROR parasitics, slack, clocks, electrical, sdc, exceptions,
          constrained, corners, power, ir
                       extraction found no routed net
    ERROR record       runs/signoff.csv has no row for wte
    N/A   frozen, antenna, rebuilt, levels, faults

The logic checks therefore pass on the frozen netlist as placed, scanned,
clocked and repaired: the final netlist is proved equal to the synthesized
one and to the RTL, and the gate-level runs pass from every start. The grid
miss came from the repair cells of the global route stage, which now ends
with ``global_connect``; that fix has not been rerun. Each failing check
has a row in ``signoff/pending``. The early sign-off run on the scanned
database of route-1 passed the placement, sdc, exceptions and constrained
checks with ideal clocks.

RTL freeze
----------

The RTL is frozen at commit f52af85. Its last changes came from runs cts-1
and cts-2 (reset replicas, the output buffer's entry gates, the nested layer
gates) and from the four-state simulation (the pixel port register in
reset). Later changes to the RTL need a reason from a report, a review or a
failing test. The outline follows from 54% utilization of the frozen
netlist, cells and macros over the core, three wide by two high:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (LEF area)
     - 13,991.1 um2
   * - macros
     - 7,022.4 um2
   * - core
     - 241.43 x 161.19 um, 38,916.7 um2
   * - die, with a margin of 2.16 um
     - 245.75 x 165.51 um, 40,674.7 um2

