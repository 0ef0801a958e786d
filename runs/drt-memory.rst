Detailed router memory
======================

The detailed router peaked at 38.4 GB on 12 threads in route-2, and the
ECO's route over the routed database (eco-1) stood at 42 GB of the
machine's 47 GB when it was stopped. The first pass of the router was timed
again on route-2's global route database (``detailed_route -droute_end_iter
1``, stopped during the pass), with resident memory sampled every 5 s.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - allocator
     - 10% of pass 1 (GB)
     - 20% (GB)
     - 30% (GB)
     - peak to 40% (GB)
   * - route-1
     - 8
     - glibc
     - 14.1
     - 23.2
     - 27.4
     - 27.5
   * - route-2
     - 12
     - glibc
     - 11.3
     - 20.8
     - 24.9
     - 25.1
   * - memory-4t
     - 4
     - glibc
     - 10.1
     - 19.4
     -
     - 24.1 (to 22%)
   * - memory-jemalloc
     - 12
     - jemalloc
     - 11.3
     - 19.9
     - 8.0
     - 24.2

Memory does not follow the thread count: four threads need as much as
twelve at the same point of the pass. Before the pass the router holds
2.8 GB, with the 1,088,575 guides, the power grid's shapes and the pin
access already loaded, so none of those is the cause. The growth comes
with the route workers. The router cuts the die into clips of its 431 by
290 global cells (0.57 um each) and routes them in batches. The figures fit
a batch whose workers are all built before any is freed, at about 17 GB
here whatever the thread count; the router's source was not read to
confirm this.

With jemalloc in place of glibc's allocator, resident memory fell back to
5 to 8 GB at the end of each batch (22.2 GB at 417 s, then 5.7 GB at 447 s)
instead of staying up. glibc keeps the freed blocks of each batch in its
per-thread arenas, so its resident size climbs from batch to batch, to
33 GB at the end of the first pass and 38.4 GB in later passes. Limiting
glibc to two arenas (eco-1's retry) lowered it, but made pin access three
times slower.

The flow now loads jemalloc (Debian's ``libjemalloc2``) into every session
that routes in detail, and keeps 12 threads for the router. In run close-1
the detailed route then peaked at 32.8 GB resident (sampled every 10 s; the
router's own figure 32.3 GB) at the end of its first pass, held 3 to 7 GB
between passes where glibc had held 31 to 35 GB, and left at least 12.3 GB
of the machine available while three other sessions ran beside it. It
ended after six passes with no violation in 2 h 29 min.

A lower top layer was also tried, but the router already takes M7 as its
top layer from ``set_routing_layers`` and refuses ``-top_routing_layer``
(DRT-0510).
