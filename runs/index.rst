Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis, N = 24
     - synthesis
     -
     -
     -
     -
     -
     - 10,926 cells and 659 RAM
     - first_synthesis
   * - placement 1, N = 24
     - detailed placement
     - -133.1
     - -19,091
     - -0.8
     -
     -
     - 12,614
     - trial_placement
   * - synthesis, N = 16
     - synthesis
     -
     -
     -
     -
     -
     - 8,350 cells and 659 RAM
     - first_synthesis
   * - placement 2, N = 16
     - detailed placement
     - -49.1
     - -65.3
     - -4.5
     -
     -
     -
     - trial_placement
   * - placement 3, N = 16
     - detailed placement
     - -41.8
     - -643.2
     - +1.5
     -
     -
     -
     - trial_placement
   * - placement 4, N = 16
     - detailed placement
     - -22.6
     - -445.9
     - -0.4
     -
     -
     -
     - trial_placement
   * - placement 5, N = 16 (RTL fold)
     - detailed placement
     - -27.8
     - -768.9
     - -0.5
     -
     -
     -
     - trial_placement

   * - first full pass, clock tree
     - clock tree with repair
     - +0.16
     - 0
     - +14.8
     -
     -
     - 10,116
     - first_full_pass
   * - first full pass, global route
     - global route with repair
     - +0.13
     - 0
     - +11.3
     - none
     -
     - 10,132
     - first_full_pass
   * - first full pass, detailed route (8 threads)
     - stopped in the router's second iteration
     -
     -
     -
     -
     - 38,204 after the first iteration
     -
     - first_full_pass
   * - first full pass, detailed route (14 threads, two iterations)
     - routed and extracted
     - -31.6
     - -1,490
     - +2.5
     -
     - 12,589
     - 10,132
     - first_full_pass
   * - global route trial, more adjustment on M2 and M3
     - global route, no repair
     -
     -
     -
     - none
     -
     -
     - first_full_pass
   * - first full pass, sign-off run on the routed database
     - sign-off (FAIL)
     - -31.5
     - -1,490
     - +5.4
     -
     - 12,185 router and 1,028 deck markers
     - 9,245
     - first_full_pass
   * - grid study on the first pass's database
     - sign-off ``ir`` only
     -
     -
     -
     -
     -
     -
     - grid_study
   * - second full pass, placement
     - detailed placement
     - -55.3
     - -5,089
     - +0.3
     -
     -
     - 9,435
     - second_full_pass
   * - second full pass, clock tree
     - clock tree with repair
     - +38.9
     - 0
     - +14.6
     -
     -
     - 10,146
     - second_full_pass
   * - second full pass, global route
     - global route with repair
     - +35.5
     - 0
     - +14.8
     - none
     -
     - 10,163
     - second_full_pass
   * - second full pass, detailed route
     - three of four router iterations, then stopped
     -
     -
     -
     -
     - 30,520, 10,015 and 9,284 after the first three iterations
     -
     - second_full_pass
   * - third full pass (new grid), global route
     - global route with repair
     - +35.3
     - 0
     - +14.9
     - none
     -
     - 10,147
     - third_full_pass
   * - fourth full pass (trunk rule at default width), global route
     - global route with repair
     - +35.1
     - 0
     -
     - none
     -
     - 10,160
     - fourth_full_pass
   * - fourth full pass, detailed route
     - two router iterations, stopped in the third
     -
     -
     -
     -
     - 23,206 and 6,254 after the first two iterations
     -
     - fourth_full_pass
   * - placement trial at density 0.52 (turned RAMs)
     - detailed placement
     - -49.6
     - -3,318
     - +0.8
     -
     -
     - 9,505
     - fifth_full_pass
   * - fifth full pass (upright RAMs, density 0.52), placement
     - detailed placement
     - -74.2
     - -5,253
     - +0.3
     -
     -
     - 9,527
     - fifth_full_pass
   * - fifth full pass, clock tree
     - clock tree with repair, chains reordered
     - +34.0
     - 0
     - +5.9
     -
     -
     - 9,989
     - fifth_full_pass
   * - fifth full pass, global route
     - global route with repair
     - +35.8
     - 0
     -
     - none
     -
     - 10,004
     - fifth_full_pass
   * - fifth full pass, detailed route
     - three router iterations, stopped in the fourth by the landing
     -
     -
     -
     -
     - 18,856, 3,309 and 2,875 after the first three iterations
     -
     - fifth_full_pass
   * - sixth full pass (leaves of 16), clock tree
     - clock tree with repair, on the fifth pass's placement
     - +35.3
     - 0
     - +14.9
     -
     -
     - 9,997
     - sixth_full_pass
   * - sixth full pass, global route
     - global route with repair
     - +31.8
     - 0
     - +9.7
     - none
     -
     - 10,013
     - sixth_full_pass
   * - seventh full pass (clock nets on the default rule), global route
     - global route with repair, on the sixth pass's tree
     - +36.4
     - 0
     - +14.7
     - none
     -
     -
     - seventh_full_pass
   * - seventh full pass, detailed route
     - routed to 0 violations in 7 iterations, 23 minutes on 14 threads
     -
     -
     -
     -
     - 16,511, 2,874, 2,448, 53, 1, 1, 0
     -
     - seventh_full_pass
   * - seventh full pass, sign-off
     - ECO round (nothing to repair), GDS, views, sign-off run, own checks
     - +14.3
     - 0
     - +2.5
     -
     - 0 router markers; deck passes on 58 windows
     - 9,108
     - seventh_full_pass
   * - eighth full pass (scan stitch fix), routed and signed off
     - clock tree, global route, routed to 0 violations in 26 minutes, ECO round, GDS, sign-off
     - +12.2
     - 0
     - +5.9
     - none
     - 0 router markers, 0 judged deck markers
     - 9,109
     - eighth_full_pass
   * - first release attempt (commit e72d797), routed
     - routed to 0 violations in 30 minutes; the ECO round stopped with DRT-1231 in its incremental route
     - -14.5
     - -171.0
     - +8.3
     - none
     - 0 router markers before the ECO round
     -
     - first_release_attempt
   * - release 1.0 run (commit 8bcd5c9), routed
     - placement, clock tree and global route with repair; routed to 0 violations in 28 minutes
     - -5.1
     - -8.4
     - +8.9
     - none
     - 0 router markers
     -
     - release_run
   * - release 1.0 run, ECO round and sign-off
     - ECO repair and full reroute (0 violations in 8 iterations), GDS, views, sign-off, own checks
     - +6.1
     - 0
     - +9.0
     - none
     - 0 router markers, 0 judged deck markers
     - 8,974
     - release_run
   * - first pass with the register copies (commit 99564cf), placement
     - synthesis (6,518 flops, 59,757 cells), placement with no repair needed
     - +48.7
     - 0
     - -6.5
     -
     -
     -
     - copies_pass
   * - first pass with the register copies, routed
     - clock tree and global route with repair to 55 ps; routed to 0 violations in 7 iterations
     - -7.4
     - -14.9
     - +8.6
     - none
     - 0 router markers
     -
     - copies_pass
   * - first pass with the register copies, ECO round and sign-off
     - incremental ECO round (23 cells, 74 nets), GDS, views, ``make record``, own checks
     - +12.1
     - 0
     - +8.7
     - none
     - 0 router markers, 0 judged deck markers
     - 9,073
     - copies_pass
   * - second pass with the register copies (via C at global route), routed
     - the first pass's tree; global route with via C and repair to 55 ps; routed to 0 violations
       in 5 iterations
     - +36.1
     - 0
     - +8.5
     - none
     - 0 router markers
     -
     - via_capacitance_pass
   * - second pass with the register copies, ECO round and sign-off
     - incremental ECO round (1 cell, 2 nets), GDS, views, ``make record``, own checks
     - +36.2
     - 0
     - +8.5
     - none
     - 0 router markers, 0 judged deck markers
     - 9,089
     - via_capacitance_pass
   * - clock trim trial on the via C pass's tree
     - ``flow/clock_trim.tcl`` on ``4_cts.odb`` in a session of its own, no repair; skew 71.9 to 48.5 ps
       (placement estimate)
     -
     -
     -
     -
     -
     -
     - clock_trim
   * - release 1.1, first release run (commit ed11f0c)
     - ``make signoff`` from a fresh clone; SIGNOFF PASS; clock skew 77.5 ps and M7's C +10.7% miss
     - +36.2
     - 0
     - +8.5
     - none
     - 0 router markers, 0 judged deck markers
     - 9,089
     - release_1_1_first_run
   * - release 1.1 (commit 562e883)
     - ``make signoff`` from a fresh clone, with the clock trim; SIGNOFF PASS; every own check passes,
       clock skew 52.2 ps
     - +38.6
     - 0
     - +7.5
     - none
     - 0 router markers, 0 judged deck markers
     - 9,091
     - release_1_1
   * - spare cells at placement
     - ``make place`` with 396 spare cells in 36 groups, ``make check``, the early sign-off run
       (SIGNOFF PARTIAL, 5 of 5 passed)
     - +50.8
     - 0
     - -6.7
     -
     -
     - 9,496 (38 of it spares)
     - spare_cells
   * - release 1.2 development pass
     - detailed route, 0 violations (ECO round and sign-off not run)
     - +22.8 at global route
     - 0
     - +15.0
     -
     - 0
     - 8,731.0 at global route
     - area_pass_1_2
   * - release 1.2 second development pass, scan enable tree
     - ``make eco`` and ``make record``; SIGNOFF PASS; every own check passes but layer RC (M5
       +7.0%, M7 +18.4%)
     - +35.8
     - 0
     - +5.0
     - none
     - 0 router markers
     - 8,800 (39 of it spares)
     - area_pass_1_2_routed
   * - release 1.2 third development pass, layer RC refitted
     - ``make eco`` and ``make record``; SIGNOFF FAIL on one pin's capacitance at TT and FF
       (23.70 fF against 23.04); every own check passes
     - +30.8
     - 0
     - +10.1
     - none
     - 0 router markers
     - 8,799 (39 of it spares)
     - area_pass_1_2_routed
   * - release 1.2 fourth development pass, capacitance judged in both corners
     - ``make eco`` from an empty build folder and ``make record``; SIGNOFF PASS; every own check
       passes
     - +31.8
     - 0
     - +10.1
     - none
     - 0 router markers
     - 8,799 (39 of it spares)
     - area_pass_1_2_routed
   * - release 1.2 run, commit 0cca8af
     - ``make signoff`` from a fresh clone; SIGNOFF PASS; every own check passes; exit status 0
     - +31.8
     - 0
     - +10.1
     - none
     - 0 router markers
     - 8,799 (39 of it spares)
     - release_1_2
   * - release 1.3 throttle ECO, second mapping
     - ``make throttle-eco``; the flow's final report only
     - -11.3
     - -11.3
     -
     - none
     - 0 router violations
     - 8,799 (39 of it spares)
     - throttle_eco_pass
   * - release 1.3 development pass, throttle ECO third mapping
     - ``make throttle-eco`` and ``make record``; SIGNOFF PASS for the base and for the ECO;
       the ECO database's own checks pass
     - +28.4
     - 0
     - +10.0
     - none
     - 0 router violations
     - 8,799 (39 of it spares)
     - throttle_eco_pass
   * - release 1.3 run, commit d4e4bf2
     - ``make signoff`` from a fresh clone; SIGNOFF PASS for the base and for the throttle ECO;
       every own check on both passes; exit status 0
     - +31.8 base, +28.4 ECO
     - 0
     - +10.1 base, +10.0 ECO
     - none
     - 0 router violations
     - 8,799 (39 of it spares)
     - release_1_3
   * - trial placement at 1.176 ns, commit 30400f5
     - ``make place``; the endpoint histogram and the worst path of each class
     - +11.6
     - 0
     - -13.0
     - none
     -
     - 8,358
     - trial_placement_850
   * - lockstep against release 1.3's function
     - ``make lockstep`` at seeds 1 and 2 and ``make lockstep-mutant``; no difference, 19 of 19
       mutants reported
     -
     -
     -
     -
     -
     -
     - lockstep_release_1_3
   * - lockstep with the ready and lane repair, commit e5fb652
     - ``make lockstep`` at seeds 1 and 2 and ``make lockstep-mutant``, the reference with the
       repair's RTL diff; no difference, 19 of 19 mutants reported
     -
     -
     -
     -
     -
     -
     - lockstep_release_2_1
   * - first development pass at 1.176 ns, commit 30400f5
     - ``make eco``, ``signoff run`` (only ``record`` fails), the own checks (M7's C misses)
     - +16.5
     - 0
     - +11.7
     - none
     - 0 router violations
     - 8,831 (39 of it spares)
     - first_full_pass_850, route_loss_850
   * - release 2.0 development pass, commit 4b98da5 (record at 356a464)
     - ``make eco``, ``make record`` (SIGNOFF PASS), the own checks (all pass)
     - +14.4
     - 0
     - +12.5
     - none
     - 0 router violations
     - 8,843 (39 of it spares)
     - second_pass_850
   * - static drop map of the first development pass at 1.176 ns
     - ``scripts/drop_map.py`` on sign-off's ir outputs; OpenROAD's analysis on copies with other
       feeds and straps
     -
     -
     -
     -
     -
     -
     - drop_map_850
   * - release 2.0 run, commit 356a464
     - ``make signoff`` from a fresh clone; SIGNOFF PASS at 1.176 ns; every own check passes;
       exit status 0
     - +14.4
     - 0
     - +12.5
     - none
     - 0 router violations
     - 8,843 (39 of it spares)
     - release_2_0
   * - repaired design's development pass, commit f7cb0c5 (sign-off at 113c40e)
     - ``make signoff``, ``signoff run`` and ``--record`` (SIGNOFF PASS), the own checks (layer RC
       and stage margins miss)
     - +17.7
     - 0
     - +7.2
     - none
     - 0 router violations
     - 9,022 (38 of it spares)
     - development_pass_2_1
   * - release 2.1 run, commit a29d743
     - ``make signoff`` from a fresh clone; SIGNOFF PASS at 1.176 ns; the own checks pass but for
       layer RC and stage margins (``signoff/pending``); exit status 2
     - +17.7
     - 0
     - +7.2
     - none
     - 0 router violations
     - 9,022 (38 of it spares)
     - release_2_1
   * - leading-port pass, commit 4545333
     - ``make signoff`` from a fresh clone, started as a release run; SIGNOFF FAIL on ``record``
       alone (wire 3.2% above release 2.1's); own checks fail on layer C on M7 (+5.7%) and stage
       margins; exit status 2
     - +11.5
     - 0
     - +10.4
     - none
     - 0 router violations
     - 9,201 (38 of it spares)
     - leading_port_pass
   * - release 2.2 run, commit 0982480
     - ``make signoff`` from a fresh clone; SIGNOFF PASS at 1.176 ns with ``record`` passing; the own
       checks pass but for stage margins (``signoff/pending``); exit status 2
     - +11.5
     - 0
     - +10.4
     - none
     - 0 router violations
     - 9,201 (38 of it spares)
     - release_2_2
   * - release 2.3 run, commit 508ad0c
     - ``make signoff`` from a fresh clone; SIGNOFF PASS at 1.176 ns with ``record`` passing; the own
       checks pass but for stage margins (``signoff/pending``); exit status 2
     - +6.9
     - 0
     - +8.9
     - none
     - 0 router violations
     - 9,278 (38 of it spares)
     - release_2_3

Setup is at the slow corner and hold at the fast corner, in mode ``func``, with ideal clocks
before the tree, estimated parasitics up to global route and OpenRCX extraction after detailed route. Areas are standard-cell areas from the flow's reports.
