Seventh full pass: clock nets on the default rule
=================================================

Run: ``make route`` and then ``make eco`` with the flow of commit 45f1d9f (router on 14 threads, the rest on 8),
in a build folder whose placement and clock tree were made with the same stage inputs as the sixth pass
(``3_place.odb`` MD5 ``0d86667b`` and ``4_cts.odb`` MD5 ``5bc38ea0``, equal to the sixth pass's to the byte). The
only change from the sixth pass is that the clock trunk nets no longer get the double-spacing rule before global
route (runs/router_time.rst).

The tree's database was kept across one edit of a comment in the clock tree section of ``flow/backend.mk``
(commit 45f1d9f), which changes that stage's key but not what the stage does; its date was renewed by hand so that
the stage was not run again.

Global route
------------

Setup +36.4 ps and hold +14.7 ps after repair (155 hold buffers added), no overflow, 662,135 um of wire, M2 and M3
at 59.8% and 57.2% after the layer adjustments.

Detailed route
--------------

The router ended at 0 violations after 7 iterations in 22 minutes 49 seconds (4.5 CPU hours), and ``make route``,
with global route and fill, took 44 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - time (14 threads)
     - violations
     - fifth pass (trunk rule)
   * - 0
     - 7 min 17 s
     - 16,511
     - 18,856 (47 min)
   * - 1
     - 7 min 44 s
     - 2,874
     - 3,309 (58 min)
   * - 2
     - 5 min 34 s
     - 2,448
     - 2,875 (40 min)
   * - 3
     - 1 min 50 s
     - 53
     -
   * - 4 to 6
     - 18 s
     - 1, 1, 0
     -

Peak memory was 13.3 GB against 28.5 GB. The routed block has 533,376 um of wire and 767,293 vias.
