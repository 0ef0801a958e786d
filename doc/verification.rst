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
     - the model against values worked by hand from the formulas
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
     - a reader that breaks the contract: no beat is lost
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

RTL assertions
--------------

The RTL asserts the fixed pixel latency of 17 cycles from the issue to the
output register (limit 20), the commit within 1,000 cycles, and that the
staging buffer, the FIFO and the skid buffer never overflow. These fire in
every bench run, and each was seen to fire on a broken copy of the RTL.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
   * - ``tests/four_state``
     - an Icarus run of the RTL from X, in which no control output is
       unknown after reset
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

Each of these was seen to fail on a broken input. ``make signoff`` runs them
all on the final database (the Vt mix on every stage's database), the scan
shift simulation on the final netlist, and then the full sign-off run.

Coverage
--------

Line and branch coverage of the RTL over the twelve bench runs is measured by
the sign-off command's coverage check, which CI runs. At commit f52af85 it
gave 100% of lines (894 of 894) and 99.7% of branches (375 of 376). The
branch not taken is the saturation of the overrun counter in the register
file, which needs 65,535 overruns.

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

Planned, not yet run
--------------------

* The throughput and port budget at ``LAYERS = 3`` (design review R10). The
  testbench may not override the parameter, so this needs a run of its own.
