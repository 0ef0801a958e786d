First routed design and full sign-off
=====================================

Run route-2 took the global route database of route-1 (the frozen netlist of
commit f52af85) through detailed routing, fill and the GDS, and made the
first full ``signoff run`` on the routed design in both modes. The flow's
scripts are those of commit 8b8cd05. The global route stage of route-1 had
been made before it ended with ``global_connect``, and 1,866 supply pins of
its repair cells were on no net; ``global_connect`` was run once on that
database, exactly as the stage now ends, before the detailed route. The
stages before global routing, and the global routing itself, are those of
route-1 (runs/route-1.rst): the same netlist, clock tree, repairs and
congestion (no overflow; M2 44.7%, M3 39.7% of the tracks).

Detailed routing
----------------

The detailed router ran alone on 12 threads (``ROUTE_CORES``). It took
2 h 30 min, peaked at 38.4 GB, and ended after its ninth pass with no
violation. The violation counts after each pass were the same as those of
the earlier runs on eight threads as far as those went (31,170 after the
first pass, 23,212 at 30% of the second), so the thread count changes the
time only:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time (min)
   * - 1
     - 31,170
     - 29
   * - 2
     - 4,011
     - 43
   * - 3
     - 2,676
     - 32
   * - 4
     - 198
     - 19
   * - 5
     - 6
     - 9
   * - 6 to 8
     - 3, 1, 1
     - 10
   * - 9 (stubborn tiles)
     - 0
     - 8

DRC classes after the first and the second pass, from the router's log::

    after pass 1 (31,170)   M2      M3      M4      other
      eolKeepOut            8,451     622     825     147
      Recheck               6,452   4,025     940     140
      Short                 1,752     428     636     305
      Metal Spacing           608   1,821   1,113     508
      EOL                   1,208     138     161      35
      CutSpcTbl (V3 to V6)      -       -       -     839
    after pass 2 (4,011)
      eolKeepOut            1,257     125     146      21
      Recheck                 487     324      33      23
      Short                   121      98      47       3
      Metal Spacing           104     575     128      73
      EOL                     219      28      38       6
      CutSpcTbl (V3 to V5)      -       -       -     155

The last violation, a metal spacing on M4, stayed through passes 6 to 8 and
went in the stubborn-tiles pass. The routed design has 558,006 um of wire
(M2 125,048, M3 211,049, M4 138,587, M5 47,047, M6 35,268, M7 1,005) and
1,108,138 vias. The kit has no antenna rules, so the antenna check found
nothing to repair.

Fill and GDS
------------

The finish stage placed 457,874 fillers of the three Vt flavors, wrote the
final database, DEF and netlist, the picture in doc/layout.png, and the
abstract, whose 1,280 reserved M7 tracks are free. The GDS check
(``flow/check_gds.py``) counted, for each cut layer, the vias of the DEF's
signal nets against the via instances placed in the stream (which also hold
the grid's), and each master's placements in the DEF against the stream. No
cut layer had fewer vias in the stream, every master was placed as often,
and only the SRAM macros, which ship no layout, were empty: 577,373 cell
instances of 177 masters, no error::

    cut        DEF nets   GDS placed
    V1           345815       347370
    V2           608868       629198
    V3           125894       146224
    V4            21640        50738
    V5             5434         8749
    V6              487         3187
    V7                0         1350
    V8                0          675

Sign-off
--------

``signoff run signoff/wte.toml -j 10 --record`` took 27 minutes. Its first
run found every check that needs wires passing except two: the failures it
showed elsewhere were only pending rows from route-1 with nothing left under
them. With those rows removed, the recorded run ended ``SIGNOFF OPEN``:
26 checks passed (among them routing, drc, lvs, grid, ir, power,
parasitics, electrical, sdc, exceptions, constrained, corners, crossings,
equiv, rtl and gatesim 24 of 24 on the final netlist), two are open (slack,
clocks), and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. Figures of the recorded run (``runs/signoff.csv``)::

    routing        0 of 115,439 signal nets open, 0 shorts, 0 rule violations
    drc            0 violations; the deck ran on 85 of the die's 425 windows,
                   and 32,663 markers lie in 16 rules that stock blocks break
                   too, which sign-off does not judge
    lvs            metal and vias traced to the cells' pins (the kit has no
                   LVS deck); the SRAMs are black boxes taken as their LEF pins
    ir             0.56% (3.94 mV) on VDD, 0.54% (3.76 mV) on VSS, fed over
                   the M9 pins of the grid
    power          45.3 mW at TT on the workload run (macros 25.7 mW, clock
                   6.4 mW, leakage 1.28 mW)
    area           114,479 placed cells, 16,849.5 um2 of cells, 61.7% of the
                   core with the macros
    clocks         core_clk mean arrival 386 ps at SS, 281 ps at TT,
                   222 ps at FF; reg_clk 167, 118 and 91 ps; port skew at
                   most 55 ps

The misses, one row each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - mode and corner
     - worst
     - endpoints or pins
     - where
   * - slack, setup
     - func, SS
     - -9.7 ps (TNS -10.1 ps)
     - 2 of 36,000
     - layer 1: a captured beat (``u_write.capture_data[56]``) to a lane's
       difference (``g_column[0].g_lane[1].difference[10]``)
   * - slack, hold
     - func, FF
     - -0.5 ps
     - 1 of 35,985
     - layer 1: ``u_alpha.level_color[22]`` to ``u_alpha.color[22]``
   * - slack, hold
     - shift, SS / TT / FF
     - -195.7 / -148.7 / -125.5 ps
     - 42 / 42 / 43 of 53,809
     - the register port's held values on reg_clk (``address_held``,
       ``data_held``, ``write_held``) into their core_clk registers
       (``access_address``, ``access_data``, ``access_write``)
   * - clocks, slew
     - func and shift, TT
     - 81.8 ps against 60 ps
     - 82 of 17,498
     - leaves of the gated clocks of layer 1's FIFO slots and layer 0's
       read unit, and four word clocks of the register file

Worst slack of each kind per mode and corner (ns), from the recorded run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - -0.0097 (2 endpoints)
     - +0.0082
   * - func
     - TT
     - +0.1824
     - +0.0049
   * - func
     - FF
     - +0.2574
     - -0.0005 (1 endpoint)
   * - shift
     - SS
     - +3.919
     - -0.1957 (42 endpoints)
   * - shift
     - TT
     - +4.246
     - -0.1487 (42 endpoints)
   * - shift
     - FF
     - +4.406
     - -0.1255 (43 endpoints)

The worst setup path in func at SS, from sign-off's report (ps)::

    g_layer[1].u_layer.u_write.capture_data[56]  (core_clk)
      -> g_layer[1].u_layer.u_write.g_column[0].g_lane[1].difference[10]/D
    slack -9.7; two endpoints miss, by 10.1 in all

The worst hold path in shift at SS::

    u_control.u_reg_port.address_held[9]  (reg_clk, arrival about 167 at SS)
      -> u_control.u_reg_port.access_address[9]/D  (core_clk, about 386)
    slack -195.7; 42 endpoints miss, by 7,805.7 in all

Causes, as read from the reports:

* Setup in func: two endpoints of layer 1's vertical interpolator, within
  10 ps. At global route the worst was -23.5 ps in layer 3's mixed results;
  routing moved the worst by 14 ps.
* Hold in shift: the shift constraints time the two clocks as synchronous,
  as they come from the tester's one source, and leave ``scan_en`` free, so
  the functional paths from the register port's held values (reg_clk) to
  their core_clk registers are timed for hold. The core_clk tree reaches
  its registers about 220 ps after reg_clk reaches its own (mean latency
  386 ps against 167 ps at SS). In func these paths are crossings, bounded
  by ``set_max_delay -ignore_clock_latency`` and false for hold, and the
  flow repairs hold on the func constraints only, so no stage saw them.
* Clock slew: most of the leaf buffers of the slow pins stand 25 to 50 um
  from their registers, on the far side of a FIFO SRAM (for example the
  leaf of ``g_slot[1].slot_clock`` of layer 1 at x = 83 um, its 18 registers
  around x = 50 um), so the leaf wire crosses the macro. The flow repairs
  slew to the Liberty limit (320 ps) and sets no clock slew limit of its
  own, so neither the tree nor the repairs saw a 60 ps limit.

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation
     - pass
   * - scan shift on the final netlist
     - pass: all eight chains (2,186 to 2,187 flops, the two lockup latches
       in chain 3) shift their stream to ``scan_out``
   * - utilization
     - pass: 54.00% at the floorplan; 61.34% of the core in the final
       database
   * - M7 reservation on the routed wires
     - pass: no signal or supply shape on the 1,280 reserved tracks; 244
       signal segments on M7
   * - M7 aggressors
     - fail: with a wire on every reserved track, setup at SS goes from
       -9.8 to -15.8 ps (TNS -10.5 to -49.6 ps) and hold at FF from -1.8 to
       -3.8 ps; 2,585 nets couple to the aggressors, 525.9 fF in all, the
       most to two buffers of the register file's read data (7.1 and
       6.8 fF)
   * - Vt mix
     - pass at every stage: SLVT 14.6% after synthesis, 10.9% after
       global placement and scan, 10.7% placed, 9.9% after the clock tree,
       10.1% routed and final (23.6% LVT, 66.3% RVT)

What follows from this run: the design routes clean and every check that
needs wires passes except slack and clock slew. The next runs repair them
on the routed database as a scripted stage: setup and hold with extracted
parasitics, hold in the shift mode on the register port's held values, and
the leaf buffers that stand across a macro from their registers.
