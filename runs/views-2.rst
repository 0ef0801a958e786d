views-2: hand-off views and timing reports of release 1.1
==========================================================

What was run
------------

On the database of the leakage-recovery ECO on run tree-3's closed
database (build/wte/leakage/final.odb, flow of commit e61416e), on the
machine of the tree runs:

* ``make -j3 views``: GDS and netlist copied from the ECO, the abstract LEF
  of the closed database, the SDC of both modes, and for each of SS, TT and
  FF in a session of its own the SPEF and the Liberty view, from the
  functional SDC without ``set_driving_cell``.
* ``make -j3 timing-reports``: setup and hold at SS, TT and FF in the
  functional and the shift mode, each in a session of its own, on the SPEF
  of the views. Both together took about 5 minutes.
* ``runs/views_excerpt.py build/wte > runs/views-2.txt``: the excerpt that is
  committed (the views and reports themselves are not).

Results
-------

The worst slack of every mode and corner, from the reports (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +4.6
     - +37.5
   * - func
     - TT
     - +174.0
     - +22.6
   * - func
     - FF
     - +243.0
     - +12.7
   * - shift
     - SS
     - +892.9
     - +31.5
   * - shift
     - TT
     - +910.3
     - +22.6
   * - shift
     - FF
     - +920.3
     - +12.7

No endpoint fails. The worst setup path at SS runs from a write unit's
``difference`` register through a carry chain of ``MAJx2`` cells into
``mixed[1][6]`` of layer 1; the worst hold path at FF runs from a blend
register's output into the scan input of the next register on its chain.

Mean clock arrival at the clock pins, from the port, at SS / TT / FF:
``core_clk`` 298.6 / 230.6 / 194.6 ps over 17,924 pins (registers, SRAMs and
clock gates with their copies), ``reg_clk`` 318.0 / 231.0 / 181.5 ps over 85
pins; release 1.0's views-1: 409.7 / 298.0 / 235.3 ps over 17,740 pins. The
Liberty views' clock tree arcs for the rising edge at SS: ``core_clk`` 195.5
to 300.4 ps, ``reg_clk`` 246.9 to 279.3 ps.

What it decided
---------------

The clock latency and port timing figures of the integration notes, section
Clocks and port timing, come from this run.

What was not done
-----------------

The views were not read back into a top-level timing run, and were not
compared with the block's own timing beyond the worst slacks above. The
sign-off run of the ECO database ran beside these reports; their figures
are compared in runs/tree-3.rst.
