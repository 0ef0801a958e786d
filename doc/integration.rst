Integration notes
=================

The switcher carries four copies of ``wte`` at ``LAYERS = 4``, one for each
genlocked 4K60 output. Each copy is a flat hard block in ASAP7 with its own
clock trees and eight SRAM macros in a row along its south edge. The hand-off
views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC
of both modes) are taken from the database of the leakage-recovery ECO, which
swaps cell flavours only and moves no pin, wire or obstruction. ``make
views`` writes them to build/wte/views; none is committed. The ports and their contracts are specified
in the interface specification.

Outline and pins
----------------

The die is 245.754 um wide and 165.510 um high, with its origin at the lower
left corner, and the core is inset 2.16 um on every side. The figures below
hold for the block placed in R0. Its origin must lie on a multiple of
0.192 um in x and of 0.048 um in y from the origin of the kit's track grid,
so that the M4 and M5 pins stay on top-level tracks and the reserved M7
tracks fall on top-level M7 tracks.

Every signal pin is a rectangle 0.024 um wide that reaches 0.24 um into the
die from its edge. Positions are pin centres from the die origin, along the
west and east edges from south to north and along the north edge from west
to east. A bus is written with the index of its first pin first, so
``fetch_tdata[0:255]`` has bit 0 at its south end. The south edge has no
pins, because the SRAM row stands against it.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - first (um)
     - last (um)
     - pitch (um)
   * - west
     - M4
     - 266
     - 89.292
     - 152.892
     - 0.24
   * - east
     - M4
     - 36
     - 90.204
     - 160.764
     - 2.016
   * - north
     - M5
     - 99
     - 17.292
     - 228.972
     - 0.48
   * - south
     -
     - 0
     -
     -
     -

The west and east pins lie above the macro row. The frame-store reader abuts
the west edge and the display pipe the east edge.

.. list-table:: West edge (M4, south to north)
   :header-rows: 1

   * - pins
     - dir
     - from (um)
     - to (um)
   * - ``fetch_tdata[0:255]``
     - in
     - 89.292
     - 150.492
   * - ``fetch_tdest[0:1]``
     - in
     - 150.732
     - 150.972
   * - ``fetch_tlast``
     - in
     - 151.212
     -
   * - ``fetch_tready``
     - out
     - 151.452
     -
   * - ``fetch_tuser``
     - in
     - 151.692
     -
   * - ``fetch_tvalid``
     - in
     - 151.932
     -
   * - ``fetch_space[0:3]``
     - out
     - 152.172
     - 152.892

.. list-table:: East edge (M4, south to north)
   :header-rows: 1

   * - pins
     - dir
     - from (um)
     - to (um)
   * - ``pixel_tdata[0:31]``
     - out
     - 90.204
     - 152.700
   * - ``pixel_tlast``
     - out
     - 154.716
     -
   * - ``pixel_tready``
     - in
     - 156.732
     -
   * - ``pixel_tuser``
     - out
     - 158.748
     -
   * - ``pixel_tvalid``
     - out
     - 160.764
     -

On the north edge ``core_clk`` stands at the middle of the die. The scan pins
of each chain stand as a pair, ``scan_in`` and then ``scan_out`` 0.48 um east
of it, above the strip of the block that the chain serves. The pairs of
chains 3 and 4 and ``core_clk`` fall inside the register port group, which
continues on the far side of them.

.. list-table:: North edge (M5, west to east)
   :header-rows: 1

   * - pins
     - dir
     - from (um)
     - to (um)
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - 17.292
     - 17.772
   * - ``scan_in[1]``, ``scan_out[1]``
     - in, out
     - 47.532
     - 48.012
   * - ``scan_in[2]``, ``scan_out[2]``
     - in, out
     - 77.772
     - 78.252
   * - ``core_rst_n``
     - in
     - 102.252
     -
   * - ``frame_sync``
     - in
     - 102.732
     -
   * - ``scan_en``
     - in
     - 103.212
     -
   * - ``reg_clk``
     - in
     - 103.692
     -
   * - ``reg_rst_n``
     - in
     - 104.172
     -
   * - ``reg_req``
     - in
     - 104.652
     -
   * - ``reg_write``
     - in
     - 105.132
     -
   * - ``reg_ack``
     - out
     - 105.612
     -
   * - ``reg_addr[0:3]``
     - in
     - 106.092
     - 107.532
   * - ``scan_in[3]``, ``scan_out[3]``
     - in, out
     - 108.012
     - 108.492
   * - ``reg_addr[4:9]``
     - in
     - 108.972
     - 111.372
   * - ``reg_wdata[0:22]``
     - in
     - 111.852
     - 122.412
   * - ``core_clk``
     - in
     - 122.892
     -
   * - ``reg_wdata[23:31]``
     - in
     - 123.372
     - 127.212
   * - ``reg_rdata[0:20]``
     - out
     - 127.692
     - 137.292
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - 137.772
     - 138.252
   * - ``reg_rdata[21:31]``
     - out
     - 138.732
     - 143.532
   * - ``scan_in[5]``, ``scan_out[5]``
     - in, out
     - 168.012
     - 168.492
   * - ``scan_in[6]``, ``scan_out[6]``
     - in, out
     - 198.252
     - 198.732
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - 228.492
     - 228.972

``VDD`` and ``VSS`` have pins on M9 only. They are the vertical straps of the
block's mesh, 22 for ``VDD`` and 23 for ``VSS``, each 0.8 um wide and running
from y = 2.151 to 163.359 um at a pitch of 10.8 um. The first ``VSS`` strap
starts at x = 3.76 um and the last at 241.36 um, and each ``VDD`` strap lies
5.4 um east of a ``VSS`` strap. The top level's supply reaches the block only
through these pins.

Routing over the block
----------------------

The block routes its signals on M2 to M7 and its supply on M1, M2 and M5 to
M9, as given in the specification, section Power grid. The top level may use
only the reserved M7 tracks over the block, and M9 to reach the supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - used by the block
     - open to the top level
   * - M1
     - cell pins, supply rails
     - no
   * - M2
     - signals, supply rails
     - no
   * - M3, M4
     - signals
     - no
   * - M5, M6
     - signals, clock tree, supply straps
     - no
   * - M7
     - signals and supply straps, on two of every three tracks
     - the reserved tracks
   * - M8
     - supply mesh
     - no
   * - M9
     - supply mesh and supply pins
     - connections to the supply pins

The top level owns every third M7 track over the whole block, for the other
outputs' pixel buses. The block's M7 tracks have a pitch of 0.064 um starting
at x = 0.016 um, and the reserved ones are tracks 0, 3, 6 and so on, at
x = 0.016 + 0.192k um for k = 0 to 1279. The routed layout marks each of them
with a routing obstruction on M7 on the track's centre line, which gives the
following figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - M7 tracks of the block
     - 3,840
   * - reserved tracks (obstructions)
     - 1,280
   * - pitch of the reserved tracks
     - 0.192 um
   * - obstruction width
     - 0.016 um, half the M7 wire width
   * - obstruction extent
     - the full die height, y = 0 to 165.510 um
   * - first and last reserved track
     - x = 0.016 um and x = 245.584 um

Every block shape on M7 lies on the two kept tracks of a group. These are the
signal wires (848 um in 152 nets in the routed layout before the ECO) and the
supply straps that carry the M6 to M8 stacks, 45 for each rail, with ``VDD``
on the first and ``VSS`` on the second kept track of every 28th group (a
pitch of 5.376 um). The abstract
view replaces the M7 obstruction that the abstract writer would merge over
the whole block by one obstruction between each pair of reserved tracks. It
ends at the outer edges of the block's wires on the two kept tracks, so every
reserved track is open in the abstract.

A top-level wire on a reserved track must be 0.032 um wide (the M7 default)
and centred on the track, because the block's wires on the kept tracks beside
it leave exactly the M7 minimum spacing of 0.032 um. It must cross the block
without a via, because the block owns M6 below it and M8 above it.

The block is timed with a wire of that width on every reserved track over the
full die height, as described in the specification, section Timing on the
reserved tracks. The coupling to those wires is counted twice for setup at SS
and not at all for hold. On the closed database of run close-2b
the check (``make m7-aggressors``) gives a setup slack of +12.0 ps at SS and a
hold slack of +2.6 ps at FF (+19.0 and +4.7 ps without the wires). On the
routed database of run route-2 it gave -15.8 ps and -3.8 ps. The ECOs of runs
close-1 and close-2 repair against the same parasitics.

Clocks and port timing
----------------------

``core_clk`` must have a period of 941 ps or more, and ``reg_clk`` of 10 ns or
more and at least six ``core_clk`` periods. The two clocks are asynchronous.
``core_clk`` enters at the middle of the north edge, and its tree is described
in the specification, section Clock tree. The insertion latency of each clock,
its mean arrival at the block's clock pins from its port, is written at SS, TT
and FF in both modes by ``make timing-reports``. The figures below are from
run views-2, the views and timing reports of release 1.1's hand-off database
(the leakage-recovery ECO on run tree-3's closed database); the functional and
shift modes give the same arrivals.

The database that ``make`` builds from a clean checkout (run rebuild-2,
commit 3a9db06) differs from tree-3's in detail. Its views and reports
(run views-3, runs/views-3.txt) give ``core_clk`` a mean arrival of 297.4 /
229.6 / 193.6 ps at SS / TT / FF and ``reg_clk`` 318.3 / 231.3 / 181.7 ps.
Against the port figures of views-2 below, the largest change in the top
level's disfavour is ``fetch_tvalid``'s setup time at SS, 9.0 ps longer
(124.4 ps), then ``fetch_tready``'s earliest output at SS, 8.9 ps earlier
(452.2 ps); every other figure moved by at most 7.3 ps that way.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival (ps)
     - earliest (ps)
     - latest (ps)
     - clock pins
   * - ``core_clk``, SS
     - 298.6
     - 204.9
     - 350.1
     - 17,924
   * - ``core_clk``, TT
     - 230.6
     - 160.5
     - 271.8
     - 17,924
   * - ``core_clk``, FF
     - 194.6
     - 137.4
     - 230.4
     - 17,924
   * - ``reg_clk``, SS
     - 318.0
     - 252.1
     - 326.7
     - 85
   * - ``reg_clk``, TT
     - 231.0
     - 184.6
     - 236.7
     - 85
   * - ``reg_clk``, FF
     - 181.5
     - 146.0
     - 185.6
     - 85

These arrivals are those of sign-off's timing: the port driven by a
``BUFx2_ASAP7_75t_R``, the derates of the constraints applied, and every clock
pin counted, those of clock gates and SRAMs included. ``reg_clk`` is delayed
at its root to ``core_clk``'s insertion, as the closure flow intends.

The port budgets of the interface specification, section Ports, are counted
from this mean arrival and not from the clock pin. The frame-store reader and
the display pipe therefore meet their budgets when their registers are
clocked at the same time as the block's registers. The top level gets this
by taking the ``core_clk`` pin of every copy as a clock sink with the
insertion latency of the timing reports. Every port of the block is timed with a
``BUFx2_ASAP7_75t_R`` driving it and a load of 4 fF. A weaker top-level
driver or a larger load slows the port paths beyond what was signed off.

The Liberty views give the timing at the pins as the top level sees it,
relative to the rising edge at the clock pin and with the block's clock tree
included. They were written with the clock source latency at 0 and no driving
cell on the ports, so that the top level counts its own drivers once. They
cover the functional mode.

The Liberty views' clock tree arcs, which a top-level tree builder balances
against, are shorter, since the views have no driver on the clock pin: for
the rising edge, ``core_clk`` 195.5 to 300.4 ps at SS and 133.7 to 205.0 ps
at FF, ``reg_clk`` 246.9 to 279.3 ps at SS and 148.4 to 163.8 ps at FF (run
views-2; release 1.0's views-1: ``core_clk`` 250.1 to 357.0 ps at SS).

The setup and hold windows of the inputs and the clock-to-output times of
the outputs below are those of the Liberty views, relative to the rising edge
at the clock pin, as the worst over the pins of each bus, with the outputs
at a load of 4 fF (run views-2). A negative setup time means that the input
may arrive after the edge at the pin, because the registers are clocked
later. Setup and the latest output are taken at SS, hold and the earliest
output at FF.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - setup at SS (ps)
     - hold at FF (ps)
     - clock to output, FF to SS (ps)
   * - ``fetch_tvalid``
     - ``core_clk``
     - 115.4
     - 87.6
     -
   * - ``fetch_tdata`` (bits 0 to 227)
     - ``core_clk``
     - 96.4
     - 121.1
     -
   * - ``fetch_tdest``
     - ``core_clk``
     - -49.9
     - 118.8
     -
   * - ``fetch_tuser``, ``fetch_tlast``
     - ``core_clk``
     - -29.1
     - 104.3
     -
   * - ``fetch_tready``
     - ``core_clk``
     -
     -
     - 272.4 to 481.6
   * - ``fetch_space``
     - ``core_clk``
     -
     -
     - 248.0 to 632.4
   * - ``pixel_tready``
     - ``core_clk``
     - 186.7
     - 93.7
     -
   * - ``pixel_tdata`` (bits 0 to 29)
     - ``core_clk``
     -
     -
     - 245.0 to 491.8
   * - ``pixel_tvalid``, ``pixel_tuser``, ``pixel_tlast``
     - ``core_clk``
     -
     -
     - 259.7 to 496.6
   * - ``frame_sync``
     - ``core_clk``
     - -29.2
     - 91.1
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2.5
     - 113.2
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     -
     - 230.5 to 503.4
   * - ``scan_in``
     - ``core_clk``
     - 34.4
     - 118.1
     -
   * - ``scan_out``
     - ``core_clk``
     -
     -
     - 248.8 to 531.9

Release 1.1's clock tree reaches the registers about 110 ps earlier than
release 1.0's (mean arrival at SS 298.6 against 409.7 ps), so the windows
at the pin moved by about that much against release 1.0's views: an input
must arrive earlier before the edge at the pin, and an output comes
earlier after it. Counted from a launch at the mean arrival, as the port
budgets are, the time that a bus may take to the pin moved by up to about
60 ps either way (``fetch_tdata``: 603.7 ps in release 1.0, 546.0 ps now,
at SS; ``fetch_tvalid``: 466.7 and 527.0 ps); the port budgets of the
interface specification were met in both releases' sign-off timing.

The ignored bits of the interface (``fetch_tdata`` bits 228 to 255,
``reg_wdata`` bits 30 and 31, and the constant ``pixel_tdata`` bits 30 and
31) and ``scan_en``, which the functional mode holds at 0, have no arc. The
supply pins ``VDD`` and ``VSS`` appear in the views as inputs without arcs.
The whole table of each corner, TT included, is in runs/views-2.txt (release
1.0's in runs/views-1.txt). The
views are written by OpenROAD's ``write_timing_model``, one corner a session.
The kit has one set of extraction rules, so the SPEF files of the three
corners carry the same parasitics (they differ in their date line only); the
corners differ in their cells only.

The views were read back into a top level that holds the block as one
instance (``make views-readback``), and each port's worst setup and hold
slack there was compared with the block's own flat timing of the hand-off
netlist and SPEF at the same corner, under the same port constraints
counted from the clock at the block's clock pin (run readback-1, on the
views of run views-2). The views promise more than the block delivers, for
two causes that the comparison shows:

* ``write_timing_model`` carries none of the constraints' derates into the
  views. With the derates left out of the flat timing as well, the inputs'
  setup and hold slacks agree to within 0.05 ps at FF.
* Each output has one clock-to-output arc, the latest, which the top level
  reads for the earliest output too. At FF, without derates on either side,
  the block's own timing brings the earliest output 12 to 25 ps sooner than
  the view does.

The top level must therefore keep the following margins on the block's
ports beyond what the views give. They bound the views' optimism found in
run readback-1 (worst measured in brackets), read with no derate on the
block's arcs; at FF, derating the view's arcs as the constraints do lowered
the outputs' optimism and left the inputs' unchanged. ``make
views-readback`` fails where a port passes them. The clock and reset pins
are left out of the comparison.

.. list-table::
   :header-rows: 1

   * - corner
     - input setup (ps)
     - input hold (ps)
     - output setup (ps)
     - output hold (ps)
   * - SS
     - 35 (31.3, ``pixel_tready``)
     - 30 (24.7, ``scan_in``)
     - 20 (16.7, ``fetch_space``)
     - 70 (67.9, ``scan_out``)
   * - TT
     - 25 (23.4, ``pixel_tready``)
     - 20 (18.2, ``scan_in``)
     - 15 (14.1, ``fetch_space``)
     - 50 (47.6, ``scan_out``)
   * - FF
     - 20 (19.1, ``pixel_tready``)
     - 15 (14.8, ``scan_in``)
     - 15 (12.4, ``fetch_space``)
     - 40 (37.2, ``scan_out``)

On the views of the database that ``make`` builds (run views-3), the
read-back gives SS 31.4 / 25.3 / 16.2 / 68.1 ps, TT 23.6 / 18.7 / 13.7 /
47.6 ps and FF 19.2 / 15.1 / 12.0 / 37.3 ps in the order of the table: the
input hold of ``scan_in[5]`` at FF is 0.1 ps over its margin of 15 ps, and
``make views-readback`` fails there. This is an open miss; a top level that
reads those views keeps at least 15.1 ps on ``scan_in`` hold at FF.

The windows and clock-to-output times in the table above are the views'
own, so they carry the same optimism.

The reset pins have no window. Each reaches only its reset synchronizers, and
the block bounds that path to one core period.

In scan shift both clocks run at 10 ns from the tester's one source, with
``scan_en`` high. The block delays ``reg_clk`` at its root so that the
registers of both clocks are reached at about the same time, and its shift
mode is timed with both pins switching on the same edge. The top level must
therefore deliver the tester clock to ``core_clk`` and ``reg_clk`` of each
copy with matched latency. A skew between the two pins moves the hold slack
of the register port's paths from ``reg_clk`` into ``core_clk`` by the same
amount.

Resets
------

Each reset is active low, asserted asynchronously at its pin and released
through a synchronizer in its own domain, so the top level may assert either
reset at any time. While a domain is in reset, the ports that it serves are
held idle: ``fetch_tready``, ``fetch_space`` and ``pixel_tvalid`` are low in a
core reset, and ``reg_ack`` is low in either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n``
     - 8 core_clk cycles and 3 reg_clk cycles
     - the core domain (layers, FIFOs, output buffer, register file,
       progress) and the register port's acknowledge
   * - ``reg_rst_n``
     - 4 reg_clk cycles
     - the register port's request capture, acknowledge and read data register

The core reset is counted in both clocks because it also clears the register
port's acknowledge through a synchronizer on ``reg_clk``. The cycles at which
each port is released, and the outcome of a reset during a register access,
are given in the interface specification, section Resets.

Fetch stream
------------

The frame-store reader must follow the fetch space contract of the interface
specification, section Fetch space contract. The reader sends beats in runs
of one to four consecutive beats to one layer, and in summary it:

1. starts a run to layer ``n`` only while ``fetch_space[n]`` is high or in the
   four cycles after it was last high,
2. sends, within 64 cycles, to a layer that has its bit high and still has
   beats of the current frame, and never waits on a layer whose bit is low
   while such a layer exists,
3. transfers the first beat of a layer's next frame no earlier than the 8th
   ``core_clk`` rising edge after the last beat of its frame, and then only
   by rule 1.

Under these rules ``fetch_tready`` stays high except in reset. A reader that
breaks rule 1 or 3 loses no beat, but may find ``fetch_tready`` low and stall
every layer.

The lines and columns to send for each layer follow from the formulas of the
specification, section Fetch geometry. A controller can also read them from
the fetch geometry registers once the commit has finished (interface
specification, section Registers) and program the reader from them. No port
shows whether a frame sync gave a new parameter set. The reader learns it,
and each layer's lines, from the controller, which reads OVERRUN and the
fetch geometry registers.

Frame sync and the display pipe
-------------------------------

``frame_sync`` is a one-cycle pulse on ``core_clk`` from the chip's timing
generator, which crosses the die to the north edge of each copy. The
interface specification, section Frame sync and commit, gives what the block
does with it.

A pixel takes a fixed 17 cycles from the output position counter to the
output register (specification, section Latency). This is within the limit of
20 cycles that the four genlocked outputs and the display pipe's 24-entry
skid buffer set. The display pipe may hold ``pixel_tready`` low for any
number of cycles, and the block's 24-pixel output buffer holds the pixels in
flight meanwhile.

Power and IR drop
-----------------

Power is taken from the sign-off run at TT (0.7 V, 25 C) with extracted
parasitics, on the activity of the testbench's workload run (verification
plan, section Testbench runs) at the 941 ps clock, from the sign-off run of
the closed database, close-2b; route-2's figures were within 0.2 mW of
these.

.. list-table::
   :header-rows: 1

   * - figure at TT (run close-2b)
     - mW
   * - total power, SRAMs included
     - 45.4
   * - SRAM macros, estimate
     - 25.7
   * - clock network
     - 6.5
   * - leakage
     - 1.283

The leakage-recovery ECO on close-2b's database, the hand-off database, took
leakage at TT from 1.283 to 1.120 mW and total power at TT to 44.81 mW
(sign-off run of ``signoff/wte_eco.toml``), and leakage at SS, 100 C, from
2.492 to 1.604 mW (the ECO's report).

The specification allows a static drop of 2% of the supply on each rail. The
drops of the top level and the block add, so the 2% is split equally between
the two levels. At TT each share is 1%, or 7.0 mV.

.. list-table::
   :header-rows: 1

   * - rail
     - block share
     - block measured
     - top-level share
   * - ``VDD``
     - 1% (7.0 mV)
     - 0.56% (route-2); 0.58% on the worse rail (close-2b)
     - 1% (7.0 mV)
   * - ``VSS``
     - 1% (7.0 mV)
     - 0.54% (route-2); 0.58% on the worse rail (close-2b)
     - 1% (7.0 mV)

The block's share is its drop from the M9 supply pins to the cells. It is
computed at the workload's power, with 2.0 mW added for each pixel SRAM and
0.8 mW for each key SRAM, and with each rail fed over all its M9 pins at one
voltage. The top level's share runs from the bumps to those pins. The top
level must hold every M9 pin of each copy within its own 1% while all four
copies and the rest of the chip draw their current. It must also keep the
pins of one copy close to one another, because the block's figure takes them
as one source. The block's sign-off limit is the whole 2%, so its 1% share is
held by the measured figure above and not by the sign-off verdict. The power
grid of runs close-1 and close-2 is that of route-2; sign-off gave the drop
of close-2b on its worse rail only.

Estimates
---------

The SRAM macros have a typical timing and power view only. Timing derates
them by 10% at every corner, against 5% on cells and nets. The following
figures rest on that view and are estimates:

* setup and hold slack on paths that start or end at an SRAM, in both modes,
  at every corner, and with the reserved tracks filled,
* the SRAMs' part of the power and leakage at TT, and with it the totals.

Apart from the clock network, no path connects a port to an SRAM pin, so the
port windows do not rest on the SRAM timing. The IR drop uses the fixed macro
power of the specification instead of the view's.

What was not checked
--------------------

* Flat timing of the top level with the block. The top level times each copy
  through its Liberty views. Sign-off compares neither those views with the
  block's layout nor the budgets of the two levels; the project's own
  read-back compares the views with the block's flat timing at its ports
  only (section Clocks and port timing).
* Crosstalk noise from the top level's buses on the reserved tracks. The
  reserved-track timing covers delay only, with the coupling grounded and
  scaled, because OpenSTA does no crosstalk analysis.
* Design rules between the top level's M7 wires and the block's. The first
  reserved track lies at the west die edge, where the wire on it meets the
  frame-store reader's own M7 shapes.
* DRC and LVS of the block placed in the chip.
* Dynamic IR drop and current density in the block's grid. Feeding every M9
  pin at one voltage is optimistic against bumps at a pitch.
* Leakage against the chassis budget at 100 C. Sign-off reports power at TT
  only. The leakage-recovery ECO reports leakage at SS, 100 C as well (2.492
  mW before and 1.604 mW after on close-2b's database), but no budget for one
  copy is given to compare it with.
* Scan at the chip level. The chains are simulated through the block alone.
