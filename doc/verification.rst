Verification plan
=================

The block is verified against the specification and the interface
specification by a self-checking testbench, by assertions in the RTL, by the
project's own scripts and by the sign-off command. The reference model
(``model/wte_model_pkg.sv``) computes every result of the specification
bit-exactly, and the testbench compares every output pixel with it, once and
in order.

Testbench runs
--------------

The testbench (``tb/``) drives the fetch stream with a reader that obeys the
fetch space contract, takes pixels with a display model and accesses the
registers over the four-phase handshake on reg_clk. Every run checks at the
ports that every pixel is bit-exact with its TUSER and TLAST, that a pixel
does not change before it is taken, that ``fetch_tready`` stays high outside
reset, that ``fetch_space`` is low where no fetch line is due, that the
handshake outputs are low in reset and released at the stated edges, and that
the engine makes progress (a watchdog of 20,000 cycles).

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - workload
     - four full-screen layers at 1:1 with the fetch always valid, then one
       layer, runs of one and four beats; prints the throughput figures and
       gives the activity for power
   * - model
     - the model against values worked by hand from the formulas and the
       fetch space threshold
   * - scaling
     - 2:1 up and down, 3:1 and 4:1 with their rates, a full FIFO at step 4
       refilled by four-beat runs, decimation, the step limit
   * - windows
     - windows side by side, clipped on every side, off the raster, starting
       low, a raster wider than 4,095, random scenes and random ready
   * - transition
     - crossfade and wipes over several frames, a fly-in with decimation,
       the display at the 4K60 average rate
   * - frames
     - next-frame beats sent early, two full-screen layers with the lower one
       fed first, overruns, empty rasters, the commit bound
   * - breach
     - the fetch space threshold, then a reader that breaks the contract: no
       beat is lost
   * - registers
     - every register field, the arm rules, the working copies and fetch
       geometry, the fetch error bits
   * - commit_race
     - a shadow write at every cycle offset around the frame sync, in both
       orders of crop and size
   * - reset_core, reset_reg, reset_both
     - each reset alone and both together at their minimum length, in
       mid-traffic, at every cycle of a register transfer, from a random
       start state, and an access in the first cycle after each reset

The breach run first holds the display, so that the issue unit stops after
its 25 output credits, before the windows of the upper layers (columns 28 to
31, one word a line). Each of these layers then keeps exactly the two words of
its read window, so after ``k`` lines its count is ``k - 2``. Every upper
layer is sent 248 lines, and the run checks ``fetch_space`` of every layer for
eight cycles (high at 246 words). Layer 1 then gets one line more and its bit
must fall (247 words). Last, layer 0 is sent beats until its FIFO is full and
the skid buffer holds two of its beats, and the bits are checked again,
because those beats count against layer 0 alone.

RTL assertions
--------------

The RTL asserts the fixed pixel latency of 17 cycles from the issue to the
output register (limit 20), the commit within 1,000 cycles, and that the
staging buffer, the FIFO and the skid buffer never overflow. These fire in
every bench run, and each was seen to fire on a broken copy of the RTL.

Each module with assertions has a simulation flag that is set while the
module's reset is high, and its assertions judge only once the flag is set.
Without the flag (release 1.0's RTL) the assertions judged whenever the local
reset was low, also before any reset had acted, and so judged states that the
design never reaches after a reset: with ``+verilator+rand+reset+2`` and
seeds 3, 6 and 7, every one of the twelve bench runs stopped at time 0 on the
fetch input's assertion that each select copy of the skid buffer equals
``spare_valid`` (36 of 36 runs failed). The bench's own random start (seed 5
of the reset_both run) does not meet it. With the flag all 36 runs pass
(``make random-start``, ``tests/random_start``, which CI runs; 48 s at commit
66f2537), and two broken copies still fire their assertions after the reset (a
select copy loaded on the wrong condition, at 3,611 ns; the FIFO's stored
count not decremented on a read, at 3,619 ns, in the reset_both run from seed
3; run at commit 3c50633 on the same gate). Yosys reads the RTL without
assertions, so the flag leaves no cell.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
   * - ``tests/four_state``
     - an Icarus run of the RTL from X, in which no control output is
       unknown after reset
   * - ``tests/random_start``
     - every bench run of the RTL from the random start states 3, 6 and 7,
       in which release 1.0's assertions fired at time 0
   * - ``tests/scan_shift``
     - a shift through each of the eight chains of the placed netlist, with
       its length and inversion
   * - ``tests/check_floorplan.tcl``
     - utilization, keep-outs, pin sides, macro orientation and position,
       row lengths beside the macros, routing layers, the M7 reservation
       and the balance of the scan chains
   * - ``flow/vt_mix.tcl``
     - the share of SLVT cells, at most 32% at every stage
   * - ``tests/check_utilization.tcl``
     - synthesized cells and macros fill 53 to 55% of the final core
   * - ``tests/check_m7_tracks.tcl``
     - every third M7 track carries a full-height obstruction, and no
       signal or supply shape of the routed layout, vias included, lies
       within one wire spacing of a reserved track
   * - ``tests/views_readback``
     - each port's setup and hold slack through the Liberty views in a top
       level, against the block's flat timing at SS, TT and FF, within the
       margins of the integration notes

Each of these was seen to fail on a broken input (the views' read-back on a
fast view that was the slow one, run readback-1). ``make signoff`` runs them
all on the final database (the Vt mix on every stage's database), the scan
shift simulation on the final netlist, and then the full sign-off run; the
views' read-back runs on the views, by ``make views-readback``, outside it.

Coverage
--------

Line and branch coverage of the RTL over the twelve bench runs is measured by
the sign-off command's coverage check, which CI runs. At commit f52af85 it
gave 100% of lines (894 of 894) and 99.7% of branches (375 of 376). The
branch not taken is the saturation of the overrun counter in the register
file, which needs 65,535 overruns.

With the assertion gates (then a patch of release 1.0's hand-off RTL) the
record run of ``signoff/wte_eco.toml`` (commit 3c50633) gave 100% of lines (918 of 918) and 97.9% of branches (376 of 384).
Beside the overrun counter, the seven branches not taken are the assertion
gates' own, in which the local reset is low before it has ever been high;
the bench's configured runs do not reach that state (coverage was not
measured over ``make random-start``). The keyframe unit's gate, which also
tests ``busy``, is covered.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and runs every bench run on each of them. In each draw
one more mutant was proved equivalent and replaced. The first row below is
from the sign-off run of route-2, the second from
``signoff run signoff/wte.toml --only design,bench,mutants -j 3`` with the
fetch space checks in the breach run. The RTL is at commit f52af85 in both.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - survivors
   * - before the fetch space checks
     - 29 of 30
     - 19 of 20
     - 13, 110
   * - with the fetch space checks
     - 30 of 30
     - 19 of 20
     - 110

In mutant 13 the compare of the skid buffer's spare destination with 3 is
stuck at 1, so that layer 3 counts a beat of any layer in the spare entry. Its
``fetch_space`` bit then falls one word early, which only an exact check of
the threshold can see. The breach run now catches it (``fetch_space[3]`` is 0
at 246 words while the skid buffer holds two beats of layer 0).

Mutant 110 sets the reset value of ``difference_first`` in the read unit of
layer 1 to 1. That bit only enables the load of the alpha stage's copy of the
fade, so the mutant adds one load of the copy in the first cycle in which the
layer is awake after a reset. The copy is loaded again as the first pixel of
every frame enters the stage before, ahead of every pixel that uses it, and
the extra load writes the value that the reset left in the copy (0). No output
can differ, so no test catches it. The command's proof did not decide it
within its time limit, and it stays a survivor within the bar.

Timing with the reserved M7 tracks filled
-----------------------------------------

The top level routes switching
pixel buses on every third M7 track, and the block's own extraction sees
those tracks empty. ``tests/m7_aggressors.tcl`` (``make m7-aggressors``)
adds a wire on every reserved track of a copy of the routed layout,
extracts it, and times setup at SS with the coupling to those wires
counted twice and hold at SS and FF with it counted as zero, against the
layout without them. OpenSTA does no crosstalk analysis, so the coupling
is grounded and scaled, which bounds its effect on delay. On the routed
design of run route-2 it fails: setup at SS goes from -9.8 to -15.8 ps and
hold at FF from -1.8 to -3.8 ps, with 2,585 nets coupled to the
aggressors (525.9 fF in all).

Bench at LAYERS = 3
-------------------

A bench run of the sign-off command may not override a parameter of dut, so
``make bench-layers3`` (``tests/layers3/run.sh``) builds the testbench with
Verilator on copies of the model and of the bench top in which ``LAYERS`` is
3. It uses the kit's SRAM models, with the write corrected because the kit's
model ORs the new data into the old word, and behavioural models of the two
library cells that the RTL instantiates. It makes every run of
``design.json`` and fails, naming the run, when a run does not end with
``BENCH PASS`` or prints an error. With the RTL at commit f52af85 all twelve
runs pass, and the target takes 32 s, of which the build is about 18 s.

.. list-table::
   :header-rows: 1

   * - figure (pixels per 1,000 cycles)
     - LAYERS = 3
     - LAYERS = 4
   * - every layer at 1:1
     - 1,000 (times 3 layers: 3,000)
     - 750 (times 4 layers: 3,000)
   * - one layer at 1:1
     - 1,000
     - 1,000
   * - one layer at 3:1
     - 638
     - 636
   * - one layer at 4:1
     - 473
     - 472

The scaled rates are counted as in the specification, section Throughput, on
the bench's raster of 192 by 6 pixels. The bench's reader acts on
``fetch_space`` up to four cycles late, so these rates lie below the
specification's bound, which is given for a reader that starts a run whenever
the bit is high and none while it is low, and for a raster at least 384
pixels wide. No run of the bench uses such a reader. Run rates-1 measured the
rate against the reader's lag and the width on a copy of the bench.

At three layers and 1:1 the fetch stream and the SRAM ports are used in full,
which is the case of design review R10, and the output still keeps one pixel
per clock. The first build at ``LAYERS = 3`` lost fetch frames in the
testbench, because push_back and pop_front on an array of three queues lose
elements in Verilator 5.046. The reader now keeps one queue for each of the
four values of ``fetch_tdest``.

Only the testbench has run at ``LAYERS = 3``. Synthesis, the layout and the
sign-off checks other than the bench have run at ``LAYERS = 4`` alone.
