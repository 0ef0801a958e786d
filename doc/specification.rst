Window transition engine
========================

The window transition engine (``wte``) composes up to four window layers over
a background color for one output of a 4K presentation switcher. It receives
source lines for every layer on one 256-bit AXI4-Stream from the frame-store
reader, scales each layer by bilinear interpolation, and blends the layers in
order into a 32-bit AXI4-Stream for the display pipe at one pixel per clock.
Layers can fly in, crossfade and wipe between sources. The parameters of a
transition are written as two keyframes, and the engine interpolates between
them once per frame.

The number of layers is the top parameter ``LAYERS`` (4, or 3 after trial
synthesis). Each layer owns one pixel FIFO macro (``fakeram_256x128``) and one
key FIFO macro (``fakeram7_256x32``). The block is implemented flat in ASAP7 at
a core clock of 1.0625 GHz (941 ps).

The ports, registers and the contracts at the ports are given in the
interface specification. This document gives the function bit-exactly, the
pipeline, the clocking and the physical plan.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - color component (R, G, B)
     - unsigned 10 bits
   * - key
     - unsigned 8 bits
   * - alpha, fade, wipe factor
     - unsigned, 0 to 1024 (11 bits), 1024 is opaque
   * - interpolation phase
     - unsigned 6 bits, weight of the second sample in 64ths
   * - step
     - unsigned fixed point with 12 fraction bits (source pixels per output pixel)
   * - window position, wipe edge
     - signed 14 bits (two's complement), output pixels
   * - window size, crop position and size, raster size
     - unsigned 13 bits, pixels

Every division by a power of two rounds half up, that is
``floor(x / 2^k + 1/2)``, computed as ``(x + 2^(k-1)) >> k`` with an
arithmetic shift. Every result below is defined exactly, and the reference
model (``model/``) computes the same bits.

Per-frame parameters
--------------------

At each frame sync the keyframe unit computes a parameter set for every layer
from its working keyframes and the transition progress ``t`` (0 to 1024).

Keyframe interpolation
~~~~~~~~~~~~~~~~~~~~~~

Each interpolated field ``p`` (window x and y, width and height, crop x, y,
width and height, fade and wipe edge) has a start value ``p0`` and an end
value ``p1``::

    p = p0 + (((p1 - p0) * t + 512) >> 10)

The fade is limited to 1024 after interpolation. The progress starts at 0 when
an armed shadow set is copied, and after each frame sync's interpolation it
advances by the transition rate, saturating at 1024.

Window and clip
~~~~~~~~~~~~~~~

With raster width ``RW`` and height ``RH``, window position ``(x, y)`` and
size ``(w, h)``, the visible part of the window is::

    xs = max(x, 0)          xe = min(x + w, RW)
    ys = max(y, 0)          ye = min(y + h, RH)

A layer covers output pixel ``(c, r)`` when it is enabled, ``w``, ``h``,
``cw`` and ``ch`` are not zero, ``xs <= c < xe`` and ``ys <= r < ye``. A layer
that covers no pixel of the frame is idle for that frame, receives no fetch
lines and stops its clocks.

Steps and decimation
~~~~~~~~~~~~~~~~~~~~

The horizontal step is limited to 4 source columns per output pixel by
horizontal decimation at the fetch. The decimation is ``D = 2^d``, with ``d``
the least value from 0 to 7 for which ``cw <= 4 * w * D`` (7 where none
is). The reader then sends every ``D``-th source column, and the engine sees a
crop ``D`` times narrower. The steps are::

    step_h = min(((cw * 8192) / (D * w) + 1) >> 1, 16384)
    step_v = min(((ch * 8192) / h + 1) >> 1, 2^20 - 1)

where ``/`` is integer division, so each step is ``crop / size`` rounded half
up. The vertical step needs no limit of 4, because the reader selects the two
source lines of every output line. The horizontal limit of 16384 is reached
only when ``cw > 512 * w``.

Fetch geometry
~~~~~~~~~~~~~~

The first visible window column and line are ``i0 = xs - x`` and
``j0 = ys - y``. With ``NX = xe - xs`` and ``NY = ye - ys``::

    acc_h0 = i0 * step_h                     first visible column, source position
    k0     = acc_h0 >> 12                    first decimated column sent
    f_h0   = acc_h0 & 4095                   its fraction
    acc_l  = f_h0 + (NX - 1) * step_h        last visible column, relative to k0
    M      = (acc_l >> 12) + 1 + (((acc_l >> 6) & 63) != 0)
    acc_v0 = j0 * step_v

For visible output line ``r`` (``ys <= r < ye``) the reader sends one fetch
line of ``M`` columns. Column ``m`` of it (``0 <= m < M``) is source column
``cx + (k0 + m) * D``. Each column carries the pixel pair of source lines
``cy + (acc_v >> 12)`` and the line below it, where
``acc_v = acc_v0 + (r - ys) * step_v``. A right neighbour or a lower line whose
weight is zero is still part of the beat format, and its value does not matter.
The last column is sent only when its weight is not zero, so a layer at 1:1
needs exactly ``NX`` columns a line.

Source columns or lines outside the stored source picture are the reader's
concern (it repeats the edge pixel). The engine uses only the values it
receives.

Pixel arithmetic
----------------

Vertical interpolation
~~~~~~~~~~~~~~~~~~~~~~

On the write side every component (R, G, B and key) of every column of a fetch
line is interpolated between the upper pixel ``u`` and the lower pixel ``l``
with the line's phase ``pv = (acc_v >> 6) & 63``::

    v = (u * (64 - pv) + l * pv + 32) >> 6

Horizontal interpolation
~~~~~~~~~~~~~~~~~~~~~~~~

For visible output column ``c`` the read side forms
``acc = f_h0 + (c - xs) * step_h`` by accumulation, takes column
``s = acc >> 12`` of the stored line and phase ``ph = (acc >> 6) & 63``, and
interpolates every component between columns ``s`` and ``s + 1``::

    q = (a * (64 - ph) + b * ph + 32) >> 6

Where ``ph`` is zero, ``q`` is the value of column ``s`` and column ``s + 1``
is not needed.

Alpha
~~~~~

The interpolated key ``k`` maps to the key alpha, and the alpha of a covered
pixel is the product of key alpha, fade ``f`` and wipe factor ``g``::

    ka = (k * 1028 + 128) >> 8                     0 to 1024
    a1 = (ka * f + 512) >> 10
    a  = (a1 * g + 512) >> 10

The soft-edge wipe is evaluated at the output column ``c``. With the wipe
disabled ``g = 1024``. With it enabled, the wipe gain ``gain`` (0 to 1024,
alpha per pixel, a value above 1024 acts as 1024) and the direction bit ``dir``::

    dx = dir ? (edge - c) : (c - edge)
    g  = min(max(dx * gain, 0), 1024)

So with ``dir = 0`` the layer is hidden left of the edge and revealed to its
right over a ramp of ``1024 / gain`` pixels. A layer that does not cover a
pixel has alpha 0 there.

Blend chain
~~~~~~~~~~~

Layer 0 is the bottom layer. Starting with the background color, each layer
``n`` blends its pixel ``fg`` over the result ``bg`` of the layers below it,
per component::

    out = (a * fg + (1024 - a) * bg + 512) >> 10

which equals ``bg + round(a * (fg - bg) / 1024)``. The output pixel is the
result of the top layer.

Output frame
------------

An output frame is ``RW`` by ``RH`` pixels in raster order. A frame with
``RW`` or ``RH`` zero sends no pixel, and still counts as a frame started. ``pixel_tuser``
marks pixel (0, 0) and ``pixel_tlast`` the last pixel of each line. An output
frame starts when the parameter set of a frame sync is complete, the previous
output frame has been issued, and at least 16 cycles have passed since the
first pixel of that frame, so that the later pipeline stages still hold its
parameters. Until the first frame sync after reset
no pixel is sent.

Throughput
~~~~~~~~~~

The pixel pipeline issues one pixel per clock when every covering layer holds
the source words that the pixel needs and the output buffer has room. With
``L`` layers at 1:1 the fetch stream limits the rate to ``3 / L`` pixels per
clock, that is 750 pixels per 1,000 cycles at four layers and 1,000 with one
layer. Above a horizontal step of about 2.3 every output pixel needs a new word
of its layer, and reads and writes share the single SRAM port, so one layer at
4:1 reaches about half a pixel per clock. Counted from the first pixel of a
frame's second line to the first pixel of its last line, on a raster at least
384 pixels wide, one layer reaches at least 850, 650 and 490 pixels per 1,000
cycles at steps of 2.3, 3 and 4 while the reader starts a run of one to four
beats whenever the layer's ``fetch_space`` bit is high and none while it is
low, and the display never holds ``pixel_tready`` low. A reader that acts on
the bit later, as the interface specification allows (section Fetch space
contract), gets less. At most one read starts for each layer in any two
consecutive cycles, so that its writes always get a port slot. The testbench
prints the rates at 3:1 and 4:1.

Latency
~~~~~~~

A pixel takes a fixed 17 cycles from the output position counter to the output
register (15 at ``LAYERS = 3``), against a limit of 20. The limit is measured
at the output register, which is the last register of the pipeline. A pixel
then waits in the output buffer only while the display pipe holds
``pixel_tready`` low, and reaches ``pixel_tdata`` one cycle after the output
register when the buffer is empty.

.. list-table::
   :header-rows: 1

   * - step after the position counter
     - registers
   * - window test, clip, phase accumulators
     - 1
   * - SRAM access (the macro registers the address)
     - 1
   * - SRAM read data, registered with no logic in front
     - 1
   * - straddle mux
     - 1
   * - horizontal interpolation
     - 2
   * - alpha
     - 2
   * - blend, two registers per layer
     - 2 x LAYERS
   * - output register
     - 1

Layer ``n`` enters its blend stage ``2n`` cycles after layer 0, so its read
path is issued ``2n`` cycles later by delaying its small control word rather
than its 41-bit result.

Layer FIFO
----------

A pixel word holds four 30-bit pixels in bits 119:0 (pixel ``i`` in bits
``30i+29:30i``, R in the top ten bits). Bit 120 marks the last word of a line
and bit 121 the first word of a frame, and bits 127:122 are zero. A key word
holds four keys (key ``i`` in bits ``8i+7:8i``). Every line starts a new word,
so a line of ``M`` columns takes ``ceil(M / 4)`` words. Both macros of a layer
are addressed together, so each FIFO holds 256 words, or 1,024 pixels.

The macros have one port. Reads have priority, because the pipeline has a
fixed latency. Writes wait in a staging buffer of six words, the oldest of
which is held in a register that drives the write data of both macros. The read side
keeps a window of up to two words ahead of the current pixel and prefetches
into it whenever the next word is written, so line ends cost no cycle. At most
one read starts for each layer in any two consecutive cycles, and the reads of
a layer stop while its staged words plus its reads not yet at the port number
four. A layer then receives at most one word a cycle (lines of up to nine
columns bring one word a beat), and every cycle without a read is a write
slot, so the staging buffer holds at most five words. A pixel that needs a
word which is not yet read waits in the issue unit, which holds every layer's
current position.

Fetch space
~~~~~~~~~~~

Each layer counts the FIFO words that it holds or that its accepted beats
will need. The count is the sum of:

* the words stored in the FIFO and not yet read into the read window,
* the words in the staging buffer,
* one word for every beat of the layer in the skid buffer (head and spare
  entry), in capture and in the two stages of vertical interpolation,
* one word for a partly packed word.

A beat counts only against the layer that its ``fetch_tdest`` names, wherever
it waits. ``fetch_space[n]`` is a register. It is high in a cycle exactly when,
at the clock edge that starts the cycle, the write side of layer ``n`` was
receiving a frame (from taking the frame's parameter set until it takes in the
frame's last beat) and the count was at most 246 words. The reader sees the
registered bit up to four cycles late and may then start a run of four, and
the bit itself lags the count by two beats, so ten words of the 256 are kept
in hand. An accepted beat therefore always finds room in its layer, and a full
layer never blocks another.

Frames and keyframes
--------------------

The controller writes a transition into the shadow registers and then sets the
arm bit. At the next frame sync the keyframe unit copies an armed shadow set
into the working registers, clears the arm bit and restarts the progress at 0.
Any write to a shadow register while the set is armed clears the arm bit in the
same access, so a set that is being changed is not copied until it is armed
again. A shadow write in the cycle of the copy takes effect after it.

On each frame sync the keyframe unit computes the next parameter set of every
layer into a pending bank, with one shared multiplier and a serial divider. It
finishes within 1,000 cycles of the frame sync. The write side of a layer takes
the pending set when every line of its current frame has been received and
packed (a layer with no fetch lines takes it at once), and expects ``fetch_tuser`` on the first beat that follows. The read side and the
issue unit take it at the start of the output frame. A side that reaches its
frame boundary before the pending set is complete waits there. A waiting write
side holds its ``fetch_space`` bit low, and so holds only its own layer.

A frame sync that arrives while the pending set of the previous frame sync has
not yet been taken by all of its users is an overrun, including while
that set is still being computed. It is counted in the overrun register and is
otherwise ignored: no copy, no computation and no
progress step. In normal operation the output is issued faster than the
display consumes it, so frame syncs arrive after the output frame is issued.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - contents
   * - core_clk
     - 941 ps
     - 10 ns
     - every register except the register port front end
   * - reg_clk
     - 10 ns
     - 10 ns
     - request capture, handshake synchronizer, read data register

The clocks are asynchronous. The register port handshake is the only data
crossing: the request is synchronized into core_clk and the acknowledge back
into reg_clk by two-flop synchronizers, and address, write data and read data
cross as held data qualified by them. The core domain's reset also reaches the
register port through a reset synchronizer in reg_clk, which is set at once
with the core reset and released two reg_clk edges after it, so that
``reg_ack`` falls at the first reg_clk edge of a core reset. Every crossing path is bounded by
``set_max_delay`` of one core_clk period. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both modes. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV on cells and nets and 10% on the SRAMs, which
have a typical view only.

Each domain has its own active-low reset, asserted asynchronously at the pin
and released through a reset synchronizer in its own domain. Behind the
synchronizer, registers are reset synchronously from replicated reset
registers, because no ASAP7 scan flop has an asynchronous reset. Each unit
and each layer has its own replica, instantiated as a library flop so that
synthesis cannot merge the copies. Valid bits
and control state are reset, datapath registers are not. Every clock gate is
open while its domain is in reset. The handshake outputs ``fetch_tready``,
``fetch_space``, ``pixel_tvalid`` and ``reg_ack`` take their reset one stage
ahead of the logic behind them and are released after it. The one gate that is
not opened by reset is the register port's capture gate, because the held
address and data must stay stable while the core domain can still see the
request, and the registers behind it have no reset. The reset lengths and
the effect of each reset alone are given in the interface specification.

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
     - use
   * - func
     - constraints/wte_func.sdc
     - scan_en = 0
     - normal operation
   * - shift
     - constraints/wte_shift.sdc
     - scan_en = 1
     - scan shift at 100 MHz on both clocks

Clock gates are explicit ICG wrappers, one for each register group with a
common enable (pipeline stage valid, capture enable, register write). Their
test enable is ``scan_en``. An idle layer stops the clocks of its write path,
FIFO, read path and alpha. Its blend stage keeps running, because it passes
the color of the layers below. Gates are never nested: the layer's activity
enters the enable of each of its gates, so that every gate is one level below
the root of the tree.

Floorplan
---------

The outline is a rectangle three wide by two high, sized at RTL freeze for a
utilization of 54%. The frozen netlist of run route-1 has 13,991 um2 of
standard cells (LEF area) and 7,022 um2 of macros, so the core is
38,917 um2, or 241.43 by 161.19 um. The die adds a margin of 2.16 um on each
side, on the grid where rows meet the M2 tracks, and is 245.75 by 165.51 um
(40,675 um2). The flow takes this outline as 4,471 sites by 597 rows, not
computed again from a later netlist: release 1.1's netlist (the RTL
assertion gate changed the mapping) fills it to 54.26%, and the floorplan
stops if a netlist fills it more than a point away from 54%.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - per layer
     - orientation
   * - ``fakeram_256x128`` (pixel FIFO)
     - 16.72 x 84.00
     - 1
     - MY, pins facing east
   * - ``fakeram7_256x32`` (key FIFO)
     - 8.36 x 42.00
     - 1
     - R0, pins facing west

The macros stand in one row against the south core edge, in layer order from
west to east, so that the blend chain runs toward the pixel output on the east
edge. In each layer's strip the pixel SRAM and the key SRAM face each other
across a channel that holds the FIFO's write and read registers. The first
pixel SRAM stands against the west core edge and the last key SRAM against the
east core edge, because rows under 14 um beside a macro get no taps. A key
SRAM and the next layer's pixel SRAM stand back to back 4 um apart, with a
hard placement blockage over the gap. With 2 um halos the row is
4 x (16.72 + 8.36) + 3 x 4 + 8 x 2 = 128.3 um of macros, halos and gaps, and
the remaining 113.1 um give four channels of 28.2 um between halos.

The fetch stream pins (266) are on the west edge in the 75 um above the
macros, and the pixel stream pins (36) on the east edge above the macros.
Clocks, resets, ``frame_sync``, the register port and the scan pins are on the
north edge, with ``core_clk`` at its middle. The skid buffer sits in the
north-west corner and the output buffer in the north-east corner.

Signal routing uses M1 to M7. The top level owns every third M7 track over the
whole block, so each of those tracks carries a routing obstruction in the
layout and is left free in the abstract view. M8 and M9 carry power only.

Timing on the reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top level fills the reserved M7 tracks with the other outputs' pixel
buses, which switch. Every M7 wire of the block has a reserved track as its
direct neighbour, and the block's own extraction sees that track empty. Setup
and hold are therefore also signed off, before and after the leakage-recovery
ECO, on a copy of the routed layout with a wire on every reserved track, with
the coupling to those wires counted as switching aggressors.

Timing closure margins
~~~~~~~~~~~~~~~~~~~~~~

Before routing, setup is repaired to 20 ps of slack at SS and hold to 15 ps
at FF, with placement estimates after the clock tree and global route
estimates after global routing. On the routed database the ECO times every
path with the reserved tracks filled, and repairs setup to 10 ps and hold to
5 ps. The margins come from the routed design of run route-2, whose endpoints
within 60 ps of failing were timed in three views of the same netlist: the
global route estimate, the sign-off extraction, and the copy with a wire on
every reserved track. ``d1`` is the slack lost from the first view to the
second, ``d2`` from the second to the third.

.. list-table::
   :header-rows: 1

   * - difference (ps)
     - endpoints
     - mean
     - p90
     - p99
     - max
   * - setup ``d1``
     - 717
     - -26.9
     - -17.4
     - 5.5
     - 62.3
   * - setup ``d2``
     - 717
     - 5.2
     - 8.6
     - 36.7
     - 65.1
   * - hold ``d1``
     - 32,171
     - 2.8
     - 7.7
     - 17.7
     - 33.1
   * - hold ``d2``
     - 32,171
     - 0.9
     - 2.7
     - 5.0
     - 9.8

The global route estimate reads setup worse than the extraction on most
endpoints, so the 20 ps before routing covers ``d1`` up to its 99th
percentile with room for the clock tree's change in routing. The 15 ps of
hold covers ``d1`` to about its 98th percentile. The filled tracks (``d2``)
are not covered by a margin, since their coupling falls on few nets and a
margin of 65 ps on every path could not be repaired. The ECO sees them
directly instead, and its own margins cover the difference between its
extraction and sign-off's (2.9 ps at most) and the estimated wires of the
nets that it changes. Without the filled tracks in the ECO, setup on route-2
failed by 15.8 ps at SS and hold by 3.8 ps at FF on the reserved-track copy.

Left to the ECO, the filled tracks made it change cells on every run, and
each change cost a second route of the whole die. Global routing therefore
repairs setup with their coupling already counted. On close-2b's final
database the wires on the reserved tracks added 0.504 pF of coupling to
2,451 nets, and the signal wires on M6 and M7, which take nearly all of it,
total 35,646 um (34,791 on M6), so the tracks add 0.014 fF per um. The setup
repair at global route raises the capacitance of M6 and M7 by twice that,
0.028 fF per um, as the late copy counts the coupling. Hold is repaired
without it, since the early copy drops the coupling. Slew is repaired there
with the same capacitance and a margin of 20% below the Liberty limit
(256 ps), within the ECO's split margin of 260 ps: on tree-1's routed
database, whose global route repaired slew with the plain capacitance and
no margin, the ECO found 2,314 pins over its margin (then 290 ps). A route
of the whole die moves a net's slew too: on tree-2, read at SS with the
tracks filled, up to 46.8 ps over the route before it, which took one net
from 288.7 ps to 319.5 ps and to 323.6 ps at FF in sign-off.

The ECO mends by flavour swaps first and changes a cell only for what they
leave, since any cell change routes the whole die again. A hold miss in the
shift mode is mended by slower flavours on its paths, and setup misses at
SS and pins over 260 ps of slew by faster ones (for slew a register too,
where every load pin of its net keeps its hold with the scan hops timed),
each to the swap ECO's target of 2 ps and each kept only where no pin that
it moves falls below that target. Cells are then changed only for a miss
read on the routed wires: hold under 0 ps in either mode and corner, a pin
over 305 ps of slew, a clock pin over its slew bound, or setup at SS more
than 10 ps under 0; a shallower setup miss is left to the swap ECO, which
closed close-1b's -17.0 ps with two faster flavours. Where cells change,
every net over 260 ps is split too, since the route of the whole die that
follows moves slews; where none changed, the route is skipped and the
routed database goes on to the swap ECO with its wires as they are, held
to 305 ps. The swap ECO stops the build on a pin over 315 ps or a slack
miss with the tracks filled.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, and a macro grid at 2.0 over each SRAM's M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.032
     - 28 groups of three tracks
     - landing straps for the M6 to M8 stacks, on kept tracks only
   * - M8
     - horizontal
     - 0.288
     - 10.8
     - mesh
   * - M9
     - vertical
     - 0.8
     - 10.8
     - mesh and block supply pins

The static drop must stay within 2% of the supply on each rail at the
workload's power, with 2.0 mW added for each pixel SRAM and 0.8 mW for each
key SRAM. In the switcher the top level's own drop adds to the block's, so the
2% is shared between the two levels.

Clock tree
----------

``core_clk`` enters at the middle of the north edge. Its tree is built by the
flow's own script (``flow/clock_tree.tcl``) in fixed levels, so that every
register and SRAM clock pin sits behind the same seven cells:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placement
     - sizes (slew target at SS)
   * - root
     - one buffer beside the port
     - at the port
     - ``BUFx16f``, SLVT
   * - trunk
     - an H-tree: a tap at the core's centre drives the taps of its east and
       west halves, and each of those the taps of its four quarters
     - at the centre of each region
     - ``BUFx12`` to ``BUFx24``, SLVT (35 ps)
   * - branches
     - each quarter's tap drives one branch buffer for each cluster of at
       most 10 gates within 60 um
     - at the cluster's centre
     - ``BUFx12`` to ``BUFx24``, SLVT (35 ps)
   * - gates
     - the RTL's clock gates, a gate with more than 8 leaves or leaves
       spread over more than 50 um being cloned; a ``BUFx4``-based stage
       buffer stands in a gate's place for the registers that no gate drives
     - at the centre of their leaves
     - ``ICGx1`` to ``ICGx5`` (45 ps)
   * - leaves
     - one buffer for each cluster of at most 32 clock pins within 40 um
     - at the cluster's centre
     - ``BUFx2`` to ``BUFx24`` (35 ps)

Spans are width plus height. A cluster is halved across its longer side
until it meets its count and span, and a cell whose place falls on an SRAM
is moved to the macro's edge. Each cell takes the smallest size of its list
whose loads meet the slew target, judged again after every larger size
below it. A cloned gate keeps the gate's enable and test enable, so the RTL
does not change. Gates and leaves are LVT, the primary flavour; the root,
trunk and branches are SLVT.

Each choice answers a cause found in release 1.0's tree, which the stock
tree builder made (``make clock-report`` on its clock tree database):

- Every cell was a ``BUFx12``, and below each gate stood a tree of its own
  built as levels of pairs, so a register passed 8 to 12 cells (mean
  arrival 445.8 ps at SS with placement parasitics) and 1,434 of the 2,486
  ``core_clk`` buffers drove eight pins or fewer. One sized leaf level
  below each gate replaces those trees.
- The gates are closed most of the time. On the workload the clock group
  drew 6.67 mW, against 21.5 mW with every gate open, so a buffer below a
  gate costs a third of one above it. The trunk above the gates is kept to
  a few strong taps, and the many cells below the gates are sized to their
  loads.
- A gate that drove its registers directly would reach them one cell early.
  The tree builder balanced that with pads ahead of the gate, which run every
  cycle (three of them ahead of a lane gate on close-2b's worst setup path).
  One sized leaf level stays below every gate and the stage buffers stand in
  for gates on the free registers, so no pad is needed.
- The H-tree's taps sit at region centres, so the wires from a tap to its
  children are equal and the gates' clocks arrive in step whatever the
  region's load. The branch level keeps crowded regions (the register file's
  many small gates) at the same depth as sparse ones.
- With every cell in LVT, release 1.1's first tree (run record tree-1)
  missed the mean insertion aim on its routed database by 4.7 ps, and
  tighter slew targets gained 1.1 ps: the trunk's wires and its five cells
  set the delay. The root, trunk and branches are 79 cells, five of the
  seven on every clock path, so their SLVT flavour takes some 36 ps off the
  mean at the clock tree stage (tree alone on the same placement: 320.1
  against 356.5 ps at SS) for the leakage of 79 cells, about 0.14 uW each at
  TT against 0.01 uW in LVT.
- With leaves sized to 40 ps and ``BUFx12`` at most, five of tree-1's 1,285
  leaves read 56.2 to 63.7 ps at SS on its routed database with the reserved
  tracks filled, over the closure ECO's bound of 55 ps, and the ECO's
  mending of them changed cells. The leaves are sized to 35 ps, up to
  ``BUFx24``.
- Hold repair after the tree added 11,064 cells, 9,560 of them on scan
  inputs, where a chain stitched by location hopped between flops of
  different gates. The chains now follow the gates (Scan and threshold
  voltage), so most scan hops join two flops of one gate.

The SRAM clock pins are clustered with the registers of their gate, so they
sit behind the same cells as the registers that write and read them.
``reg_clk`` has a tree of the same kind, without the trunk, at the north
edge for the register port.

The tree is judged by ``make clock-report`` at the clock tree stage and on
the final database against release 1.0's figures from the same script: the
mean insertion of ``core_clk`` at SS at least a fifth below release 1.0's
(445.8 ps at the clock tree stage and 411.3 ps on the final database, so
356.6 and 329.0 ps), the hold cells of all stages at most half of release
1.0's (11,903 on its final database, so 5,951), and the clock group's power
at TT on the workload at most 5.0 mW on the hand-off database, as sign-off
reads it (release 1.0: 6.45 mW).

The scan enable is distributed by a tree of the same kind
(``flow/scan_enable.tcl``), built once the gates' copies stand: one buffer
for each cluster of at most 24 test enable pins within 40 um, then one for
each cluster of at most 24 of those, the span tripling at each level, up to
the port's buffer. Each buffer takes the smallest RVT size from ``BUFx2`` to
``BUFx12`` that meets 120 ps at SS, since the scan enable is static in both
sign-off modes. It replaces the chain that the placement stage's slew
repair leaves: on release 1.1's placement, 220 buffers in 18 levels, 204 of
them ``BUFx24`` driving 73 to 123 test enable pins each, which read up to
432 ps of slew on tree-1's routed database with the reserved tracks filled,
against the Liberty limit of 320 ps. Each constant input also gets its own
tie cell beside it at this stage: synthesis leaves one tie cell for each
constant, and the low one drove 27 pins and two output ports (461.7 ps on
the same parasitics).

In the shift mode both clocks come from the tester's one source, and the
register port's held values (``reg_clk``) feed ``core_clk`` registers. The
``reg_clk`` tree alone would reach its registers well before ``core_clk``
reaches its own, so ``BUFx4`` delay stages at the root of ``reg_clk`` bring
the mean arrivals of the two clocks' registers within one stage of each
other. The lockup latches at the ends of the ``reg_clk`` chain segment then
also see balanced clocks.

Scan and threshold voltage
--------------------------

Full scan uses eight chains balanced to within one flop, stitched after
global placement. Each chain takes a strip of the core, and within a strip
the flops are chained gate by gate: the groups follow a serpentine by their
centres, and the flops of each group follow one in turn. A scan hop then
mostly joins two flops of one clock gate, whose clocks arrive together. Flops are swapped to ``SDFH``, which has only an
inverted output, so every chain inverts at each stage. A ``DLLx1`` lockup
latch stands at each end of the reg_clk segment, which lies inside its chain
so that every ``scan_in`` and ``scan_out`` meets a core_clk flop.
The two stages of a synchronizer stay adjacent in a chain, so that no chain
ends on a first stage, and the flops of the reset synchronizers, which have an
asynchronous reset, are not scanned. The scan ports stand in the RTL with
``scan_out`` tied low.

Closure uses LVT as the primary flavour (flops and clock buffers), with SLVT
at most 32% of cells at every stage. After closure, the leakage-recovery ECO
swaps cells to RVT by slack on the closed, routed database until RVT reaches
at least 30% of cells, with every timing target still met and the clock tree
untouched. Leakage is reported at TT before and after the ECO.
