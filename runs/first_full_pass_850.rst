First development pass at 1.176 ns
==================================

Run: ``make eco`` on the trial placement's build (commit 30400f5: the 850 MHz constraints and the
throttle folded into the RTL, every flow setting as in release 1.2), on 8 threads with the router on
14, then ``signoff run signoff/dorris_iq.toml`` on the ECO round's final database and the own
checks (``make own-checks``) against that run. From the placement's end to the final GDS it took
about 62 minutes: the tree 22 (its setup repair 10 and hold repair 4), global route 18.5 (its
repair 11), detailed routing 11, and the finish and the ECO round with its GDS about 10.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - standard cells
     - cell area (um2)
     - release 1.3 base at 1.25 ns: setup (ps)
   * - placement (ideal clocks)
     - +11.6
     - -13.0
     - 59,314
     - 8,358
     - +34.5
   * - clock tree, after repair
     - +55.0
     - +13.8
     - 63,503
     - 8,892
     - +53.0
   * - global route, after repair
     - +22.4
     - +14.9
     - 63,681
     - 8,909
     - +51.3
   * - routed and extracted
     - +16.9
     - +10.4
     - 63,681
     - 8,909
     - +30.8
   * - ECO round (1 cell, 2 nets)
     - +16.9
     - +10.4
     -
     -
     - +31.8
   * - sign-off
     - +16.5
     - +11.7
     - 60,603 without spares
     - 8,831
     - +31.8

The repair after the tree aims 55 ps above zero and reached it. Global route's estimate then read
-14.1 ps before its repair, and the repair stopped at +22.4 ps with 70 endpoints under its margin.
Its last worst endpoints were a queue entry's clock-gate enable and the ``rfr_tag`` registers.
Routing lost 5.5 ps on the worst slack against that estimate (20.5 ps in release 1.2), but the routed
worst path itself lost 19.9 ps and the 50 worst paths 16.8 ps on average, since global route's
worst endpoint gained in routing. The loss lies on nets of 8 or more sinks, mostly the select
logic's OR4 gates and the tag trees, whose routed path to the critical sink crosses 22.7 vias
against the estimate's 8.4 and has 26% more resistance (runs/route_loss_850.rst). The next pass
takes each via at 2.3 times the set-up's resistance in global route's estimate.
The ECO round found one capacitance miss at one corner and mended it with one cell and two nets.

Hold repair after the tree started at -49.5 ps with a total of -12,693 ps, mostly on dispatch's
group and source registers fed from the ``disp_*`` inputs and on scan shift paths, and added 1,024
buffers (+2.2% area) in 261 s. At 1.25 ns it added 1,262 (+2.0%).

Sign-off
--------

``signoff run`` passed 28 checks, among them ``slack``, ``clocks``, ``electrical``, ``sdc``,
``equiv``, ``rtl``, ``gatesim``, ``bench``, ``mutants``, ``ir``, ``drc`` and ``lvs``. It failed
only ``record``, which compares the figures with runs/signoff.csv: the period, the power and the
four throttle figures are new.

.. code-block:: text

   setup_slack_func_SS_ns=0.016472  hold_slack_func_FF_ns=0.011724
   power_mw=40.7 (macro 13.85, clock 5.47, leakage 1.25)  ir_drop_pct=2.36
   synth_cells=50603  cell_area_um2=8831.2  wire_length_um=493199  registers=6042
   bench_throttle_1_upc=2  bench_throttle_2_upc=1.33  bench_throttle_3_upc=1
   mutants_percent=100  control_mutants_percent=100

The mutants check caught 30 of 30 drawn mutants and proved one more equivalent (bit 4 of the
waiting count's adder), so no survivor is listed in tb/pending.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains, 6,042 flops (the four throttle flops on chains), 37 spare flops on none
   * - reset
     - pass
   * - clock skew
     - pass, 51.0 ps at SS and 30.3 ps at FF against 58 ps
   * - SLVT share
     - pass, 25.2% against 28%
   * - layer RC
     - miss on M7: C -15.6% (1,425 um of wire, 0.439 neighbours per micron); M2 to M6 within
       3.0% and R within 0.1%
   * - stage margins
     - pass (placement, tree and global route cover their losses)
   * - floorplan
     - pass, 57.1% on the L (arms 58.3% and 57.3%, corner 55.8%), spares tied

M7's C was fitted again from this routing with the pooled fit that judges it (0.1478 to
0.1750 fF/um), as in release 1.2, and the next pass starts from the floorplan with it.

Cost of the speed
-----------------

Against release 1.3's base (release 1.2's design at 1.25 ns), by sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.176 ns
     - 1.25 ns
     - change
   * - synthesized cells
     - 50,603
     - 51,171
     - -1.1%
   * - cell area (um2)
     - 8,831
     - 8,799
     - +0.4%
   * - wire (um)
     - 493,199
     - 502,972
     - -1.9%
   * - power on the workload (mW)
     - 40.70
     - 38.17
     - +6.6%
   * - SLVT share
     - 25.2%
     - 24.5%
     - +0.7 points

The clock is 6.3% faster and each RAM's stated power rose from 1.5 to 1.6 mW, which together
account for the power. Synthesis gives fewer cells at the shorter period, partly because the
throttle is now built with the rest of dispatch rather than from spare cells.

Not run
-------

- The views were not built from this database.
- ``make record`` was not run, since the M7 refit starts another pass.
