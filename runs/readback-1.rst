readback-1: the hand-off views read back into a top level
=========================================================

What was run
------------

On the views of run views-2 (release 1.1's hand-off database, the
leakage-recovery ECO on run tree-3's closed database), with the check of
this commit:

* ``make views-readback`` (tests/views_readback/run.sh, about 2 minutes):
  for each of SS, TT and FF, two OpenSTA sessions of one corner each. One
  reads the block's Liberty view as the only cell of a top level whose
  ports join the block's pins one to one (tests/views_readback/top.py
  writes it from the hand-off netlist's port list); the other reads the
  hand-off netlist with the corner's SPEF. Both take the functional mode's
  view SDC with each port delay counted from the clock at the block's clock
  port, clocks propagated; the view session leaves out the derates.
  tests/views_readback/compare.py takes the view's slack minus the flat
  slack at every port bit and check, and bounds it.
* Three diagnostic runs at FF with a scratch copy of readback.tcl (not
  committed): the flat timing without the derates, the view with the
  derates, and the path reports of ``fetch_tdata[39]`` and
  ``pixel_tdata[0]`` on both sides.
* The check on a bad input: a views folder in which the FF view is the SS
  view (the fault of a view written with several corners loaded).

Results
-------

730 port checks compared at each corner (the clock and reset pins left
out; the ignored bits have no path on either side). View slack minus flat
slack, worst over the ports (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - SS
     - 31.3 (``pixel_tready``)
     - 24.7 (``scan_in[5]``)
     - 16.7 (``fetch_space[3]``)
     - 67.9 (``scan_out[0]``)
   * - TT
     - 23.4 (``pixel_tready``)
     - 18.2 (``scan_in[5]``)
     - 14.1 (``fetch_space[3]``)
     - 47.6 (``scan_out[0]``)
   * - FF
     - 19.1 (``pixel_tready``)
     - 14.8 (``scan_in[5]``)
     - 12.4 (``fetch_space[3]``)
     - 37.2 (``scan_out[0]``)

Every difference is positive: the views are optimistic at every port and
corner. At FF, input hold 9.4 to 14.8 ps, output hold 23.5 to 37.2 ps.

Causes, from the diagnostic runs at FF:

* Derates. With the derates left out of the flat timing too, every input's
  setup and hold slack equals the view's (differences under 0.05 ps), so
  ``write_timing_model`` writes the views without the constraints'
  derates. On ``fetch_tdata[39]`` at SS the view's hold time is 47.3 ps;
  the flat path needs 71.2 ps, most of it the late derate on the 300 ps of
  clock tree.
* Clock-to-output. Each output has one arc for each edge, the latest. The
  flat timing without derates gives ``pixel_tdata[0]`` a falling output at
  254.0 ps at the earliest; the view's falling arc gives 272.9 ps, which the
  top level then reads for hold too. Without derates, the outputs' hold is
  12 to 25 ps better in the view, and their setup 6 to 7 ps worse.
* Derating the view's arcs in the top level as the constraints do left the
  inputs' differences as they were (the setup and hold times are
  constraints, which a derate does not scale) and lowered the outputs' hold
  optimism at FF to 11.9 to 23.4 ps.

Taking the port delays from the clock pin rather than from a register
makes many flat slacks negative (``fetch_space[3]`` setup -161.9 ps at SS);
these are not sign-off slacks, and only their differences are judged.

The bad input fails: with the SS view read as the FF view, ``make
views-readback``'s FF comparison reports output hold 297.3 ps optimistic at
``fetch_space[3]`` (bound 40), input hold 54.0 ps at ``fetch_tdata[59]``
(bound 15), input setup 39.0 ps (bound 20): VIEWS-READBACK FAIL, exit 1.

What it decided
---------------

The integration notes, section Clocks and port timing, give the top level
margins on the block's ports that bound these figures (SS 35 / 30 / 20 / 70
ps, TT 25 / 20 / 15 / 50, FF 20 / 15 / 15 / 40, for input setup, input
hold, output setup and output hold), and compare.py holds the same bounds,
so that a later view that is more optimistic fails the check.

What was not done
-----------------

Views that carry the derates, or an earliest and a latest clock-to-output,
were not written; the margins stand in for them. The comparison covers the
functional mode only, with no driving cell on the ports, as the views are
written. Flat timing of a real top level with the block was not run.
