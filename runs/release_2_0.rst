Release 2.0 run
===============

Release 2.0 is ``make signoff`` from a fresh clone of commit 356a464, alone on the machine, in a
build folder of its own. It started at 09:58:45 and ended at 11:26:52 UTC (88 minutes), with exit
status 0. Synthesis, placement, the tree, both routes, the ECO round, the views, ``signoff run``
and the own checks all ran from committed files.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dorris_iq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed
   setup_slack_ns=0.014387  hold_slack_ns=0.012469  power_mw=40.712  period_ns=1.176
   synth_cells=50603  cell_area_um2=8842.5  wire_length_um=4.9329e+05
   bench_sustained_upc=4  bench_peak_ipc=8  bench_dispatch_to_issue_cycles=5
   bench_throttle_1_upc=2  bench_throttle_2_upc=1.33  bench_throttle_3_upc=1

Every figure equals the development pass's (runs/second_pass_850.rst), which ``record`` confirms
against runs/signoff.csv. The lock check is not applicable in a clone that does not sit beside the
lock.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (1.176 ns)
     - release 1.3 base (1.25 ns)
   * - setup at SS (ps)
     - +14.4
     - +31.8
   * - hold at FF (ps)
     - +12.5
     - +10.1
   * - power on the workload (mW)
     - 40.71
     - 38.17
   * - static drop, VDD and VSS
     - 2.36%, 2.17%
     - 2.47%, 2.06%
   * - synthesized cells
     - 50,603
     - 51,171
   * - cell area by sign-off (um2)
     - 8,842.5
     - 8,798.9

The worst path is the select loop, from a queue's wakeup register copy to an ``rfr_tag``
register. The drop map is that of runs/drop_map_850.rst, whose figures equal this run's to
0.01%.

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains, 6,042 flops, 37 spare flops on none
   * - reset
     - pass
   * - clock skew
     - pass, 49.5 ps at SS and 30.5 ps at FF against 58 ps; port registers within 25.9 ps
   * - SLVT share
     - pass, 25.4%
   * - layer RC
     - pass, every layer within 5%
   * - stage margins
     - pass
   * - floorplan
     - pass
   * - views read-back
     - pass, 1,529 port arcs within 1.79 ps at SS and 1.63 ps at FF, 1,097 pins

Not run
-------

- The routing loss per net was not traced on this database.
- The lockstep run is not part of ``make signoff``; it ran on the same RTL
  (runs/lockstep_release_1_3.rst).
