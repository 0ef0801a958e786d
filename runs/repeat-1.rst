repeat-1: the clock tree stage made to repeat, and the routing marker probed
============================================================================

What was run
------------

Two items left open by run rebuild-1, on its build folder (a clean clone of
07ace0e; its databases are kept outside the repository):

* flow/clock_tree.tcl now visits the clock gates sorted by instance name
  instead of by the text of their OpenDB handles, which is a memory address.
  Two copies of rebuild-1's build folder up to placement (its
  ``3_3_place.odb`` is byte-identical to tree-3's, runs/rebuild-1.rst) each
  ran ``make cts`` and then ``make global-route`` with this commit's flow,
  side by side at the Makefile's 8 threads each, and the databases were
  compared by SHA-256.
* ``make clock-report`` on the first copy's clock tree database.
* ``drt::check_drc`` (the detailed router's own checker) on rebuild-1's
  databases, each in a session of its own (the three box checks side by
  side, the whole-die check alone on the machine): a 15 x 12 um box around the marker that sign-off found, on
  ``5_2_route.odb``, ``5_3_eco.odb`` and ``5_4_vt.odb`` (1 thread each);
  and the whole die of ``5_2_route.odb`` (245.754 x 165.510 um) as twenty
  boxes of 51 x 51 um at a pitch of 50 um, in one session at 8 threads.
* ``detailed_route`` on rebuild-1's ``5_2_route.odb`` with the wires of
  one net of the marker (``_011133_``) destroyed and every other net's
  wires kept, access points removed as in flow/eco_route.tcl, 12 threads,
  jemalloc: a test of whether the router can route the nets of a marker
  again without routing the die.

Results
-------

The clock tree stage now repeats. Both copies wrote byte-identical
``4_cts.odb`` and ``4_cts_func.odb`` (about 12 min for the two sessions
in each copy; 501 gates with 184 clones, 80 trunk buffers, 1,291 leaves
on core_clk, the same counts as tree-3 and rebuild-1; shift hold repaired
to 0.0 ps at SS and FF). Its
tree differs from tree-3's and rebuild-1's only in the order in which
the gates were visited, so the clones' names and places differ; no
layout from this tree has been routed or signed off.

``make clock-report`` on the first copy's ``4_cts.odb`` gives, line for
line, the same report as tree-3's clock tree database (only the
database's path differs), though the two databases differ byte for byte:
core_clk's mean arrival at SS 320.9 ps over 17,415 registers (265.0 to
362.1 ps), clock power at TT on the workload 4.390 mW (12.319 mW with
default activity), 4,641 hold cells. The global route
of the two copies is compared below.

The marker is the detailed route's own: the 15 x 12 um box finds the one
corner spacing on M3 between ``_011133_`` and ``scan_enable_0_761_net`` at
(222.570, 85.793) um on ``5_2_route.odb``, and the same one on the two
ECO databases after it (24 s and 2.55 GB each). The detailed router had
ended its passes with 0 violations.

The whole die in boxes took 5 min 10 s at 14.0 GB peak and reported 909
markers (356 end-of-line keep-out on M2, 163 on M3, 93 metal spacing on
M2, and so on), against the one that sign-off's routing check reported on
the final database of the same route. The checker cuts a box into tiles
of its own, and 'signoff help layout' states that a bare
``drt::check_drc`` reports false markers at its tiles' edges: many of the
909 lie on lines of a grid about 8 um apart (x = 31.93 um, y = 39.87 to
39.89 um in the first box). A box of 13 x 13 um inside the first
51 x 51 um box reports exactly the 11 markers that the large box reported
in its area, so the checker's tiles follow a fixed grid and a shifted box
does not tell the false markers from the true ones. The project has no
check of its own that does, so the raw count cannot stop a build.

The router cannot route only the nets of a marker. With one net's wires
destroyed and every other net's kept, ``detailed_route`` ran pin access,
then track assignment over 478,793 vertical and 345,485 horizontal wires
(every guide of the die, not one net), and entered its first pass over
the whole die at 18.1 GB; it was stopped after 4 minutes. A repair of a
marker therefore costs a route of the whole die (1 h 42 min on rebuild-1),
as the closure ECO's second route does (flow/eco_route.tcl).

Global route of the two copies
------------------------------

Both copies wrote byte-identical ``5_1_grt_shift.odb`` and
``5_1_grt.odb`` (about 12 min for the two sessions): no overflow,
763,758 um of global route, 100 hold buffers added, no negative setup or
hold slack at SS or FF in either mode, 109,032 cells (tree-3: 109,039).

What it decided
---------------

The clock tree stage is fixed to visit gates by name, so that a clean
``make signoff`` builds the same databases each time; the next clean
rebuild is the first full build of this tree, and about 4 hours long
(rebuild-1), which did not fit in the rest of this session. A stage after
detailed routing that finds and repairs markers is not built: detection
needs a filter of the checker's false markers, and repair needs a route of
the whole die. Whether a clean rebuild passes sign-off's routing check
rests, as before, on the route that its own tree gives; tree-3's route had
no marker, rebuild-1's had one.
