Integration notes
=================

The switcher carries four copies of ``wte``, one for each genlocked 4K60
output. Each copy is a flat hard block with its own core clock tree, eight
SRAM macros and pins on three edges. This document gives what chip
integration needs beyond the interface specification.

Placement and pins
------------------

The block is a rectangle three wide by two high. The fetch stream pins are on
the west edge, above the macros, and the frame-store reader is expected to
abut that edge. The pixel stream pins are on the east edge, also above the
macros, for the display pipe. Clocks, resets, ``frame_sync``, the register port
and the scan pins are on the north edge, with ``core_clk`` at its middle. The
south edge has no pins, because the SRAM row stands against it.

The port budgets assume these neighbours: 425 ps of the core period outside the
block on the fetch stream, 375 ps on the pixel stream, 518 ps for
``frame_sync``, which crosses the die from the timing generator, and 5 ns on the
register port. Each port is driven by the equivalent of ``BUFx2_ASAP7_75t_R``
and loaded with 4 fF in the block's constraints.

Routing and power
-----------------

The block routes signals on M1 to M7 and leaves every third M7 track free over
its whole area for the other outputs' pixel buses. The abstract view keeps
those tracks free. Wires that the top level places on them add coupling to the
block's M7 wires that the block's own extraction does not see.

M8 and M9 carry power only. The block's mesh is on M8 (horizontal) and M9
(vertical), and the top level connects to it there. The specification allows
a static drop of 2% per rail for the whole path from the bumps. The block's own
share is reported with each sign-off run, and the top level must keep its own
drop within the rest.

Clocks and resets
-----------------

``core_clk`` must be 941 ps or slower and ``reg_clk`` 10 ns or slower. The two
are asynchronous. Both resets may be asserted at any time, and their minimum
lengths and effects are given in the interface specification, section Resets.
Scan shift runs both clocks at 10 ns with ``scan_en`` high.

Latency and the display pipe
----------------------------

A pixel takes 17 cycles from the output position counter to the output
register. From there it goes to ``pixel_tdata`` in the next cycle when the
output buffer is empty, or waits in the buffer while the display pipe holds
``pixel_tready`` low. The buffer holds 24 pixels, which covers the pixels in
flight and the ready round trip, so the engine issues ahead of the display at
up to one pixel per clock and then waits for credits.

The four outputs are genlocked, and the display pipe's 24-entry skid buffer
absorbs the spread between their pipelines. It relies on the latency limit of
20 cycles from the position counter to the output register, which each engine
meets with its fixed 17.

Frame-store reader
------------------

The reader must follow the fetch space contract of the interface
specification. It computes which source lines and columns to send from the
same keyframes and progress as the engine, using the formulas of the
specification, section Fetch geometry. The committed figures of every layer
(first column, decimation, columns and lines, first line position, steps, crop
origin) can also be read from the fetch geometry registers once STATUS shows
the commit finished, so a controller may program the reader from them.

SRAM views
----------

The SRAM macros have a typical timing view only. Timing applies a derate of
10% to them at every corner, against 5% on cells and nets. Figures that depend
on the SRAMs' timing are estimates for that reason.
