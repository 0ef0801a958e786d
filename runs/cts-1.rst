First clock tree
================

Run cts-1 built the clock tree on the place-2 database (commit 53871c4) with
``flow/cts.tcl`` as it stood in that run: SRAM clock pins detached and joined
to the register tree afterwards, one buffer size (``BUFx12_ASAP7_75t_L``),
clock wires estimated on M5, then the SDC read again with
``clock_tree_built`` set, setup and hold repair at the slow and fast corners
and detailed placement. It took 11 minutes on four threads. Figures are from
placement parasitics with propagated clocks::

    tree setup slow: wns -374.7 ps, tns -9463.7 ps
    tree hold fast: wns -165.5 ps, tns -153781.0 ps
    repaired setup slow: wns -249.6 ps, tns -8950.5 ps
    repaired hold slow: wns -119.4 ps, tns -13053.6 ps
    repaired hold fast: wns -115.9 ps, tns -19015.7 ps

The tree is too deep and too uneven. Latency at SS runs from 456 ps at the
SRAM clock pins to 776 ps at the flops of ``u_fetch_space``, and the
reported skew is 320 ps. Each layer has a gate for the whole layer
(``g_layer[n].u_layer.u_clock_gate``) ahead of its group gates, and the tree
builder balanced the free branches against these by strings of seven
``delaybuf`` cells after the layer gate.

With ``scan_en`` held at 0, 322 endpoints fail setup. The causes found in the
paths:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``scan_in[3]`` to the SI pin of a reg_clk flop
     - -249.6
     - the functional SDC gives ``scan_in`` a core_clk budget counted from
       the mean arrival, and the chain starts on a reg_clk flop, so the
       crossing bound of 941 ps applies to a scan path
   * - ``pixel_tready`` to the enables of the output buffer's entry gates
     - -157.2
     - the entry gates sit near the root of the tree, so their enables are
       checked against an early clock
   * - ``g_layer[2].u_layer.reset`` to another layer's gate enable
     - -114.5
     - synthesis merged the layers' reset replicas into one register, whose
       net reaches every gate that reset opens

Hold fails mostly on scan inputs (SI) between neighbours of a chain that sit
on branches of different latency, for example
``u_write.capture_data`` to ``u_fetch_space.fetch_space`` (-115.9 ps at FF).

What follows from this run: keep the reset replicas apart in the RTL as the
lane copies already are, take ``pixel_tready`` off the entry gates' enables,
constrain ``scan_in`` against the clock of the chain's first flop, and give
the tree one level of gating or clone the layer gate so that the branches are
balanced without delay strings. Routing was not started on this database.
