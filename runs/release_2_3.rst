Release 2.3 run
===============

Release 2.3 is ``make signoff`` from a fresh clone of commit 508ad0c, in a build folder of its own.
It started at 17:03:33 and ended at 21:51:12 UTC on 2026-12-24 (288 minutes; the CI run of the
same commit shared the machine for its first 56 minutes), with exit status 2: ``signoff run``
gave SIGNOFF PASS with the record check passing, and one of the project's own checks, stage margins, failed as listed in ``signoff/pending``. Synthesis, placement, the tree, both routes, the ECO round, the
views, ``signoff run`` and the own checks all ran from committed files.

The design is release 2.2's with the select's passing guard of commit c632d23: a port that has
granted past a ready but masked entry four times keeps to age order until it grants, so that the
oldest ready micro-op of a port issues after at most four younger ones (interface specification,
Issue queue and Read lanes). The flow is release 2.2's with global route's layer C folded again from
the set-up in force over release 2.2's routing (commit c39c582; Dorris-IQ flow, section Layer RC
correlation).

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
     - 21
     -
     - 53,722 cells by sign-off's count
   * - floorplan and placement
     - 51
     -
     - +10.1 (ideal clocks)
   * - clock tree
     - 100
     - -37.3
     - +25.5
   * - global route
     - 154
     - -59.7
     - -23.7, no overflow on any layer (643,527 um)
   * - detailed route, fill and report
     - 188
     - -20.4 (extracted)
     - 0 violations (517,147 um, 768,745 vias)
   * - ECO round and GDS
     - 242
     - -20.4
     - +6.9 (287 cells new, resized or moved, 782 nets routed again, 0 violations)
   * - views, ``signoff run`` and own checks
     - 288
     -
     -

Global route's repair stalled at -23.7 ps on the select loop (worst path ``wake_tag[156]`` to
``issue_stage.rfr_tag[25]``), where release 2.2's reached +11.8 ps from -51.9 ps. The routed and
extracted design read -20.4 ps, and the ECO round's setup repair on the routed database
(``flow/eco.tcl``, no pin swaps, buffer removal or cloning) reached +12.0 ps on its estimate and
+6.9 ps after the changed nets were routed again:

.. code-block:: text

   [INFO FLW-0981] routed: setup WNS -20.4 TNS -351.2 ps, hold WNS 8.7 TNS 0.0 ps, slew violated in 0 corners, capacitance in 0
       final |       0 |     302 |       16 |      0 |     0 |    +0.0% |   11.995 |     -931.7 |        0.0 |      1 | issue_stage.rfr_tag\[98\]$_DFF_P_/D
   [INFO FLW-0983] 287 cells new, resized or moved, 782 nets lose their wires and are routed again
   [INFO FLW-0989] 782 nets routed again, no violations and no unrouted nets left

Which part of the 35 ps that global route's repair fell short of release 2.2's comes from the
guard's logic, from the tree's lower result (+25.5 against +38.0 ps) or from the new layer C fold
was not traced.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dorris_iq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed   (VDD 2.3753 %, 16.6 mV at rf_arbiter.lane[90]; VSS 1.9457 %, 13.6 mV at issue_stage.iss_lane[78])
   PASS  mutants      2 of 2 items passed   (28 of 30; survivors: issue_queue.sv:172, bit 4 of waiting_second + 1'b1 stuck at 0;
                                             resource_calendar.sv:69, queue[0]'s slot_free[7] inverted)
   PASS  record       22 of 22 items passed
   setup_slack_ns=0.006861  hold_slack_ns=0.008874  power_mw=41.295  period_ns=1.176
   synth_cells=53722  cell_area_um2=9278.2  wire_length_um=5.1736e+05  timed_endpoints=26830
   bench_sustained_upc=4  bench_peak_ipc=8  bench_dispatch_to_issue_cycles=5
   bench_throttle_1_upc=2  bench_throttle_2_upc=1.33  bench_throttle_3_upc=1

The record check compares these figures with runs/signoff.csv, written from the leading-port pass
of release 2.2, and every one is within its 2%. The lock check is not applicable in a clone that
does not sit beside the lock. The first mutants survivor is the known bit 4 of a queue's
``waiting_second`` count (README, known weaknesses). The second is a wrong writeback-slot check at
latency 6 on queue 0's port 1: the bench of this commit sent integer micro-ops of latency 3 and 4
only, while the interface's Opcode field allows 3 to 6 in either class. Commit 20fbe35 adds
latency-5 and latency-6 micro-ops on every port to ``test=calendar``, which fails on that mutant and
on the same fault at latency 5; with it the mutants check catches 29 of 30 (run on commit 20fbe35,
``--only design,bench,mutants``). Sign-off's ``drc`` ran its deck on 52 of the die's 256 windows,
as in every run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.2
   * - setup at SS (ps)
     - +6.9
     - +11.5
   * - hold at FF (ps)
     - +8.9
     - +10.4
   * - setup at TT (ps)
     - +216.1
     - +217.1
   * - power on the workload (mW)
     - 41.29 (internal 15.79, switching 11.46, leakage 1.24, RAMs 13.85, clock 5.53)
     - 41.44
   * - static drop, VDD and VSS
     - 2.38%, 1.95%
     - 2.07%, 2.26%
   * - synthesized cells
     - 53,722
     - 53,337
   * - cell area by sign-off (um2)
     - 9,278.2
     - 9,201.0
   * - wire (um)
     - 517,363
     - 515,614
   * - clock skew by sign-off (ps)
     - 36.3
     - 42.3
   * - mutants caught
     - 28 of 30
     - 29 of 30

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains (14 of 382 flops, chains 0 and 8 of 381), 6,110 flops, 36 spare flops on none
   * - reset
     - pass, every control output known from cycle 2
   * - clock skew
     - pass, 41.8 ps at SS and 34.0 ps at FF against 58 ps; port registers within 38.8 ps
   * - SLVT share
     - pass, 21.6%
   * - layer RC
     - pass in the values that the stages read: the set-up and global route's fold (folded from the
       set-up in force) within 0.1% in R and 3.7% in C on M2 to M7 (M2 +0.8%, M3 -2.6%, M4 +1.4%,
       M5 -0.8%, M6 +0.4%, M7 -3.7% with 4,160 um at 0.000 neighbours per micron);
       set_wire_rc -signal +0.6% in R and -1.8% in C
   * - stage margins
     - fail: placement 10.1 ps held and 47.4 lost, the tree 25.5 held and 85.1 lost, global route
       -23.7 ps after repair
   * - floorplan
     - pass, 59.7% over the L (upper-left arm 58.7%, lower-right arm 60.4%, corner 60.0%)
   * - views read-back
     - pass, 1,529 port arcs within 1.44 ps at SS and 1.23 ps at FF

Not run in this record: the lockstep run (run on the working tree at commit dbec6ef: 3,200,000
cycles at seed 1 with no difference, and 19 of 19 lockstep mutants reported) and a CI run of
this commit, which passed beside the release run.
