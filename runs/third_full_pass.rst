Third full pass, through global route
=====================================

Run: ``make grt NUM_CORES=6`` with the flow of commit 40d460c, which adds the new supply grid
(M8 and M9 mesh, M6 and M7 straps over each RAM) of the grid study to the second pass's flow.
It ran beside the second pass's router and stopped at global route, since two routers do not fit
in the machine's memory together.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - hold buffers
   * - placement (ideal clock)
     - -33.7
     - -1,434
     - +0.0
     - 9,446
     -
   * - clock tree, after repair
     - +33.3
     - 0
     - +14.8
     - 10,137
     - 2,884
   * - global route, after repair
     - +35.3
     - 0
     - +14.9
     - 10,147
     - 139

The grid's RAM straps cost nothing visible at global route. Demand and usage per layer are within
1% of the second pass's (M2 157,582 units, 53.7%), with no overflow, and the estimated wire
length is 638,528 um against 642,258 um.

Placement again differs from the last pass by more than its inputs explain (-33.7 ps here,
-55.3 ps in the second pass). The repair after the tree resized 509 cells, 442 of them to a
faster Vt, and hold repair needed 2,884 buffers against 4,548.

``scripts/clock_report.tcl`` on the tree's database reads 71.9 ps of skew at SS (latest flop
``rf_arbiter.budget[3]``) against 57.6 ps in the second pass, so the tree misses the 62 ps bound
again. The builder's result moves by some 15 ps between passes with the same settings.

Detailed routing, the GDS and sign-off were not run on this pass.
