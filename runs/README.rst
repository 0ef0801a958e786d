Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in functional mode against 941 ps, with the
parasitics of the stage: placement estimates before the clock tree, global
route estimates after it, extracted parasitics at sign-off (route-2). Area is
synthesis's Liberty area of the netlist, the eight macros (7,022 um2)
included. The records below the table give cause and effect for the runs
that changed the design.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synth-layers4
     - 7299f8b
     - synthesis
     -
     -
     -
     -
     -
     - 106,382
     - 20,926
   * - synth-layers3
     - 7299f8b with LAYERS = 3
     - synthesis
     -
     -
     -
     -
     -
     - 81,258
     - 15,917
   * - place-1
     - 7299f8b
     - detailed placement
     - -220.1
     - -64,053
     -
     -
     -
     - 106,382
     - 20,926

   * - place-2
     - 5f0e79b
     - detailed placement
     - -1.2
     - -2.0
     -
     -
     -
     - 103,015
     - 20,867

   * - cts-1
     - 53871c4
     - clock tree
     - -249.6
     - -8,951
     - -115.9 (FF)
     -
     -
     - 103,015
     - 20,867

   * - cts-2
     - 9b0fdfb
     - clock tree
     - -95.3
     - -4,170
     - -1.3 (FF)
     -
     -
     - 102,705
     - 20,837
   * - cts-3
     - 2a8af4f
     - clock tree
     - -22.7
     - -40.7
     - 0.0
     -
     -
     - 103,303
     - 20,924

   * - route-1
     - f52af85
     - global route
     - -23.5
     - -94.2
     - 0.0
     - 0
     - 31,551 after the first pass of an earlier start
     - 103,023
     - 20,871

   * - route-2
     - 8b8cd05 (netlist of f52af85)
     - sign-off, both modes
     - -9.7
     - -10.1
     - -0.5 (FF); -195.7 in shift
     - 0
     - 0
     - 103,015
     - 20,871

   * - eco-1
     - this record's commit (netlist of f52af85)
     - ECO repairs; detailed route stopped (memory)
     -
     -
     -
     - 1 (M2, incremental)
     -
     -
     -

   * - close-1 (global route)
     - 95a89db (netlist of f52af85)
     - global routing
     - -30.0
     - -73.2
     - 0 (FF), 0 (shift)
     - 0
     -
     - 117,219
     -

   * - close-1 (detailed route)
     - 95a89db
     - detailed routing
     -
     -
     -
     -
     - 0
     -
     -

   * - close-1 (ECO, reserved tracks filled)
     - acd812f
     - ECO repairs
     - met
     - 0
     - met (SS, FF, shift)
     -
     -
     -
     -

   * - close-1a (ECO route, nets held, and first sign-off)
     - c2c1700
     - sign-off run, SIGNOFF FAIL
     - +18.7
     - 0
     - +0.8 (all modes and corners)
     - 0
     - 0 (router); sign-off: 166 deck markers, 675 router-rule violations
     - 117,276
     -

   * - close-1b (ECO again, held route with patches, second sign-off)
     - a0b321e
     - sign-off run, SIGNOFF FAIL
     - -12.0
     - -21.7
     - -21.7 (FF, 73 endpoints)
     - 0
     - 0 (router); sign-off: 179 deck markers, 581 router-rule violations
     - 117,283
     -

   * - close-2 (ECO again, route of the whole die, swap ECO, sign-off)
     - 882e373
     - sign-off run, SIGNOFF FAIL (clocks: port skew)
     - +19.2
     - 0
     - +4.9 (FF)
     - 0
     - 0 (router, sign-off and deck)
     - 117,283
     -

   * - close-2b (swap ECO with port skew, sign-off)
     - c8b30e8
     - sign-off run, SIGNOFF PASS
     - +19.2
     - 0
     - +4.9 (FF)
     - 0
     - 0 (router, sign-off and deck)
     - 117,283
     -

   * - close-2b leakage ECO (sign-off of wte_eco)
     - c83e2f1
     - sign-off run, SIGNOFF PASS
     - +5.4
     - 0
     - +6.7 (FF)
     - 0
     - 0 (unchanged wires)
     - 117,283
     -

   * - views-1 (hand-off views and timing reports of the ECO database)
     - 3c50633
     - views, SS/TT/FF reports in both modes
     - +5.4
     - 0
     - +6.7 (FF)
     - 0
     - 0 (unchanged wires)
     - 117,283
     -

   * - tree-1 (release 1.1: own clock tree, chains by gate)
     - a0e5fa5
     - global route
     - +20.3
     - 0
     - +14.1 (FF)
     - 0
     -
     - 108,382
     - 20,974

   * - tree-2 (release 1.1: SLVT trunk, scan enable tree; routed, closure ECO; sign-off failed on the outline and one net's slew)
     - 7d388d3
     - closure ECO and its route of the whole die (0 violations); sign-off at ea7b407: SIGNOFF FAIL (goals, electrical)
     - -29.6 (SS, tracks filled, routed); +2.4 after flavours; +6.9 at sign-off
     - -50.9 (routed, tracks filled)
     - -2.0 (FF, shift, tracks filled); +3.0 after flavours; +4.9 at sign-off
     - 0
     - 0 (router, deck)
     - 109,264
     -

   * - tree-3 (release 1.1 on the specification's outline; closure ECO without a cell change)
     - e61416e
     - finish, after one detailed route
     - +8.0 (SS, tracks filled, routed)
     - 0
     - +0.5 (FF, tracks filled); +2.5 after the swap ECO
     - 0
     - 0 (router)
     - 109,039 (global route)
     -

   * - rebuild-1 (``make signoff`` from a clean checkout, 3 h 59 min; sign-off failed on one routing marker)
     - 07ace0e
     - both sign-off runs and the own checks
     - +10.2 (SS, tracks filled, routed); +35.1 at sign-off
     - 0
     - +2.4 (FF, tracks filled); +6.6 at sign-off
     - 0
     - 0 (router); 1 corner spacing at sign-off
     - 109,039
     -

   * - repeat-1 (gates visited by name; two runs from one placement give byte-identical clock tree and global route databases)
     - the commit that adds this record
     - global route, twice
     - met (no negative slack at SS or FF)
     - 0
     - met (no negative slack at SS or FF)
     - 0
     -
     - 109,032
     -

   * - rebuild-2 (``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, 4 h 25 min; SIGNOFF PASS on both configurations)
     - 3a9db06
     - both sign-off runs and the own checks
     - +12.5 (SS, tracks filled, routed); +23.1 at sign-off, +4.7 on the hand-off database
     - 0
     - +3.4 (FF, tracks filled); +6.4 at sign-off, +12.7 on the hand-off database
     - 0
     - 0 (router); 0 at sign-off
     - 109,032
     -

Records
-------

* :doc:`synth-layers` (layer count against the size estimate)
* :doc:`place-1` (first placement at 941 ps, and the RTL fixes that followed)
* :doc:`cts-1` (first clock tree: depth, skew and the causes of its misses)
* :doc:`cts-2` (second clock tree: the nested layer gates and their delay strings)
* :doc:`route-1` (RTL freeze, global routing, and the detailed router's first pass)
* :doc:`route-2` (detailed route to no violation, fill, GDS, and the first full sign-off run)
* :doc:`eco-1` (repairs on the routed database in both modes; its detailed route did not fit in memory)
* :doc:`drt-memory` (the detailed router's memory against thread count and allocator)
* :doc:`close-1` (closure flow: balanced clocks, shift hold, margins, ECO with the reserved tracks filled)
* :doc:`close-2` (the whole die routed again after the ECO, the swap ECO, port skew, SIGNOFF PASS)
* :doc:`views-1` (hand-off views and timing reports of the leakage ECO's database)
* :doc:`tree-1` (release 1.1: release 1.0's clock tree measured, the own tree, scan chains by gate)
* :doc:`tree-2` (release 1.1: SLVT trunk, scan enable tree, slew repair before routing, an ECO that changes cells only for misses)
* :doc:`tree-3` (release 1.1 on the specification's outline: an ECO that changed no cell, one detailed route)
* :doc:`views-2` (hand-off views and timing reports of release 1.1)
* :doc:`rebuild-1` (``make signoff`` from a clean checkout: 3 h 59 min, SIGNOFF FAIL on one routing marker; the clock tree stage does not repeat)
* :doc:`readback-1` (the hand-off views read back into a top level and compared with the block's flat timing)
* :doc:`repeat-1` (the clock tree stage repeats byte for byte; the router's checker and an attempt to route one marker's net again)
* :doc:`rebuild-2` (``make signoff`` with ``--release`` from a clean checkout: 4 h 25 min, SIGNOFF PASS on both configurations; release 1.1's hand-off by ``make``)
* :doc:`views-3` (views, timing reports and read-back of the database that ``make`` builds: read-back fails by 0.1 ps at FF on ``scan_in`` hold)
* :doc:`rates-1` (one layer's rate at steps of 2.3, 3 and 4 against the reader's lag and the raster width, on a copy of the bench)
