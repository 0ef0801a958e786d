Interface
=========

This document specifies what is seen at the ports and registers of ``wte``,
fully enough to verify the block from it. Arithmetic and per-frame parameters
are defined in the specification, sections Per-frame parameters and Pixel
arithmetic.

Ports
-----

``L`` is the parameter ``LAYERS``. Budgets are the time that the outside takes
of the period, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - core_clk
     - in
     - 1
     -
     - north
     -
     - core clock, 941 ps
   * - core_rst_n
     - in
     - 1
     - async
     - north
     -
     - core domain reset, active low
   * - reg_clk
     - in
     - 1
     -
     - north
     -
     - register port clock, 10 ns
   * - reg_rst_n
     - in
     - 1
     - async
     - north
     -
     - register port reset, active low
   * - fetch_tvalid
     - in
     - 1
     - core_clk
     - west
     - 425 ps
     - beat valid
   * - fetch_tready
     - out
     - 1
     - core_clk
     - west
     - 425 ps
     - beat accepted
   * - fetch_tdata
     - in
     - 256
     - core_clk
     - west
     - 425 ps
     - three pixel pairs
   * - fetch_tdest
     - in
     - 2
     - core_clk
     - west
     - 425 ps
     - layer of the beat
   * - fetch_tuser
     - in
     - 1
     - core_clk
     - west
     - 425 ps
     - first beat of the layer's frame
   * - fetch_tlast
     - in
     - 1
     - core_clk
     - west
     - 425 ps
     - last beat of the layer's line
   * - fetch_space
     - out
     - L
     - core_clk
     - west
     - 425 ps
     - layer may receive a run
   * - pixel_tvalid
     - out
     - 1
     - core_clk
     - east
     - 375 ps
     - pixel valid
   * - pixel_tready
     - in
     - 1
     - core_clk
     - east
     - 375 ps
     - display pipe takes the pixel
   * - pixel_tdata
     - out
     - 32
     - core_clk
     - east
     - 375 ps
     - R in 29:20, G in 19:10, B in 9:0, 31:30 zero
   * - pixel_tuser
     - out
     - 1
     - core_clk
     - east
     - 375 ps
     - first pixel of a frame
   * - pixel_tlast
     - out
     - 1
     - core_clk
     - east
     - 375 ps
     - last pixel of a line
   * - frame_sync
     - in
     - 1
     - core_clk
     - north
     - 518 ps
     - one-cycle pulse, start of an output frame period
   * - reg_req
     - in
     - 1
     - reg_clk
     - north
     - 5 ns
     - request
   * - reg_write
     - in
     - 1
     - reg_clk
     - north
     - 5 ns
     - 1 for a write
   * - reg_addr
     - in
     - 10
     - reg_clk
     - north
     - 5 ns
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - north
     - 5 ns
     - write data
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - north
     - 5 ns
     - read data, valid while reg_ack is high
   * - reg_ack
     - out
     - 1
     - reg_clk
     - north
     - 5 ns
     - acknowledge
   * - scan_en
     - in
     - 1
     -
     - north
     -
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 8
     - both
     - north
     -
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - both
     - north
     -
     - scan chain outputs, low before scan insertion

Fetch stream
------------

A beat is transferred at a rising edge of core_clk where ``fetch_tvalid`` and
``fetch_tready`` are both high. It carries three columns of one fetch line of
the layer given by ``fetch_tdest``. Column ``i`` (0 to 2) of the beat lies in
bits ``76i+75:76i`` and holds the upper pixel in its low half and the lower
pixel in its high half. Each pixel is 38 bits.

.. list-table::
   :header-rows: 1

   * - pixel bits
     - field
   * - 37:28
     - R
   * - 27:18
     - G
   * - 17:8
     - B
   * - 7:0
     - key

Bits 255:228 are ignored. A fetch line of ``M`` columns takes ``ceil(M / 3)``
beats in column order, and the unused columns of its last beat are ignored.
``fetch_tlast`` is high on the last beat of every line and ``fetch_tuser`` on
the first beat of a layer's frame. The layer counts the beats of each line and
the lines of each frame itself. A beat where ``fetch_tlast`` or
``fetch_tuser`` disagrees with that count sets the layer's fetch error bit in
the status register, and the layer follows its own count. A beat whose
``fetch_tdest`` names no layer (``fetch_tdest >= L``) is accepted and
discarded.

Which lines and columns the reader sends for a frame follows from the
parameter set of that frame: for each layer, ``NY`` lines of ``M`` columns as
given in the specification, section Fetch geometry. The same figures are
readable in the fetch geometry registers once the parameter set is complete.

Fetch space contract
~~~~~~~~~~~~~~~~~~~~

The reader sends beats in runs. A run is one to four consecutive beats to one
layer. The reader obeys these rules:

1. A run to layer ``n`` starts only while ``fetch_space[n]`` is high or in one
   of the four cycles after the last cycle in which it was high.
2. Whenever a layer that still has beats of the current frame to send has its
   bit high, the reader sends to such a layer within 64 cycles. It never waits
   on a layer whose bit is low while another such layer has its bit high.
3. The first beat of a layer's next frame is transferred no earlier than the
   8th core_clk rising edge after the last beat of its frame, and then only
   by rule 1.

Apart from these rules the order of layers and runs is free. Under them every
beat is accepted in the cycle it is presented, so ``fetch_tready`` stays high
except in reset. A reader that breaks rule 1 or 3 may find ``fetch_tready`` low:
the beat then waits in the skid buffer until its layer has room or has its
next parameter set, and no beat is lost, but every layer waits meanwhile, and
may wait for ever if the output needs words of another layer.

``fetch_space[n]`` is low while layer ``n`` waits for its next parameter set,
including every cycle from reset until the first parameter set after it that
gives the layer fetch lines. It falls at the latest at the second core_clk
rising edge after the transfer of a frame's last beat, and stays low until the
layer takes its next parameter set.

Pixel stream
------------

A pixel is transferred at a rising edge of core_clk where ``pixel_tvalid`` and
``pixel_tready`` are both high. Pixels come in raster order, every pixel of a
frame exactly once. ``pixel_tvalid`` stays high until the pixel is taken. The
display pipe may hold ``pixel_tready`` low for any number of cycles, and may
change it in every cycle.

Frame sync and commit
---------------------

``frame_sync`` is a one-cycle pulse. On it, if the shadow set is armed, it is
copied into the working registers, the arm bit is cleared and the progress is
set to 0. The keyframe unit then computes the parameter set of every layer
from the working registers and the progress, and advances the progress by the
transition rate. The parameter set is complete within 1,000 cycles of the
pulse, and the ``fetch_space`` bit of a layer that waits for it rises within
1,003 cycles of the pulse. The next output frame starts when it is complete
and the previous frame has been issued. With every layer idle and every
earlier frame taken by the display pipe, its first pixel is valid within
1,024 cycles of the pulse.

A frame sync that arrives while the previous parameter set has not yet been
taken by the read side and by the write side of every layer, including while
it is still being computed, is an overrun. It increments the overrun count and
has no other effect. A layer with no fetch lines in a frame takes the set at
once.

Register port
-------------

The port is a four-phase handshake on reg_clk. The controller raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` is high. The block performs the access in core_clk and
raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
high. The controller then lowers ``reg_req``, and the block lowers ``reg_ack``.
The next request may be raised once ``reg_ack`` is low. Counted from the
reg_clk rising edge at which the controller changes ``reg_req``, ``reg_ack``
rises four to five cycles later and falls two cycles later.

Registers
~~~~~~~~~

Addresses are word addresses. A read of an unlisted address returns 0, and a
write to it has no effect. Fields not listed read as 0. Writes to read-only
registers have no effect, except where listed. The shadow registers are copied
into the working registers at a frame sync after the arm bit is set. Layer
``n`` has its registers at ``0x040 * (n + 1)`` plus the offset below.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - CONTROL
     - rw
     - bit 0 ARM: writing 1 arms the shadow set, writing 0 disarms it; reads the arm bit
   * - 0x001
     - STATUS
     - ro
     - bit 0 armed, bit 1 commit busy, bit 2 output frame in progress (from the frame's start until its last pixel is issued), bits 7:4 fetch error of layers 3 to 0 (writing 1 clears a bit), bits 26:16 progress
   * - 0x002
     - OVERRUN
     - ro
     - bits 15:0 overrun count, saturating; any write clears it
   * - 0x003
     - FRAME_COUNT
     - ro
     - bits 15:0 output frames started, wrapping
   * - 0x004
     - INFO
     - ro
     - bits 3:0 LAYERS
   * - 0x010
     - RASTER
     - shadow
     - bits 12:0 width RW, bits 28:16 height RH
   * - 0x011
     - BACKGROUND
     - shadow
     - bits 29:0 background color (R 29:20, G 19:10, B 9:0)
   * - 0x012
     - TRANSITION
     - shadow
     - bits 10:0 progress step per frame (0 to 1024, a value above 1024 acts as 1024)
   * - 0x013
     - LAYER_ENABLE
     - shadow
     - bit n enables layer n
   * - 0x020 to 0x023
     - working copies of 0x010 to 0x013
     - ro
     -

.. list-table:: Layer registers (offset from the layer's base)
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - START_POSITION
     - shadow
     - bits 13:0 x, bits 29:16 y (signed)
   * - 0x01
     - START_SIZE
     - shadow
     - bits 12:0 w, bits 28:16 h
   * - 0x02
     - START_CROP_POSITION
     - shadow
     - bits 12:0 cx, bits 28:16 cy
   * - 0x03
     - START_CROP_SIZE
     - shadow
     - bits 12:0 cw, bits 28:16 ch
   * - 0x04
     - START_ALPHA
     - shadow
     - bits 10:0 fade, bits 29:16 wipe edge (signed)
   * - 0x05 to 0x09
     - END_POSITION to END_ALPHA
     - shadow
     - as 0x00 to 0x04, for the end keyframe
   * - 0x0A
     - WIPE
     - shadow
     - bits 10:0 gain (a value above 1024 acts as 1024), bit 16 direction, bit 17 enable
   * - 0x10 to 0x1A
     - working copies of 0x00 to 0x0A
     - ro
     -
   * - 0x20
     - FETCH_COLUMN
     - ro
     - bits 19:0 first decimated column k0, bits 26:24 decimation d
   * - 0x21
     - FETCH_SIZE
     - ro
     - bits 14:0 columns per line M, bits 28:16 lines NY
   * - 0x22
     - FETCH_LINE
     - ro
     - bits 31:0 acc_v0
   * - 0x23
     - STEP_H
     - ro
     - bits 14:0 step_h
   * - 0x24
     - STEP_V
     - ro
     - bits 19:0 step_v
   * - 0x25
     - FETCH_ORIGIN
     - ro
     - bits 12:0 crop x, bits 28:16 crop y, as interpolated for the frame

The fetch geometry registers (0x20 to 0x25) show the most recent parameter set
once it is complete. Registers 0x20 to 0x24 read 0 for a layer that is idle in
that frame, and FETCH_ORIGIN shows the interpolated crop position in every
frame. While STATUS bit 1 is set, each of them returns either its old or its
new value.

Ordering rules
~~~~~~~~~~~~~~

* Any write to a shadow register while the set is armed clears the arm bit in
  the same access. The set is then copied only after it is armed again.
* A shadow write in the same core_clk cycle as the copy at a frame sync takes
  effect after the copy, so the copy holds the old value and the arm bit is
  clear afterwards.
* A write of 1 to ARM in the same cycle as a frame sync takes effect after the
  copy decision, so the set is copied at the next frame sync.
* Reads of the working registers return the values of the last copy.
* The copy takes place at the core_clk edge after the one that samples
  ``frame_sync``.
* A fetch error in the cycle of a clearing write to STATUS leaves the bit set.
  An overrun in the cycle of a clearing write to OVERRUN leaves a count of 1.

Resets
------

Each reset is asserted asynchronously at its pin and released synchronously in
its own domain. While a domain is in reset, every port that it serves is held
idle: ``fetch_tready``, ``fetch_space`` and ``pixel_tvalid`` are low during a
core reset, and ``reg_ack`` is low during either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - port outputs low
     - outputs released
   * - core_rst_n
     - 8 core_clk cycles and 3 reg_clk cycles
     - from the first core_clk rising edge after the fall, and reg_ack from the
       first reg_clk rising edge
     - fetch_tready from the 4th to the 8th core_clk rising edge after the rise
   * - reg_rst_n
     - 4 reg_clk cycles
     - from the first reg_clk rising edge after the fall
     - the next request is taken from the 3rd reg_clk rising edge after the
       rise, so a request already high then is acknowledged at the 7th or 8th

The logic behind the ports in the core domain is reset from the second rising
edge after the fall, so no transfer completes at an edge where that logic is in reset. A beat
or pixel that completes at the first edge is lost in the reset.

A core reset clears the layers, the FIFOs, the output buffer, every register of
the register file and the progress, and ends any output frame. Registers behind
a closed clock gate are cleared too, because every gate is open during reset.
After the reset no pixel is sent until a parameter set is complete, and
``fetch_space`` stays low until then. A ``frame_sync`` pulse sampled before the
4th core_clk rising edge after ``core_rst_n`` rises is ignored, and one sampled
from the 8th on is taken. A core reset during a register access lowers ``reg_ack`` if it
was high. If ``reg_req`` is still high when the reset ends, the access is
performed again on the reset registers and acknowledged. A request lowered at
least one reg_clk period before ``core_rst_n`` rises is not performed again,
and one lowered later may be. During a core reset the controller may lower an
unacknowledged request and raise the next one in the following reg_clk cycle.

A register port reset clears the request capture, the acknowledge and the read
data register. The core domain sees the request fall, lowers its acknowledge,
and keeps every register. An access that the core domain had performed before
it saw the request fall stays performed. If ``reg_req`` is still high when the
reset ends, the access is performed again. Every register write of the map has
the same effect when it is performed twice.

An access in the first reg_clk cycle after either reset ends is performed
normally, once the core domain is out of reset.
