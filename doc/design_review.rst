Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case, and the plan was
changed to remove it. The last column names the test or run that covers the
finding in this repository. Bench runs are the plusargs entries of
``design.json`` (``test=NAME``).

On the closed design, the sign-off run of close-2b (SIGNOFF PASS,
runs/close-2.rst) passed all its 28 checks, among them the bench runs (16
of 16 items), the gate-level runs on the final netlist (24 of 24), mutants,
coverage, crossings, clocks, slack and electrical, and the project's own
checks (four-state, scan shift, utilization, M7 tracks, M7
aggressors, Vt mix) passed on its final database. At release 1.0 (commit
0d1ebc6) the release runs of both configurations passed (runs/close-2.rst),
the own checks passed again on the closed and the ECO database (with
``make random-start`` and ``make leakage-checks``), ``make bench-layers3``
(R10) passed its 12 runs at ``LAYERS = 3`` in 43 s (rates 638 and 473 at
steps 3 and 4), and ``signoff run --early`` (R9) passed its 5 checks in
CI's run on the placed database that CI builds from the same commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With a single ``fetch_tready`` for all layers and FIFOs shorter than a
       line, a reader that sends layer 0's whole line first fills layer 0 after
       about 340 beats, and pixel (0, 0) then waits for layer 1 forever.
       Windows side by side, a window that starts low on the screen and
       next-frame beats that wait for the commit hang the same way.
     - A ``fetch_space`` bit per layer. The reader sends runs of at most four
       beats only to a layer whose bit is high, so a full or waiting layer
       never blocks another.
     - test=windows (side by side, starting low), test=frames (next-frame
       beats early), test=breach (a reader that breaks the contract), each
       with the progress watchdog
   * - R2
     - high
     - A synchronous reset does not reach registers behind a closed clock gate,
       so a stopped layer keeps stale FIFO words through a core reset.
     - Every clock gate is open while its domain is in reset. The minimum
       reset length counts the gate latch and the reset replicas.
     - test=reset_core (core reset with a disabled layer holding words, then
       enabled and compared), four-state Icarus run from power-up
   * - R3
     - high
     - Two staging words and a ready margin that ignores beats in flight
       overflow a nearly full FIFO, or make ready fall every fourth beat,
       which gives 2,290 to 2,400 against the required 3,000.
     - Staging of six words, and ``fetch_space`` counts every accepted beat
       until its words are written, with ten beats kept in hand.
     - test=workload (runs of one and four beats, no stall cycle), staging and
       FIFO overflow assertions in the RTL
   * - R4
     - high
     - A registered ``pixel_tready`` advances the output register one edge
       late, dropping a pixel when ready falls and repeating one when it rises.
     - ``pixel_tready`` drives the output register's load and the buffer's
       read pointer directly, and a registered copy returns credits.
     - test=windows and test=transition (random ready and the 4K60 rate,
       every pixel checked once); the ``pixel_tready`` path is timed against
       its 538 ps
   * - R5
     - medium
     - A frame sync between the crop write and the size write commits a new
       crop with an old size, a step of 16, and the FIFO hangs on the line
       tail.
     - Shadow sets are copied only at a frame sync after the arm bit is set,
       and a write to an armed set clears the arm bit. Steps are limited in
       the keyframe unit and in the model.
     - test=commit_race (crop and size in both orders, one write at every
       cycle offset around the frame sync)
   * - R6
     - medium
     - With a registered ready and a synchronous reset, a beat is accepted at
       the edge where the skid buffer is reset. ``pixel_tvalid`` does the
       same.
     - The handshake outputs take their reset one stage ahead of the logic
       behind them and are released after it.
     - test=reset_core, test=reset_reg and test=reset_both (each reset at
       every cycle of a burst and of a register transfer, port assertions)
   * - R7
     - medium
     - With the display at 0.56 pixel per clock a pixel waits about 44 cycles
       from the position counter to the port, against the 20-cycle limit if
       measured there.
     - The limit is measured at the output register, a fixed 17 cycles.
     - latency assertion in the RTL, test=transition with the display at the
       4K60 average rate
   * - R8
     - medium
     - One layer at 4:1 needs a new word for every output pixel, and writes
       share the port, so the rate falls to about 845 per 1,000 cycles. A
       zoom from a tenth of full size needs a step of 10.
     - The horizontal step is limited to 4 by decimation at the fetch. The
       specification states the rate against the step.
     - test=scaling (rates at 3:1 and 4:1 printed), test=model (step limit)
   * - R9
     - medium
     - Bands beside the end macros and channels less their halos leave rows
       under 14 um, which get no taps. Keeping 14 um everywhere needed 204 um
       in a 190 um core.
     - The end macros stand against the core edges, the skid and output
       buffers move to the north corners, and channel rows are 14 um between
       halos.
     - ``signoff run --early`` on the placed database (taps), and the
       floorplan check of row lengths beside each macro
   * - R10
     - high if LAYERS = 3
     - At three layers and 1:1 a run of beats fills the SRAM port exactly, and
       runs of 16 beats gave 2,027 against 3,000.
     - Runs of at most four beats, and the port budget stated for both layer
       counts.
     - ``make bench-layers3``: the twelve bench runs at ``LAYERS = 3``
       pass, with 1,000 pixels per 1,000 cycles on each of three layers at
       1:1 (``LAYERS = 4`` was kept for the layout)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - One layer at step 4 with a full FIFO reads a new word every cycle, and
       reads have priority, so its writes get no port slot. The reader refills
       the freed words with four-beat runs and the staging buffer overflows.
     - At most one read starts for a layer in any two consecutive cycles, and
       its reads stop while its staged words plus its reads in flight number
       four. Staging holds six words, and at most five are ever used.
     - test=scaling (step 4, full FIFO, four-beat runs), staging assertion
   * - S2
     - medium
     - After a layer's last beat of a frame, the reader may continue with the
       next frame's beats, which need a parameter set that does not exist
       yet. They back up into the skid buffer and block every layer.
     - The fetch contract lets the reader transfer a layer's next frame from
       the 8th core_clk rising edge after its last beat of a frame, and then
       only while its bit is high. The write side holds the bit low until it
       has the next parameter set.
     - test=frames
   * - S3
     - high
     - A reader that obeys every stated rule but waits for a layer whose bit
       is low, while another layer has data to send, deadlocks the engine.
     - The fetch contract requires the reader to serve a layer with its bit
       high within 64 cycles and never to wait on a layer whose bit is low
       while another has its bit high.
     - test=frames (two full-screen layers, the lower one fed first)
   * - S4
     - high
     - Timing is signed off with the reserved M7 tracks empty, but the chip
       fills them with switching buses, which add sidewall coupling to every
       M7 wire of the block.
     - Setup and hold are also to be timed on a copy of the layout with
       wires on every reserved M7 track, before and after the leakage ECO.
     - ``make m7-aggressors`` (tests/m7_aggressors.tcl). On the routed
       database of run route-2 it failed with setup -15.8 ps at SS and hold
       -3.8 ps at FF (-9.8 and -1.8 ps without the wires). The ECO on the
       routed database repairs against the same parasitics. On the final
       database of run close-1b, which is not signed off, it failed with
       setup -17.0 ps at SS and hold -29.0 ps at FF. On the closed database
       of run close-2b (SIGNOFF PASS) it passes: setup +12.0 ps at SS and
       hold +2.6 ps at FF with the wires, +19.0 and +4.7 ps without
       (runs/close-2.rst). The swap ECO of close-2 mends against the same
       parasitics, and so does the leakage ECO, whose database passes it as well
       (setup +5.0 ps at SS, hold +5.7 ps at FF with the wires)
   * - S5
     - medium
     - Limiting the step to 4 shows only part of the crop when a window is
       under a quarter of its crop size, such as a fly-in from 480 x 270.
     - The horizontal step is limited by decimation at the fetch, so the whole
       crop is shown. The vertical step has no limit of 4, because the reader
       selects the lines.
     - test=transition (fly-in from an eighth of the crop width, decimation
       falling from 1 to 0), test=scaling (decimation)
   * - S6
     - medium
     - A controller that changes an armed shadow set before the frame sync
       has the sync copy a half-written transition.
     - Any write to an armed shadow set clears the arm bit in the same access.
     - test=registers (disarm by a shadow write), test=commit_race

Review of the release 1.1 plan
------------------------------

The plan of release 1.1 (clock power recovery) was reviewed in the same way.
The last column names the run or test that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * - id
     - failing case
     - fix
     - covered by
   * - C1
     - The only clock power figure at the clock tree stage was taken with
       default activity and every gate open, so a gate moved towards its
       registers looks neutral there and costs power on the workload, where
       many gates stay closed.
     - Clock power is read on the workload's activity at the clock tree
       stage, and it is one of the stage's stop criteria.
     - ``make clock-report``, which runs the workload at gate level on the
       database's own netlist: release 1.0's clock tree database 6.67 mW
       (21.5 mW with every gate open), its final database 6.44 mW (sign-off
       6.45 mW); the trees of release 1.1 in runs/tree-1.rst to
       runs/tree-3.rst (tree-3's hand-off database: 4.17 mW at sign-off).
   * - C2
     - A baseline on release 1.0's final database would mean both whole-die
       routes again, with the router's memory leaving no room for a second
       route beside it.
     - The baseline runs on release 1.0's clock tree database, and 1.0's
       final figures are quoted from close-2b and views-1. The RTL change
       and the new stage keys come before any build.
     - runs/tree-1.rst (baseline on release 1.0's kept databases; the RTL
       change and the netlist keys landed before the first build of 1.1).
   * - C3
     - The filled-track setup loss (36.7 ps at the 99th percentile, 65.1 ps
       at worst) is left to the routed ECO, which then changes cells on
       every run and forces a second whole-die route.
     - The loss is taken up before detailed routing, and two routes are
       budgeted until a run shows the ECO changing nothing.
     - Global routing repairs setup, and slew to 256 ps, with the filled
       tracks' coupling on M6 and M7 (specification, Timing closure
       margins). The closure ECO mends by flavour swaps first (registers
       too, for slew, where their loads keep their hold), changes cells
       only for a miss read on the routed wires, and skips the whole-die
       route where no cell changed. Tree-2's ECO still split four slow
       nets and routed the whole die again (runs/tree-2.rst); on tree-3's
       route it changed no cell: ten faster drivers for slew, setup
       +8.0 ps at SS, no pin over 305 ps, no second route
       (runs/tree-3.rst). The clean ``make signoff`` of run rebuild-1, on a
       route that differs from tree-3's, again changed no cell and routed
       once (3 h 59 min in all), but its sign-off failed on one corner
       spacing marker that the router missed (runs/rebuild-1.rst). The
       clock tree stage now repeats exactly (runs/repeat-1.rst). The clean
       ``make signoff SIGNOFF_FLAGS=--release`` of run rebuild-2 at
       3a9db06 changed no cell in the closure ECO, routed the die once and
       ended SIGNOFF PASS on both configurations in 4 h 25 min
       (runs/rebuild-2.rst); no stage checks the route for a marker that
       the router missed (README, Open items).
   * - C4
     - A gate that drives its registers directly reaches them a stage early,
       so the tree builder pads ahead of the gate with buffers that run every
       cycle, and no slew repair mends a gate's own net.
     - One sized leaf level stays below every gate.
     - ``flow/clock_tree.tcl`` (specification, Clock tree) and
       ``make clock-report``: every register passes the same seven cells and
       no gate drives a register (runs/tree-1.rst).
   * - C5
     - The leakage ECO's goal stands just below release 1.0's closed
       database, and release 1.1's closed database will leak less, so an ECO
       that raised leakage could still pass.
     - The bar is set below the sign-off leakage of release 1.1's closed
       database before the ECO's sign-off run.
     - Run tree-3: the closed database's sign-off read 1.2968 mW of
       leakage at TT; the goal was set to 1.29 mW and committed with that
       run's record (commit 09c1b3d) before the ECO's sign-off run, which
       read 1.098 mW and passed (runs/tree-3.rst).
