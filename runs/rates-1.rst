rates-1: one layer's rate at steps of 2.3, 3 and 4 against the reader
=====================================================================

The specification gave the scaled rates as approximate figures with no
basis, and the bench's rates at steps 3 and 4 (636 and 472 pixels per 1,000
cycles) lay below them. This run measured what the rate depends on, so that
the specification, section Throughput, could state a bound with its basis.

What was run
------------

The RTL, model and bench of commit 6514eb0, built with Verilator 5.046 as
``make bench-layers3`` builds them but at ``LAYERS = 4``, with one test
added to a copy of the bench package. The copy was not kept. The test sets
a raster ``W`` by 6 pixels and shows one layer over it at steps of 2.3, 3
and 4 (crop widths ``W * 2.3``, ``3 * W`` and ``4 * W``, crop height 6),
two frames for each step with the display always ready. Each rate is the
bench's own figure: pixels from the first pixel of a frame's second line to
the first pixel of its last line, per 1,000 cycles, the lower of the two
frames. Plusargs set the reader's run length and the lag of its view of
``fetch_space``. The bench's reader sees the bit with a lag of 0 to 4
cycles at random, which rule 1 of the fetch space contract allows, and at
step 3 sends runs of one or four beats at random. The widths stop at 1,920
because a crop width of ``4 * W`` must fit its 13 bits.

Results
-------

Pixels per 1,000 cycles at steps of 2.3 / 3 / 4. A lag of 0 means the
reader starts a run at the first edge at which the bit is high and none
while it is low.

.. list-table::
   :header-rows: 1

   * - reader
     - W = 192
     - W = 384
     - W = 640
     - W = 960
     - W = 1,920
   * - the bench's (lag 0 to 4, runs of one or four)
     - 817 / 637 / 473
     - 828 / 632 / 473
     - 823 / 633 / 476
     - 825 / 633 / 475
     - 825 / 632 / 475
   * - lag 0 to 4, runs of four
     - 807 / 627 / 474
     -
     -
     - 807 / 620 / 471
     -
   * - lag 4, runs of four
     - 768 / 607 / 436
     -
     -
     - 777 / 595 / 432
     -
   * - lag 2, runs of one or four
     -
     - 824 / 631 / 475
     -
     -
     -
   * - lag 1, runs of one or four
     -
     - 842 / 646 / 483
     -
     -
     -
   * - lag 1, runs of four
     -
     -
     -
     - 815 / 625 / 481
     -
   * - lag 0, runs of one or four
     - 837 / 659 / 494
     - 860 / 659 / 495
     - 860 / 660 / 494
     - 860 / 658 / 494
     - 860 / 660 / 494
   * - lag 0, runs of one
     - 844 / 666 / 500
     - 868 / 666 / 499
     -
     - 869 / 666 / 499
     -
   * - lag 0, runs of two
     -
     - 868 / 666 / 499
     - 868 / 666 / 499
     - 869 / 666 / 499
     - 869 / 666 / 499
   * - lag 0, runs of three
     -
     - 852 / 654 / 490
     - 854 / 654 / 490
     - 853 / 654 / 490
     - 853 / 654 / 490
   * - lag 0, runs of four
     - 843 / 666 / 499
     - 868 / 666 / 499
     - 869 / 666 / 499
     - 869 / 666 / 499
     - 869 / 666 / 499

The bench's scaling test, built from the same sources, printed 636 and 472.
A raster 960 by 5 with lag 0 and runs of four gave 869 / 666 / 499.

The rate is set by the reader's lag far more than by the width or the run
length. With lag 0 every run length from one to four gives at least 852 /
654 / 490 at widths from 384 to 1,920. The specification now states a bound
of 850, 650 and 490 for a reader that starts a run whenever the bit is high
and none while it is low, on a raster at least 384 pixels wide. At 192
pixels step 2.3 stays below 850 with any reader measured.

Still open
----------

No run of the bench uses a reader with lag 0, so no committed test checks
the bound. A reader that uses the full lag that rule 1 allows gets about
777 / 595 / 432 at 960 pixels, so the half pixel per clock at 4:1 needs a
reader that acts on the bit at once. Widths between 192 and 384, and above
1,920 at steps 2.3 and 3, were not measured.
