Layer count against the size estimate
=====================================

The requirements estimate about 50,000 cells at four layers and allow three
or four layers after trial synthesis. The first synthesis of the full RTL
(commit 7299f8b, ORFS with the project's settings at the SS corner) gave:

.. list-table::
   :header-rows: 1

   * - LAYERS
     - cells
     - area (um2)
     - flops
   * - 4
     - 106,382
     - 20,926
     - 15,695
   * - 3
     - 81,258
     - 15,917
     - not counted

Each layer costs about 25,000 cells, against the estimate of 10,000. The
largest parts of a layer, from a generic synthesis of the same RTL, are the
write path (7,300 cells, of which the twelve vertical interpolators are most),
the read path (4,500), the blend stage (4,400), the FIFO with its six staging
words (2,600) and the alpha stage (2,100). The control plane adds about
10,700 cells, most of them the 2,342 flops of the shadow and working
registers and the 968 of the pending bank. ASAP7 maps every flop to
``DFFHQNx1``, which has only an inverted output, so synthesis adds close to
one inverter per flop (9,401 ``INVx1`` at four layers).

Neither layer count comes near 50,000. Three layers would be 63% over the
estimate and would drop two of the eight SRAM macros that the requirements
name, and at three layers the fetch stream and the SRAM port are both at
their ceiling at 1:1 (design review R10). ``LAYERS`` stays at 4. The synthesized
netlist is held to 1.5 times the specification's ceiling of 100,000 cells by
sign-off's size check, and the outline follows from the synthesized area at
54% utilization.

What was not tried: a shared vertical interpolator in the fetch input, which
would save about three quarters of the interpolators because beats arrive for
one layer at a time. It changes the architecture and is left for a later
review.
