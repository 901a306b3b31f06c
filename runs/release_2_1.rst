Release 2.1 run
===============

Release 2.1 is ``make signoff`` from a fresh clone of commit a29d743, alone on the machine, in a
build folder of its own. It started at 01:03:06 and ended at 04:26:09 UTC on 2026-12-24
(203 minutes), with exit status 2: ``signoff run`` gave SIGNOFF PASS, and two of the project's own
checks, layer RC and stage margins, failed as listed in ``signoff/pending``. Synthesis, placement,
the tree, both routes, the ECO round, the views, ``signoff run`` and the own checks all ran from
committed files.

The design is release 2.0's with the two repairs of commits cb1522b and f7cb0c5: a wakeup sent
in its tag's kill cycle stands, and the read lanes go only to the source positions that a port
demands. Its flow is release 2.0's, with the clock tree and global route writing their slack
before their own repair, which the stage margin check reads.

Stages
------

Times are the end of each stage's last log, in minutes from the start.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS before repair (ps)
     - setup WNS after repair (ps)
   * - synthesis
     - 17
     -
     -
   * - floorplan and placement
     - 25
     -
     - +11.5 (ideal clocks)
   * - clock tree
     - 42
     - -46.7
     - +54.5 (hold +15.0 at FF in the repair's own log line)
   * - global route
     - 35
     - -37.5
     - +1.7
   * - detailed route, fill and report
     - 34
     - +17.7 (extracted)
     -
   * - ECO round and GDS
     - 13
     - +17.7 (hold +6.9)
     - nothing to repair
   * - views and read-back
     - 6
     -
     -
   * - ``signoff run``
     - 24
     -
     -
   * - own checks
     - 7
     -
     -

Placement's database is byte-identical to the development pass's (runs/development_pass_2_1.rst).
The later databases differ from that pass's in their bytes, but every stage's slack, every
sign-off figure and every own-check figure is the same.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dorris_iq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed   (VDD 2.0439 %, 14.3 mV at clkbuf_ram_10; VSS 2.2311 %, 15.6 mV at clkbuf_ram_11)
   PASS  mutants      2 of 2 items passed   (survivor 13: issue_queue.sv:165, bit 4 of waiting_second + 1'b1 stuck at 0)
   PASS  record       22 of 22 items passed
   setup_slack_ns=0.017704  hold_slack_ns=0.007173  power_mw=40.878  period_ns=1.176
   synth_cells=52347  cell_area_um2=9022.2  wire_length_um=4.9982e+05
   bench_sustained_upc=4  bench_peak_ipc=8  bench_dispatch_to_issue_cycles=5
   bench_throttle_1_upc=2  bench_throttle_2_upc=1.33  bench_throttle_3_upc=1

Every figure equals the development pass's, which ``record`` confirms against runs/signoff.csv.
The lock check is not applicable in a clone that does not sit beside the lock. The mutants check's
survivor is the known bit 4 of a queue's ``waiting_second`` count (README, known weaknesses); it
survived here too, alone on the machine. Sign-off's ``drc`` ran its deck on 52 of the die's 256
windows, as in every run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - setup at SS (ps)
     - +17.7
     - +14.4
   * - hold at FF (ps)
     - +7.2
     - +12.5
   * - power on the workload (mW)
     - 40.88
     - 40.71
   * - static drop, VDD and VSS
     - 2.04%, 2.23%
     - 2.36%, 2.17%
   * - synthesized cells
     - 52,347
     - 50,603
   * - cell area by sign-off (um2)
     - 9,022.2
     - 8,842.5
   * - wire (um)
     - 499,816
     - 493,287
   * - mutants caught
     - 29 of 30
     - 30 of 30

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains (14 of 379 flops, 2 of 380), 6,066 flops, 36 spare flops on none
   * - reset
     - pass, every control output known from cycle 2
   * - clock skew
     - pass, 45.8 ps at SS and 32.0 ps at FF against 58 ps; port registers within 37.7 ps
   * - SLVT share
     - pass, 24.0%
   * - layer RC
     - fail: C on M5 -6.0% (69,090 um) and M7 +15.8% (2,632 um, 0.304 neighbours per micron);
       R within 0.2% and C within 3.0% on M2, M3, M4 and M6
   * - stage margins
     - fail: placement and the clock tree, as below
   * - floorplan
     - pass, 58.2% over the L (upper-left arm 59.7%, lower-right arm 58.6%, corner 56.5%)
   * - views read-back
     - pass, 1,529 port arcs within 1.61 ps at SS and 1.28 ps at FF

The stage margin table of ``scripts/stage_margins.py`` on this run:

.. code-block:: text

   stage           WNS before repair ps  WNS ps  TNS ps  lost to next ps  margin   source
   placement       n/a                   11.5    0.0     58.2             MISS     3_detailed_place.rpt
   clock tree      -46.7                 54.5    0.0     92.0             MISS     4_clock_tree.rpt
   global route    -37.5                 1.7     0.0     -16.0            covered  5_global_route.rpt
   detailed route  17.7                  17.7    0.0     0.0              shown    6_final_timing.rpt
   final           17.7                  17.7    0.0     -0.0             shown    6_final_timing.rpt
   sign-off        17.7                  17.7    n/a     n/a              shown    report.json

Placement holds +11.5 ps and the tree, before its repair, reads -46.7 ps (58.2 ps lost); the tree
holds +54.5 ps and global route, before its repair, reads -37.5 ps (92.0 ps lost). Both are rows of
``signoff/pending``, with the layer C misses and dispatch's cell count.

.. image:: pictures/units_2_1.png

Units of this run's final database (``scripts/unit_picture.py``). The picture drawn from it is
byte-identical to the one drawn from the development pass's final database.

Not run
-------

- The routing loss per net was not traced on this database, and the drop map was not drawn again.
- The lockstep run is not part of ``make signoff``; it ran on the same RTL
  (runs/lockstep_release_2_1.rst).
