Second clock tree
=================

Run cts-2 rebuilt the design from commit 9b0fdfb, in which each unit has its
own reset replica, ``pixel_tready`` no longer reaches the output buffer's entry
gates, and the reg_clk scan segment lies inside its chain. Placement met
timing with ideal clocks (WNS -4.1 ps, TNS -10.5 ps). The clock tree stage
first stopped in ``repair_design`` (RSZ-3006): the clock gates were marked
dont_touch with the tree, so no buffer could go on the ``scan_en`` net ahead
of their SE pins. The gates are now left free, since ICG is a dont_use cell
and no repair can resize one, and ``repair_design`` runs before the tree is
marked. It took 15 minutes on eight threads::

    tree setup slow: wns -179.9 ps, tns -10533.8 ps
    tree hold fast: wns -140.8 ps, tns -147632.9 ps
    repaired setup slow: wns -95.3 ps, tns -4170.0 ps
    repaired hold slow: wns 0.0 ps, tns 0.0 ps
    repaired hold fast: wns -1.3 ps, tns -1.3 ps

The three causes of run cts-1 are gone from the reports. What remains is
the depth of the gated branches. Each layer gate
(``g_layer[n].u_layer.u_clock_gate``) drives the gates of its write path,
FIFO, read path and alpha, so the layer gate is clocked at 214 ps while the
registers that feed its enable are clocked at up to 712 ps, a setup skew of
525 ps. The tree builder balanced the shallower branches against the nested
ones with strings of up to eleven ``delaybuf`` cells (228 in all), and such
strings scale differently from gates and wires between corners. The
reference register of the port budgets is clocked 61 ps later than the
capture registers at SS and about 100 ps earlier at FF, so hold repair put
two or three ``HB4xp67`` cells on inputs whose setup then fails:

.. list-table::
   :header-rows: 1

   * - path
     - slack at SS (ps)
     - hold cells on the path
   * - ``fetch_tdata[83]`` to ``u_fetch_input.beat_data[83]``
     - -95.3
     - 3 (395 ps)
   * - ``pixel_tready`` to ``u_pixel_output.pixel_tdata[6]``
     - -94.6
     - 2 (264 ps)

What follows from this run: the layer gate is removed, and each gate of a
layer takes the layer's activity into its own enable, so that every gate
sits one level below the root and the tree needs no delay strings to balance
the layers against the rest.

Run cts-3 (commit 2a8af4f) made that change and rebuilt every stage.
Placement with ideal clocks gave WNS +1.1 ps. The clock tree stage, with
the same script, gave:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - cts-2
     - cts-3
   * - latency, registers (ps)
     - 466 to 752
     - 358 to 528
   * - skew (ps)
     - 286
     - 170
   * - largest setup skew to a gate (ps)
     - 525
     - 273
   * - delay cells from the tree builder
     - 228
     - 129
   * - setup WNS / TNS after repair (ps)
     - -95.3 / -4,170
     - -22.7 / -40.7
   * - hold WNS at FF after repair (ps)
     - -1.3
     - 0.0

The paths left at cts-3 run from the phase copies of layer 3's vertical
interpolator to its mixed results (``u_write.mixed``), within 23 ps, and
are left to repair at global route.
