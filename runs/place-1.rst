First placement at 941 ps
=========================

Run place-1 took the first full RTL (commit 7299f8b) through synthesis,
floorplan, power grid, global placement, scan insertion and detailed
placement. Timing at SS with placement parasitics and ideal clocks missed the
period by 220 ps, against a target of 47 ps (5%) at this stage::

    worst slack max -220.1
    tns max -64052.9

Of 1,067 failing endpoints, every path of note began at one register that
fanned out to hundreds of loads, or went round the issue loop between layers:

.. list-table::
   :header-rows: 1

   * - start, end
     - slack (ps)
     - cause
   * - ``u_write.capture_phase``, ``u_write.mixed``
     - -220.1
     - one phase register drove all twelve vertical interpolators
   * - ``u_fetch_input.spare_valid``, ``beat_data``
     - -195.0
     - the skid buffer's select drove the 228-bit mux
   * - ``u_alpha.alpha_covered``, ``u_blend.sum_row``
     - -164.7
     - the coverage select sat in front of the blend tree
   * - ``u_read.word``, other layers' ``position``
     - -106.2
     - readiness of every layer fed the issue decision, which fed every layer
   * - ``u_fifo.head_slot``, SRAM ``wd_in``
     - -98.4
     - the 6:1 staging mux sat in front of the SRAM inputs
   * - ``u_keyframe.layer``, operands
     - -42.9
     - the layer index drove every operand mux

The fixes were made in the RTL at each cause (commit 5f0e79b): the select,
phase and alpha registers were replicated per lane, the vertical interpolation
got a second stage (the write path has no latency limit, and the fetch space
count covers the new stage), the oldest staged word moved into a register that
drives the SRAM write data, coverage gating moved into the alpha stage, each
layer's readiness became a register computed for each of the issue unit's
next choices, and the keyframe unit got its own copy of the layer index. The
latency stayed at 17 cycles and every bench run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (ps)
     - -220.1
     - -1.2
   * - TNS (ps)
     - -64,053
     - -2.0
   * - failing endpoints
     - 1,067
     - 2
   * - synthesized cells
     - 106,382
     - 103,015
   * - flops
     - 15,695
     - 17,488
   * - SLVT share after placement
     - not counted
     - 13.6%

In place-2 the two remaining endpoints are in the vertical interpolation
multiply, where a small scan flop drives a long wire; the timing repair after
the clock tree is expected to remove them. Not checked at this stage: hold,
the fast corner and the shift mode, which need the clock tree.
