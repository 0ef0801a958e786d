First ECO on the routed database (stopped)
==========================================

Run eco-1 tried to repair the two open checks of route-2 on its routed
database, as a scripted stage (``make eco``: ``flow/eco_shift.tcl``, then
``flow/eco_func.tcl``). The scripts are those committed with this record,
except that the functional session's timing report then left ``scan_en``
free; it now holds it low. Parasitics come from
OpenRCX on the routed wires, the same for both corners. The shift session's
own timing before its repairs equalled sign-off's to the picosecond at SS
(hold -195.7 ps, TNS -7,805.7 ps) and read -123.7 ps at FF against
sign-off's -125.5 ps.

First session, scan shift constraints
-------------------------------------

* Hold repair to a margin of 10 ps, with the hold cells freed: 706
  endpoints below the margin, and hold at SS and FF met after it. Its
  summary counted 2 hold buffers, but the area grew 0.3% and the session
  ended with 763 new or changed cells: 728 from this repair, 23 moved clock
  buffers and 12 new ones. 1,428 nets lost their wires for the router.
* Clock leaves whose worst pin read over 55 ps at SS: 23 leaf buffers were
  moved to the centre of their registers, and 12 of those leaves, whose
  registers spread over more than 20 um, were split in two halves, each
  with a BUFx12 of its own on the same input net.
* Incremental global routing of the changed nets: one overflow on M2
  (usage 1.08%).

Second session, functional constraints
--------------------------------------

* Timing at its start, with ``scan_en`` held low (read again with the
  report as it now stands): setup -9.7 ps at SS, as sign-off; hold -14.3 ps
  at SS and -35.5 ps at FF, where route-2 had -0.5 ps. The first session's
  moved leaves changed clock arrivals, and their nets have no extracted
  parasitics until routed.
* Setup repair to a margin of 10 ps with ``scan_en`` held low: 6 endpoints
  below the margin, 3 cells changed in Vt and 1 buffer added; the repair
  could not bring every endpoint to the margin.
* Hold repair to 10 ps: 93 hold buffers. 97 cells new or changed, 192 nets
  to route again; incremental global routing without overflow.
* The session's printed setup figures (-682 ps at SS) left ``scan_en``
  free, so they hold the scan enable's paths at the functional period; the
  report now holds it low, as sign-off's func mode does.

Detailed route
--------------

The detailed router on 12 threads started from the routed database with
the changed nets unrouted. Its first pass needed 20.8 GB at 10% of the die
(1 min 49 s) and 34.8 GB at 20% (6 min), against 10.9 and 20.1 GB for the
full route of route-2 at the same points, and the process stood at 42 GB
of the machine's 47 GB, so it was stopped before the kernel's out-of-memory
handler would end it. A second start with ``MALLOC_ARENA_MAX=2``, to see
whether the growth was the allocator's, spent ten minutes in pin access
(3.5 minutes before) and was stopped as well. No ECO database, GDS or
sign-off run exists.

What follows from this run: the repairs themselves work on the routed
database in both modes, but a full detailed route over a routed database
does not fit this machine. The next attempt routes the changed nets with
the rest of the wiring held: either the held nets made special for the
session, or a detailed route started from the global route database with
the ECO's cells in it, which takes the 2 h 30 min of route-2 again.
