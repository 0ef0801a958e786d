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

Not finished
------------

The ECO's second route of that session had not ended when the run was
stopped. No ECO database, final
database, GDS or sign-off run of close-1 exists, and
``runs/signoff.csv`` and ``signoff/pending`` still hold route-2's run. The
ECO stage is as committed, and ``make signoff`` rebuilds it from the routed
database. The ECO's detailed route over the whole die is the bottleneck:
every stop on a pin without access costs a first pass over all clips, and
the passes after it start from the carried-over violations.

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
