Release 2.2 run
===============

Release 2.2 is ``make signoff`` from a fresh clone of commit 0982480, in a build folder of its own.
It started at 11:23:29 and ended at 15:07:32 UTC on 2026-12-24 (224 minutes; the CI run of the
same commit shared the machine for its first 44 minutes), with exit status 2: ``signoff run`` gave
SIGNOFF PASS with the record check passing, and one of the project's own checks, stage margins,
failed as listed in ``signoff/pending``. Synthesis, placement, the tree, both routes, the ECO
round, the views, ``signoff run`` and the own checks all ran from committed files.

The design is release 2.1's with the read-lane repair of commit 443d94c: each offer class has a
leading port that takes its bound sources first, so that a waiting k-source micro-op gets its
lanes within 7(4-k)+1 hand-outs that offer at least k lanes (interface specification, Read lanes).
The flow is release 2.1's with M7 on every other track (commit 4545333) and the technology
set-up's M2 to M4, M6 and M7 fitted again on release 2.1's and the leading-port pass's routings
together (commit 0982480; Dorris-IQ flow, section Sparse M7 tracks and the joint refit).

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
     - 18
     -
     -
   * - floorplan and placement
     - 48
     -
     - +12.0 (ideal clocks)
   * - clock tree
     - 102
     - -46.3
     - +38.0
   * - global route
     - 137
     - -51.9
     - +11.8, no overflow on any layer
   * - detailed route, fill and report
     - 164
     - +11.5 (extracted)
     - 0 violations
   * - ECO round and GDS
     - 181
     - +11.5
     - nothing to repair
   * - views, ``signoff run`` and own checks
     - 224
     -
     -

Every stage repeated the leading-port pass (runs/leading_port_pass.rst): the same global
placement (HPWL 351,651,183 at its last iteration), the same repairs after the tree and after
global route (415 endpoints, 81 buffers, 1,851 cells resized, 189 hold buffers), the same global
route (639,822 um) and the same detailed route (515,614 um, 761,939 vias). The final netlist and
the chain reports equal that pass's byte for byte. The refit set-up reaches no stage's estimate:
placement reads the kept set_wire_rc -signal, the tree the kept M5, and global route the committed
via C fit, which was written over the earlier wire C and not written again.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dorris_iq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed   (VDD 2.0724 %, 14.5 mV at hold13349; VSS 2.261 %, 15.8 mV at _083832_)
   PASS  mutants      2 of 2 items passed   (survivor 1: issue_queue.sv:166, bit 4 of waiting_second + 1'b1 stuck at 0)
   PASS  record       22 of 22 items passed
   setup_slack_ns=0.011472  hold_slack_ns=0.010438  power_mw=41.436  period_ns=1.176
   synth_cells=53337  cell_area_um2=9201  wire_length_um=5.1561e+05  timed_endpoints=26734
   bench_sustained_upc=4  bench_peak_ipc=8  bench_dispatch_to_issue_cycles=5
   bench_throttle_1_upc=2  bench_throttle_2_upc=1.33  bench_throttle_3_upc=1

The record check compares these figures with runs/signoff.csv, which ``make record`` wrote from
the leading-port pass; they are equal. The lock check is not applicable in a clone that does not
sit beside the lock. The mutants check's survivor is the known bit 4 of a queue's
``waiting_second`` count (README, known weaknesses). Sign-off's ``drc`` ran its deck on 52 of the
die's 256 windows, as in every run. The worst setup path runs from ``wake_tag[0]`` to
``issue_stage.rfr_tag[95]``; the worst hold path at FF from ``wk_tag[27]`` to ``wake_tag[219]``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
   * - setup at SS (ps)
     - +11.5
     - +17.7
   * - hold at FF (ps)
     - +10.4
     - +7.2
   * - setup at TT (ps)
     - +217.1
     - +237.0
   * - power on the workload (mW)
     - 41.44 (internal 15.88, switching 11.52, leakage 1.24, RAMs 13.85, clock 5.62)
     - 40.88
   * - static drop, VDD and VSS
     - 2.07%, 2.26%
     - 2.04%, 2.23%
   * - synthesized cells
     - 53,337
     - 52,347
   * - cell area by sign-off (um2)
     - 9,201.0
     - 9,022.2
   * - wire (um)
     - 515,614
     - 499,816
   * - clock skew by sign-off (ps)
     - 42.3
     - 47.0
   * - mutants caught
     - 29 of 30
     - 29 of 30

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains (10 of 380 flops, 6 of 381), 6,086 flops, 36 spare flops on none
   * - reset
     - pass, every control output known from cycle 2
   * - clock skew
     - pass, 46.4 ps at SS and 41.5 ps at FF against 58 ps; port registers within 46.6 ps
   * - SLVT share
     - pass, 21.7%
   * - layer RC
     - pass: C within 2.6% and R within 0.1% on M2 to M7 (M2 -1.1%, M3 -0.5%, M4 0.0%, M5 -0.7%,
       M6 +0.2%, M7 +2.6% with 3,030 um at 0.000 neighbours per micron)
   * - stage margins
     - fail: placement and the clock tree, as below
   * - floorplan
     - pass, 59.3% over the L (upper-left arm 58.7%, lower-right arm 60.0%, corner 59.2%)
   * - views read-back
     - pass, 1,529 port arcs within 1.67 ps at SS and 1.35 ps at FF

The stage margin table of ``scripts/stage_margins.py`` on this run:

.. code-block:: text

   stage           WNS before repair ps  WNS ps  TNS ps  lost to next ps  margin   source
   placement       n/a                   12.0    0.0     58.2             MISS     3_detailed_place.rpt
   clock tree      -46.3                 38.0    0.0     89.8             MISS     4_clock_tree.rpt
   global route    -51.9                 11.8    0.0     0.3              covered  5_global_route.rpt
   detailed route  11.5                  11.5    0.0     -0.0             shown    6_final_timing.rpt
   final           11.5                  11.5    0.0     -0.0             shown    6_final_timing.rpt
   sign-off        11.5                  11.5    n/a     n/a              shown    report.json

.. image:: pictures/units_2_2.png

Units of this run's final database (``scripts/unit_picture.py``). The picture drawn from it is
byte-identical to the one drawn from the leading-port pass's final database.

Not run
-------

- The routing loss per net was not traced on this database, and the drop map was not drawn again.
- The lockstep run is not part of ``make signoff``. On commit 443d94c's RTL it ran 40,000 cycles a
  mix at seed 1 with no difference, and its 19 mutants at 200,000 cycles were all reported.
