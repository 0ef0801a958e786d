views-3: views, timing reports and read-back of the hand-off that make builds
=============================================================================

What was run
------------

In the clean checkout of run rebuild-2 (commit 3a9db06), on its
leakage-recovery ECO database, after ``make signoff`` had ended:

* ``make views timing-reports`` (11 min, one session at a time): the views
  as in run views-2, and the timing reports at SS, TT and FF in both modes.
* ``runs/views_excerpt.py build/wte > runs/views-3.txt``: the committed
  excerpt, to be compared with runs/views-2.txt (tree-3's hand-off).
* ``make views-readback`` (about 3 minutes): the Liberty views read back
  into a top level and compared with the block's flat timing, against the
  margins of the integration notes (run readback-1).

Results
-------

Worst slack of the timing reports (ps): func setup +4.7 at SS, hold +12.7
at FF; shift setup +894.2 at SS, hold +12.7 at FF; no failing endpoint.
Mean clock arrival, SS / TT / FF: ``core_clk`` 297.4 / 229.6 / 193.6 ps
over 17,924 pins (views-2: 298.6 / 230.6 / 194.6), ``reg_clk`` 318.3 /
231.3 / 181.7 ps (views-2: 318.0 / 231.0 / 181.5). Liberty clock tree arcs
at SS: ``core_clk`` 194.4 to 302.2 ps (views-2: 195.5 to 300.4), ``reg_clk``
247.1 to 279.1 ps (views-2: 246.9 to 279.3).

Port figures of the Liberty views against views-2, over the 144 figures of
runs/views-2.txt: the largest change is ``scan_out``'s latest output at SS,
44.4 ps earlier (487.5 ps against 531.9 ps). Against the top level, the
largest changes are ``fetch_tvalid``'s setup time at SS, 9.0 ps longer
(124.4 against 115.4 ps), and ``fetch_tready``'s earliest output at SS,
8.9 ps earlier (452.2 against 461.1 ps); every other port figure moved by
at most 7.3 ps in the top level's disfavour.

The read-back fails at FF by 0.1 ps:

::

   input hold: worst 15.1 ps at scan_in[5] (flat -110.8, view -95.8), bound 15 ps: FAIL
   VIEWS-READBACK FAST FAIL
   VIEWS-READBACK FAIL

Worst optimism of the views over the block's flat timing (ps), input setup
/ input hold / output setup / output hold: SS 31.4 / 25.3 / 16.2 / 68.1
(bounds 35 / 30 / 20 / 70), TT 23.6 / 18.7 / 13.7 / 47.6 (25 / 20 / 15 /
50), FF 19.2 / 15.1 / 12.0 / 37.3 (20 / 15 / 15 / 40). Readback-1 on
views-2 gave 14.8 ps at the same pin at FF.

What it decided
---------------

The integration notes' margins were set from tree-3's views, with 0.2 ps
to spare on the input hold at FF; the database that ``make`` builds needs
0.1 ps more on ``scan_in``. The failure stays as a listed miss (README, Open
items): the margins are not changed, and the views still carry none of the
derates, the cause found in readback-1. The integration notes give these
figures beside views-2's.
