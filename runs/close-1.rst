Closure run
===========

Run close-1 rebuilt the block from the placed database of the frozen
netlist (commit f52af85) with the closure changes to the clock tree, global
routing and the ECO, and took it through detailed routing, the ECO on the
routed database, fill, the GDS and a full ``signoff run``.

Clock tree
----------

Leaves were clustered by 16 sinks and 20 um, with the tree's buffers kept
off the SRAMs. Afterwards 202 leaf buffers still stood more than 10 um from
the centre of their registers, mostly the tree builder's delay buffers in
front of clock gates; they were moved, and 65 leaves whose registers spread
over 20 um were split.

``reg_clk`` reached its registers 260.5 ps before ``core_clk`` at SS with
placement estimates. Ten ``BUFx4`` stages at its root brought the gap to
8.0 ps. Hold in the shift mode then read -13.5 ps at FF before repair,
where route-2's sign-off had read -195.7 ps at SS.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold FF (ps)
     - cells added
   * - tree, before repair
     - -105.1
     - -54.5
     -
   * - functional repair (20 ps setup, 15 ps hold)
     - -25.5
     - -2.2
     - 628 buffers, 11,064 hold buffers
   * - shift hold repair (15 ps)
     -
     - 0 (shift)
     - 288 hold buffers

The setup repair stopped on layer 3's write lanes, whose lane clock gate
is reached through three of the tree builder's delay buffers and arrives
94 ps after the clock of the registers that capture the lanes' products.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - session
     - setup SS (ps)
     - hold FF (ps)
     - cells added
   * - shift, after routing
     -
     - -5.6 (shift)
     -
   * - shift hold repair
     -
     - 0 (shift)
     - 376 hold buffers
   * - functional, after routing again
     - -110.0
     -
     -
   * - functional repair
     - -30.0
     - 0
     - 686 buffers, 136 hold buffers

No overflow on any layer (22.8% of the resources used), 757,419 um of
global route wire, 117,219 cells. The reg_clk to core_clk max-delay paths
of the functional mode kept at least 650 ps of slack.

Detailed routing
----------------

The detailed router ran on 12 threads with jemalloc (runs/drt-memory.rst)
and ended after six passes with no violation in 2 h 29 min, at a peak of
32.8 GB. 559,722 um of wire and 1,119,147 vias.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
   * - 1
     - 31,747
   * - 2
     - 3,959
   * - 3
     - 2,822
   * - 4
     - 163
   * - 5
     - 10
   * - 6
     - 0

ECO on the routed database
--------------------------

The ECO timed the routed design with the reserved M7 tracks filled (the
parasitics of ``make m7-aggressors``), the late copy for late paths and the
early copy for early paths.

.. list-table::
   :header-rows: 1

   * - session
     - before
     - repair
     - after
   * - shift
     - hold FF -0.6 ps
     - 1 hold buffer; 11 slow leaves (register file word clocks spread over
       52 to 114 um) moved and split
     - hold met
   * - functional
     - setup SS -9.3 ps, hold FF -10.2 ps
     - sizing and Vt swaps, then one clock buffer on each of two layer 3
       mixed-register leaves (-8.2 to +11.6 ps, 4.6 to 24.3 ps), 39 hold
       buffers
     - setup and hold met to their margins

77 cells were new or changed and 151 nets lost their wires. The first
detailed route of those nets stopped 12 minutes in on a pin without an
access point (DRT-1231), the scan enable of a register file flop beside a
moved cell, on a net that the ECO had not touched. The stop carries no pin
name in its Tcl error, so the retry could not find the net and the stage
failed. The ECO then captured the router's messages and unrouted the named
pin's net before routing again, and was rerun from its functional session:
the retry went on past that pin and stopped at 70% of the next first pass
on another scan enable pin of the register file (DRT-1231), beside one of
the split clock leaves of the shift session. Every such stop costs a first
pass over the whole die (about 25 minutes), so the ECO now also unroutes the
nets of every cell that touches a new or moved one (0.1 um around its
outline) in both sessions, and allows five routes. Both sessions were run
again with that change.

With the neighbours' nets unrouted, the shift session left 441 nets and the
functional session 1,064 nets without wires. The route stopped once more, at
70% of its first pass, on a scan enable pin that was not beside a changed
cell (``u_control.u_regfile.g_layer[2].g_word[10].shadow_value[2]``, the
pin of the earlier stop), and went on after unrouting its net. Each first
pass over the routed die took about 35 minutes at up to 35.8 GB resident,
with 12.6 GB of the machine left. The router's count of violations did not
start again with the second route of the session: the first stopped at
4,959, and the second went on from there and ended its first pass with
13,955 (37 min, peak 35.4 GB), so the markers of the stopped route appear
to carry over. Its second pass stood at 20% after 8 minutes.

ECO route with held nets
------------------------

The router does not route only what lacks wires: on the routed die its
first pass visits every clip and rips up and routes again whatever it finds
there, which made each ECO route as long as a full one. The route of the
ECO is now a stage of its own (``flow/eco_route.tcl``). Every net that keeps
its wires is made special for the route, and its wires are copied as
special wires, which the router keeps as fixed shapes. Its own wire is
detached from the net and its global route guides are kept aside, and both
are put back after the route. Three faults of the router had to be worked
round on the way, each seen once on this database:

* a special net's guides stop the router as unconnected (DRT-0218), so the
  held nets' guides are removed during the route;
* the router ends with a segmentation fault in
  ``updateDbAccessPoints`` when it writes its access points over those of the
  first route; a test route of 23 unrouted nets on the routed database
  crashed with the old access points kept and ended cleanly with them
  removed;
* the router drops the ordinary wire of a special net (the same test left
  118,085 nets without wires), so the wires are detached from their nets for
  the route and attached again afterwards.

The held route also showed why the ECO's earlier routes stopped on the scan
enable pins of register file flops (DRT-1231). Splitting a slow clock leaf
moves registers' clock pins to a new net, but the old leaf kept its wire on
them, because the ECO only unrouted the nets of cells that were new, moved or
resized. The ECO now records the nets of every cell's pins as well, and
unroutes the nets that a cell had before a change as well as those it has
after. With that, the shift session changed 107 cells and unrouted 659 nets,
the functional session 108 cells and 797 nets, and the route started with
1,311 nets without wires.

The router cannot mend a violation against a held wire, so each held route
stops after 7 passes, and the nets that the violations name are routed
again in the next round.

.. list-table::
   :header-rows: 1

   * - round
     - nets without wires
     - violations after each pass
   * - 1
     - 1,311
     - 3,986, 881, 823, 293, 211, 149, 109, 104 (35 min on 12 threads, peak
       19 GB)
   * - 2, the 60 named nets alone
     - 60
     - 2,863, 948, 777, 731, 687 (stopped)
   * - 2, with the nets of every cell within 3 um of a violation
     - 2,020
     - 5,984, 1,392, 1,133, 287, 168, 78 (stopped in its seventh pass)
   * - 2, the same nets, clock trunk rule dropped (commit 6c7b1d5)
     - 2,020
     - 3,247, 489, 313, 11, 4, 4, 0 (about 10 minutes of passes and 4.5
       minutes of final check on 12 threads, peak 14.4 GB)

Round 1's 104 violations were all in the register file's clock wiring
(x = 110 to 140 um, y = 140 to 150 um), between the clock nets of its word
and working gates, which carry double-spacing rules, their neighbours and
``VSS``. With the 60 nets that they named free, the other held wires there
left them no way, and the count stalled above 600. Freeing every net on a
cell within 3 um of a violation gave the router room, and the count fell to
78 after six passes, but with more to route in the same crowded window its
passes took up to 11 minutes, and the run was stopped in its seventh.

The cause of the crowding is in that window's contents: 922 scan flops,
721 hold buffers, 236 ``BUFx12`` clock buffers and 67 clock gates fill 85%
of 40 x 20 um, and the 48 gated clocks of the register file have their
trunks there (gate to root buffer, root buffer to leaves), each at double
spacing under the clock trunk rule. Nets routed again after a round now
drop that rule (150 of the 2,020 in round 2) and take the default spacing,
which is what the deck requires; their coupling is in every later
extraction. Round 2, run again from the database of round 1 with that
change, ended with no violation after seven passes, and wrote the ECO's
database (``5_3_eco.odb``).

The finish stage then wrote the final database and GDS. Sign-off's first
run on it stopped in rtl, structure, crossings and equiv: Yosys refused the
netlist (``Cannot add cell `\reg_clk_delay_0' because a signal with the same
name was already created``), since the clock tree stage names each reg_clk
delay stage and its output net alike. The finish stage now renames the 10
nets that share a cell's name (commit c2c1700), and the sign-off run was
started again.

First sign-off run (close-1a)
-----------------------------

``signoff run signoff/wte.toml -j 8`` on the final database of commit
c2c1700 ran 37 minutes and ended SIGNOFF FAIL: 23 checks passed, among them
slack (45 of 45 items: setup +18.7 ps, hold +0.8 ps over both modes and
three corners), crossings, equiv, lvs, power (45.37 mW at TT, leakage
1.282 mW) and ir (0.58%). Six failed:

.. list-table::
   :header-rows: 1

   * - check
     - what it read
     - cause
     - fix
   * - electrical
     - 37 pins at SS, 46 at FF over the 320 ps slew limit, worst 367 ps at
       FF, all on one net of 82 loads behind a ``BUFx10``
     - the global route's estimates kept the net under the limit; the ECO's
       extracted parasitics read 346.7 ps but the ECO did not check slew
     - the ECO's functional session splits every net with a pin over
       290 ps on its parasitics (a copy of the driver takes the far half of
       the loads); ``repair_design``, tried first, judged its own estimates,
       buffered 7 other nets and left this one (commits b4839a4, accc155)
   * - clocks
     - one register clock pin at 60.6 ps at TT against 60 ps
       (``u_fetch_space.room[0]``, 77.0 ps at SS)
     - the register hangs on a net that also feeds seven buffers, which the
       ECO's leaf mending does not visit
     - the ECO's shift session gives each slow register on such a net a
       clock buffer of its own (commit dcb879c)
   * - drc, routing
     - 166 deck markers (M2.S.6, M3.S.6 corner spacing, M4.S.2) in 85 of 425
       windows, and 675 router-rule violations on the whole die (corner
       spacing, end-of-line keep-out), all around the ECO's routes
     - the held copies of routed wires were read with ``dbWirePathItr``,
       which skips the router's patch rectangles; every marker examined
       touches a patch of a neighbouring net
     - the patches (190,003) are read from a DEF of the database and held
       with the wires (commit 5428d6a)
   * - gatesim
     - all 12 runs of the final netlist from random start 3 failed at
       cycle 21 (``pixel 0ff45fb2 ... with no frame expected``)
     - the bench judged pixels from the first edge after ``core_rst_n``
       fell, where the pixel port may still hand over a pixel of the
       power-up state (the specification's Clocks and resets: the port
       takes its reset one stage behind the replicas)
     - the bench judges pixels once the reset has acted (two edges), as its
       port checks already did (commit accc155)
   * - record
     - setup and hold slack differ from route-2's recorded figures
     - runs/signoff.csv held route-2
     - written again by close-1b's run

The netlist had also stopped the first attempt of this run in rtl,
structure, crossings and equiv (see above); the sign-off check names and
figures here are from the second attempt.

ECO again (close-1b)
--------------------

The ECO ran again from the routed database with the fixes above (commits
b4839a4 to 5428d6a). The shift session gave ``u_fetch_space.room[0]`` a
clock buffer of its own (79.2 ps at SS on its branch net); the functional
session split six nets over 290 ps (among them the 82-load net, into two
halves of 41 loads), repaired setup and hold to their margins, and left 20
pins between 290 and 320 ps that drive a port or a single load. 215 cells
were new or changed, and 1,707 nets were left without wires.

The held route now carries the router's patches with the held wires. Its
rounds:

.. list-table::
   :header-rows: 1

   * - round
     - nets without wires
     - violations after each pass
     - note
   * - 1
     - 1,707
     - 4,773, 944, 806, 227, 141, 115, 94, 102
     - 23 min of passes on 12 threads, peak 22.6 GB
   * - 2, own guides kept for the nets around the violations
     - 2,985
     - none: 189 nets stopped the router with DRT-0218 and it grew to
       47.9 GB until the kernel ended it
     - run from within the session
   * - 2, box guides for every net routed again (commit 1331b2d)
     - 2,985
     - 15,283, 837, 619, 34, 22, 11, 11, 11
     - continued from round 1's database
   * - 3, the same rule
     - 665
     - none: 5 nets stopped the router with DRT-0218 (pins "not covered by
       guide" inside their box guides, far from the violations) and it grew
       to 49 GB until the kernel ended it
     - run from within the session
   * - 3, nets at and beside the pins of those nets freed too (commit
       6f2c0d9)
     - 9,875
     - 29,242, 1,531, 1,204, 51, 28, 25, 25, 11
     - continued from round 2's database
   * - 4, 16 passes (commit a0b321e)
     - 12,724
     - 32,813, 1,652, 1,148, 30, 1, 0 (six passes)
     - continued from round 3's database

After the route, the finish stage wrote the final database and GDS (570,761
cell instances, 0 GDS errors), and the project's own checks ran on it:
four-state, scan shift through all eight chains (2,186 or 2,187 flops
each), utilization (54.00%), no wire on a reserved M7 track and the Vt mix
at every stage (SLVT 14.63% after synthesis, 10.13% final) pass. The M7
aggressor check fails: setup -17.0 ps at SS, hold -29.0 ps at FF.

Second sign-off run (close-1b)
------------------------------

``signoff run signoff/wte.toml -j 7 --record`` on the final database of
commit a0b321e (the same build; ``--release`` refuses ``--record``, and a
release run compares with the record, so the record is written in a run of
its own). It ended SIGNOFF FAIL: 24 checks passed and 4 failed (slack,
clocks, drc, routing). Two of close-1a's fixes hold: electrical passes (13
of 13) and gatesim passes (24 of 24). The patches did not mend the spacing
markers, and the timing broke:

.. list-table::
   :header-rows: 1

   * - check
     - what it read
   * - slack
     - setup in func at SS -12.0 ps (4 of 36,000 endpoints, TNS -21.7 ps,
       ``u_issue.last_column`` to layer 1's ``u_read.waiting``); hold in
       func and shift at FF -21.7 ps (73 endpoints, TNS -628.6 ps,
       ``u_pixel_output.output_entry`` to ``pixel_tdata``), at TT -1.9 ps
       (2 endpoints, the register port's ``access_data`` into a register
       file shadow word's scan input)
   * - clocks
     - clock pin slew at TT 88.5 ps against 60 ps on 37 pins
       (``u_keyframe.g_pending[0].origin``); port skew in func 86.4 ps at
       SS against 47.1 ps on 50 of 543 port registers
       (``u_pixel_output.pixel_tdata``, 482.1 ps against a mean of
       395.7 ps)
   * - drc
     - 179 markers, M2.S.6 (59) and M3.S.6 (120) corner-to-corner spacing,
       at x = 88 to 122 um, y = 128 to 154 um in the drawn windows
   * - routing
     - 581 corner spacing violations (M2 157, M3 418, M4 6) in the
       router-rule check of the whole die, each between two signal nets

The cause is in the held route's later rounds. A net routed again after a
round drops the clock trunk rule and gets box guides on M1 to M7, so the
router is free to take a clock net onto M2 and M3. Rounds 3 and 4 freed
9,875 and 12,724 nets, clock trunks among them (62 and 65 dropped the
rule). ``clknet_1_1_0_core_clk_regs``, which feeds the leaf of the
``pixel_tdata`` registers, had 3.9 um on M3 and 0.5 um on M2 in close-1a
and has 57.6 um on M3 and 19.0 um on M2 in close-1b; its load rose from
28.0 to 38.4 fF, and the leaf buffer behind it from 56.9 to 121.0 ps at SS.
The leaf's own wires are unchanged (7.45 fF, 2,108 ohm in both
extractions). Close-1a, whose route left those trunks where the detailed
route had put them, passed slack (setup +18.7 ps, hold +0.8 ps) and missed
clock slew on one pin by 0.6 ps.

Not finished
------------

Close-1 is not signed off. Its sign-off run close-1b, recorded in
``runs/signoff.csv``, fails slack, clocks, drc and routing (listed in
``signoff/pending``), and the M7 aggressor check fails (setup -17.0 ps at SS,
hold -29.0 ps at FF).

Two causes remain, both in the ECO's held route:

* Corner spacing. The router's own checks end each round with no violation,
  while sign-off's full check of the same rules finds corner spacing
  violations between nets that the ECO routed and nets that it held. With
  the patches held as well the count stayed (close-1a 675, close-1b 581), so
  the router does not check corner spacing against the shapes of a special
  net at all. A round has to end with a check of every rule on the routed
  nets and their held neighbours as ordinary nets (the router's DRC on the
  database after the nets are released), feeding the nets of its markers to
  the next round.
* Clock nets routed again. Box guides on M1 to M7 and the dropped trunk rule
  let the router take clock trunks onto M2 and M3. A clock net routed again
  needs its guides on the clock layers (M4 to M7) with only short boxes at
  its pins below them, and the rounds after the second freed far more nets
  than the violations needed (9,875 and 12,724); holding clock trunks out of
  those expansions keeps the tree that the ECO timed.

After those, the ECO's timing has to be read again on the routed result: the
ECO repairs before its route, so a route that moves clock wires needs a
timing check and, where it misses, a repair of its own before the finish
stage.

The leakage-recovery ECO ran on close-1b's final database (not a closed
one): 28,396 swaps (LVT to RVT 20,458, SLVT to RVT 6,362, SLVT to LVT
1,576; 188 undone for slack and 58 for slew), RVT 89.52% and SLVT 3.36% of
cells, leakage at SS 2.491 to 1.642 mW; setup at SS stayed at -12.1 ps and
hold at FF went from -25.8 to -17.2 ps (block alone). Its sign-off run
(``signoff run signoff/wte_eco.toml -j 8``, 36 min, not recorded) ended
SIGNOFF FAIL with 25 checks passed, among them frozen (26 of 26: ports,
logic, clock tree, placement, pins and every metal and via layer unchanged
against close-1b's final database), electrical, gatesim and the goal
(leakage at TT 1.127 mW against close-1b's 1.282 mW, under the bar of
1.275 mW); it failed slack (setup -12.0 ps at SS, hold -16.7 ps at FF on 36
endpoints), clocks, drc and routing as close-1b does, and record, since
runs/signoff.csv has no row for it yet. The views and the timing reports
were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - close-1
   * - shift hold before any ECO, SS (ps)
     - -195.7 (sign-off)
     - 0.0 (ECO's timing, tracks filled)
   * - shift hold before any ECO, FF (ps)
     - -125.5 (sign-off)
     - -0.6 (ECO's timing, tracks filled)
   * - func setup before the ECO, SS (ps)
     - -9.7 (sign-off), -15.8 (tracks filled)
     - -9.3 (tracks filled)
   * - func hold before the ECO, FF (ps)
     - -0.5 (sign-off), -3.8 (tracks filled)
     - -10.2 (tracks filled)
   * - slow clock leaves found by the ECO (over 55 ps at SS)
     - 23
     - 11
   * - detailed route peak memory (GB)
     - 38.4
     - 32.8
   * - sign-off setup / hold slack, worst over modes and corners (ps)
     - -9.7 / -195.7
     - close-1a +18.7 / +0.8; close-1b -12.0 / -21.7
   * - sign-off clock pin slew at TT, worst (ps)
     - 81.8
     - close-1a 60.6; close-1b 88.5
   * - sign-off deck markers / router-rule violations
     - 0 / 0
     - close-1a 166 / 675; close-1b 179 / 581
