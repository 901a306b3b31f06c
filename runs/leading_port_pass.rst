Full pass of the leading-port design
====================================

``make signoff`` from a fresh clone of commit 4545333, in a build folder of its own, started at
06:08:39 and ended at 09:57:50 UTC on 2026-12-24 (229 minutes, with other jobs on the machine for
part of it), with exit status 2. It was started as the release run of the design with the read-lane
leading port (commit 443d94c) and the sparse M7 tracks with the refitted M5 and M7 (commit
4545333). ``signoff run`` gave SIGNOFF FAIL on ``record`` alone: the wire length, 515,614 um, lies
3.2% above release 2.1's 499,816 um in runs/signoff.csv, against its 2%. Every other check passed.
No release was made from it; it stands as the design's development pass, and ``make record`` on its
database wrote runs/signoff.csv.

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
     - 16
     -
     -
   * - floorplan and placement
     - 46
     -
     - +12.0 (ideal clocks)
   * - clock tree
     - 95
     - -46.3
     - +38.0 (hold +14.5)
   * - global route
     - 132
     - -51.9
     - +11.8, no overflow on any layer
   * - detailed route, fill and report
     - 182
     - +11.5 (extracted)
     - 0 violations
   * - ECO round and GDS
     - 183
     - +11.5 (hold +7.1)
     - nothing to repair
   * - views, ``signoff run`` and own checks
     - 229
     -
     -

Synthesis gives 53,337 cells and 6,086 flops (release 2.1: 52,347 and 6,066); the 20 flops are the
three class counters, the leader's rank and its bound demand.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dorris_iq (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 5.1561e+05, recorded as 4.9982e+05 (within 1e+04)
   PASS  mutants      2 of 2 items passed   (survivor: issue_queue.sv:166, bit 4 of waiting_second + 1'b1 stuck at 0)
   setup_slack_ns=0.011472  hold_slack_ns=0.010438  power_mw=41.436  period_ns=1.176
   synth_cells=53337  cell_area_um2=9201  wire_length_um=5.1561e+05  timed_endpoints=26734
   bench_sustained_upc=4  bench_peak_ipc=8  bench_dispatch_to_issue_cycles=5

.. list-table::
   :header-rows: 1

   * - figure
     - this pass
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
     - 41.44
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
   * - wire on M5 and M7 (um)
     - 80,965 and 3,061
     - not read
   * - mutants caught
     - 29 of 30
     - 29 of 30

The worst setup path runs from ``wake_tag[0]`` to ``issue_stage.rfr_tag[95]``, the select loop as
before. OpenSTA at SS on the final SPEF (the plain SS views, without sign-off's derates) gives the
arbiter's ``lane`` registers +54.8 ps (release 2.1: +78.9 ps), its ``budget`` registers +91.7 ps,
and the paths from ``rfg_avail`` to the leader's registers +413.8 ps. Global route's estimate reads
639,822 um of wire against release 2.1's 623,345 um; global route of release 2.1's own placement
with the sparse M7 tracks read 623,191 um, so the tracks alone do not account for the rise. Where
the extra wire lies was not traced.

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains of 380 and 381 flops, 6,086 flops, 36 spare flops on none
   * - reset
     - pass
   * - clock skew
     - pass, 46.4 ps at SS and 41.5 ps at FF; port registers within 46.6 ps
   * - SLVT share
     - pass, 21.7%
   * - layer RC
     - fail on M7 alone: C +5.7% (3,030 um at 0.000 neighbours per micron, set 0.1422 against
       0.1346 fF/um extracted). M5 -0.7% (76,484 um), M2 -4.5%, M3 -0.7%, M4 -3.0%, M6 -1.6%;
       R within 0.1% on every layer
   * - stage margins
     - fail: placement holds +12.0 ps and loses 58.2; the tree holds +38.0 ps and loses 89.8;
       global route holds +11.8 ps and routing loses 0.3
   * - floorplan
     - pass, 59.3% over the L (upper-left arm 58.7%, lower-right arm 60.0%, corner 59.2%)
   * - views read-back
     - pass

The sparse tracks took: no M7 wire has another net's M7 on the adjacent track, and M7's C is that
of a lone wire. The lone value of release 2.1's routing, 0.1422 fF/um, is 5.7% above this
routing's 0.1346, so M7 still misses by 0.7% beyond the bound. Refitting M7 to this routing's lone
value changes the technology set-up and so every stage; it was not made in this pass.

.. image:: pictures/units_2_2.png

Units of this pass's final database (``scripts/unit_picture.py``). The release 2.2 run's final
database draws the same picture byte for byte (runs/release_2_2.rst).

Not run
-------

- The lockstep run is not part of ``make signoff``. On commit 443d94c's RTL it ran 40,000 cycles a
  mix at seed 1 with no difference, and its 19 mutants at 200,000 cycles were all reported.
- The routing loss per net and the drop map were not traced on this database.
