Lockstep with the ready and lane repair
=======================================

The ready rule and the read-lane hand-out changed (commits cb1522b and f7cb0c5): a wakeup in its
tag's kill cycle now stands, and lanes go only to the source positions that a port demands, with
the demand registered a cycle ahead. Release 1.3's function has the old rules, so against it the
run can no longer find no difference. The reference therefore takes the same repair:
``scripts/lockstep.py`` applies the RTL diff from cb1522b's parent to f7cb0c5 (four files,
``dispatch_source_snoop.sv``, ``issue_queue.sv``, ``rf_arbiter.sv`` and ``dorris_iq.sv``) after
the throttle patch, with the same exact-match reader, so the run still compares every other part
of release 1.3's function with the working tree. The two mutants that described the repaired rule
(``dispatch_kill_loses``, ``queue2_kill_loses``) now restore the old one (``dispatch_kill_wins``,
``queue2_kill_wins``).

We ran it at commit e5fb652, with ``rtl/`` as committed (SHA-256 of ``rtl/*.sv``
fdedd1b7416edb4ae0b18d85c322078db0f63da4c4a15546dca0998031674185), four simulations at a time on a
machine shared with a place-and-route flow, build folder ``/var/cache/dorris_iq/lockstep``.

.. list-table::
   :header-rows: 1

   * - command
     - cycles
     - result
   * - ``make lockstep LOCKSTEP_SEED=1``
     - 400,000 a mix, 3,200,000 in all
     - no difference; every one of 66 states reached
   * - ``make lockstep LOCKSTEP_SEED=2``
     - 400,000 a mix, 3,200,000 in all
     - no difference; every one of 66 states reached
   * - ``make lockstep-mutant``
     - up to 200,000 a mix
     - 19 of 19 mutants reported, the two ready-rule mutants in cycles 804 and 435

The short run of ``make test`` went from 20,000 to 40,000 cycles a mix. At 20,000 and seed 1 the
new issue order left ``state_throttle_reset_in_wait`` unreached (with no difference); at 40,000
every state is reached.

The reference now carries the design's own text for the repaired rules, so a fault in them is
not seen here. The bench's tests ``kill_with_replay`` (``test=wakeup``) and
``three_source_phases`` (``test=latency``) and the model's hand-worked cases check them against
the interface specification. The run compares RTL only, with ``scan_en`` low.
