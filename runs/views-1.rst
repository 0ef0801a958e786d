views-1: hand-off views and timing reports of the ECO database
================================================================

What was run
------------

On the database of the leakage-recovery ECO on close-2b
(build/wte/leakage/final.odb, commit c83e2f1 for the database, 3c50633 for the
report script), on the machine of the close-2 runs:

* ``make -j3 views``: GDS and netlist copied from the ECO, the abstract LEF of
  the closed database (a flavor swap moves no pin, wire or obstruction), the
  SDC of both modes, and for each of SS, TT and FF in a session of its own
  the SPEF and the Liberty view, from the functional SDC without
  ``set_driving_cell``. About 3 minutes.
* ``make -j6 timing-reports``: setup and hold at SS, TT and FF in the
  functional and the shift mode, each in a session of its own, on the SPEF
  of the views. About 4 minutes.
* ``runs/views_excerpt.py build/wte > runs/views-1.txt``: the excerpt that is
  committed (the views and reports themselves are not): each corner's port
  table from the Liberty views, each report's summary lines, and the worst
  ``core_clk`` setup path at SS and hold path at FF in the functional mode.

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
     - +5.4
     - +28.7
   * - func
     - TT
     - +180.4
     - +15.1
   * - func
     - FF
     - +261.3
     - +6.7
   * - shift
     - SS
     - +887.1
     - +28.7
   * - shift
     - TT
     - +907.2
     - +14.2
   * - shift
     - FF
     - +916.6
     - +6.7

No endpoint fails. The setup slack at SS (+5.4 ps) and the hold slack at FF
(+6.7 ps) equal those of the sign-off run of ``signoff/wte_eco.toml`` on the
same database, although these reports use OpenROAD's own extraction. The
shift mode's worst setup endpoint is the asynchronous set of the register
port's reset synchronizer (887.1 ps); its clocked paths have over 3.5 ns.
The worst hold path at FF runs from a register's output into the scan input
of the next register on its chain (``g_layer[3].u_layer.u_write.mixed``),
which is timed in the functional mode too.

Mean clock arrival at the clock pins, from the port, at SS / TT / FF:
``core_clk`` 409.7 / 298.0 / 235.3 ps over 17,740 pins, ``reg_clk`` 428.6 /
311.4 / 243.3 ps over 85 pins. The Liberty views' clock tree arcs for the
rising edge at SS: ``core_clk`` 250.1 to 357.0 ps, ``reg_clk`` 360.6 to
378.0 ps; they have no driver on the clock pin, which the reports have.

What it decided
---------------

The clock latency and port timing figures of the integration notes, section
Clocks and port timing, come from this run. The first version of the report
script printed the worst slack clipped at 0 and only the first path group's
paths (the register port's, with hundreds of ps of slack); it now gives the
worst slack itself, each path group's worst endpoint and the two worst paths
of each clock.

What was not done
-----------------

The views were not read back into a top-level timing run, and were not
compared with the block's own timing beyond the worst slacks above.
