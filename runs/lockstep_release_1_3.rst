Lockstep against release 1.3
============================

The lockstep run now takes release 1.3's function as its reference. ``scripts/lockstep.py`` reads commit
d4e4bf2's ``design.json``, the RTL files it lists and that commit's ``eco/throttle/rtl.patch`` with
``git show``, and applies the patch in memory. Every hunk must apply at its stated line with no fuzz, and the
blob ids on the patch's index lines must match the files before and after. The result is written with its
module and package names prefixed ``r13_`` and elaborated on its own before it is built beside the working
tree's ``rtl/`` in one Verilator model. The run against release 1.1 and the throttle run at T = 0 are gone.

We ran it on the working tree at commit 7919dd72988c17f36d7596bd8fe80a283d5aa359, with no uncommitted
change in ``rtl/``. The SHA-256 of the fourteen ``rtl/*.sv`` files, concatenated in byte order of their names
(``LC_ALL=C cat rtl/*.sv``), was 116832fcd35cefe41fd009520e1af70e7ce5f2adfa0d034b9ab5490e093100cd in every
run below. At that commit the patched reference and ``rtl/`` are the same text in all fourteen files, so this
run sets the baseline that later changes to ``rtl/`` are compared against. The script prints the commit, the
state of ``rtl/`` and the digest, and fails if the digest changes during a run.

Stimulus and coverage
---------------------

The eight traffic mixes are unchanged except for the throttle field (interface specification, sections
"Configuration packet" and "Dispatch throttle"). Each packet draws T above 0 with a share of packets that
depends on the mix, and then takes 1, 2 or 3 with equal chance. Bits 45:28 stay random.

.. list-table::
   :header-rows: 1

   * - mix
     - packets with T above 0
   * - balanced
     - 4%
   * - lane_starved
     - 40%
   * - config
     - 70%
   * - integer, fp, kill, reset, small_limits
     - 50%

Balanced keeps a small share so that it runs close to full rate, since it is the mix that most often reaches
eight issues in a cycle. With 10% or 20% in balanced the short run of ``make test-lockstep`` missed that state
at seed 1.

Every output is compared in every cycle from cycle 2, as before. A run of every mix must reach 66 states,
which are the 54 of the earlier runs and these 12:

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``groups_at_throttle_0`` to ``_3``
     - groups taken while T is 0, 1, 2 or 3, read from the reference's throttle register
   * - ``state_throttle[0]`` to ``[3]``
     - cycles with each T in force
   * - ``state_throttle_hold``
     - cycles whose ``disp_ready`` the wait alone holds low (out of reset, room in both class buffers)
   * - ``groups_held_by_wait``
     - those cycles in which rename offers a group
   * - ``state_throttle_change_in_wait``
     - a new T taking effect while a wait runs
   * - ``state_throttle_reset_in_wait``
     - the first reset stage while a wait runs

Each tap reads a register of the reference or a flop of the harness, so the counters need no
combinational terms sampled after the clock edge.

Runs
----

Verilator 5.046 builds on 4 jobs, and the simulations ran four at a time on a machine shared with a
place-and-route flow. The build folder was ``/var/cache/dorris_iq/lockstep20``.

.. list-table::
   :header-rows: 1

   * - command
     - cycles
     - result
     - wall time
   * - ``lockstep.py run --cycles 400000 --seed 1``
     - 8 × 400,000
     - PASS, 66 of 66 states
     - 27 s (22.4 s simulating)
   * - ``lockstep.py run --cycles 400000 --seed 2``
     - 8 × 400,000
     - PASS, 66 of 66 states
     - 27 s (22.8 s simulating)
   * - ``make test-lockstep LOCKSTEP_BUILD=...`` (see below)
     - 8 × 20,000
     - PASS, 66 of 66 states
     - 4.1 s, build cached
   * - ``lockstep.py mutants --cycles 200000 --seed 1``
     - up to 8 × 200,000 a mutant
     - PASS, 19 of 19 reported
     - 601 s

A build from an empty folder takes 25 to 36 s. ``make test-lockstep`` was run from a makefile that holds
only the Makefile's lockstep block and the ``test-lockstep`` rule, because reading the whole Makefile
rewrites content keys in ``build/``. Its command was
``python3 scripts/lockstep.py run --seed 1 --build /var/cache/dorris_iq/lockstep20 --cycles 20000``.
Without ``LOCKSTEP_BUILD`` the script builds in ``build/lockstep``.

The seed 1 run ended with::

    3200000 cycles over 8 mixes in 22.4 s on 4 simulations at once, 142732 cycles/s together
    every one of 66 states to reach was reached
    PASS: the working tree's RTL matches release 1.3 (d4e4bf2 with its throttle patch) on every output in every cycle; 3200000 cycles over 8 mixes (balanced, integer, fp, config, kill, reset, small_limits, lane_starved), seed 1

The throttle counters of seed 1, per mix:

.. list-table::
   :header-rows: 1

   * - mix
     - groups at T=0
     - T=1
     - T=2
     - T=3
     - cycles held
     - held with a group offered
     - new T in a wait
     - reset in a wait
   * - balanced
     - 221,957
     - 1,184
     - 3,190
     - 2,170
     - 12,796
     - 12,077
     - 27
     - 0
   * - integer
     - 16,344
     - 4,442
     - 6,487
     - 5,254
     - 10,354
     - 9,030
     - 110
     - 0
   * - fp
     - 21,812
     - 6,831
     - 7,400
     - 7,457
     - 18,043
     - 15,708
     - 123
     - 0
   * - config
     - 26,768
     - 18,045
     - 18,171
     - 18,094
     - 87,541
     - 72,872
     - 7,256
     - 2
   * - kill
     - 28,691
     - 9,491
     - 10,220
     - 9,797
     - 38,679
     - 33,530
     - 236
     - 1
   * - reset
     - 34,442
     - 8,756
     - 9,471
     - 8,436
     - 32,971
     - 30,013
     - 434
     - 30
   * - small_limits
     - 19,789
     - 6,517
     - 7,018
     - 6,250
     - 13,398
     - 12,213
     - 627
     - 0
   * - lane_starved
     - 46,799
     - 8,833
     - 11,601
     - 8,023
     - 34,304
     - 30,616
     - 251
     - 2
   * - total, seed 1
     - 416,602
     - 64,099
     - 73,624
     - 65,481
     - 248,086
     - 216,059
     - 9,064
     - 35
   * - total, seed 2
     - 427,582
     - 65,399
     - 67,608
     - 67,975
     - 251,245
     - 218,894
     - 8,957
     - 41

Mutants
-------

``mutants`` runs the eight mutants of the earlier runs and eleven of the throttle in ``rtl/dispatch.sv``.
Each mutant stops at the first mix to report a difference, so the cycle below is that mix's. It is not
necessarily the earliest difference over all mixes. The column "at T = 0" was checked by running every
mutant's binary on all eight mixes for 200,000 cycles with ``--throttle-zero``. The eleven marked "acts" differed
in every mix, and the eight marked "only above 0" passed in every mix.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - at T = 0
     - first difference
   * - ``dispatch_kill_loses``
     - dispatch snoop lets a wakeup win over a kill
     - acts
     - cycle 2,043, fp, ``iss_valid[4]``
   * - ``queue2_kill_loses``
     - the same in queue 2's entries
     - acts
     - cycle 90, balanced, ``iss_payload[4]``
   * - ``queue0_incoming_kill_lost``
     - queue 0 misses a kill of source 1 on arrival
     - acts
     - cycle 805, balanced, ``iss_valid[0]``
   * - ``queue1_age_inverted``
     - queue 1 grants port 0 to the youngest entry
     - acts
     - cycle 29, balanced, ``iss_payload[2]``
   * - ``notice_slot_early``
     - a notice marks the writeback slot a cycle early
     - acts
     - cycle 118, balanced, ``iss_valid[3]``
   * - ``reset_hold_short``
     - the calendar's reset hold is one cycle short
     - acts
     - cycle 71, balanced, ``iss_payload[3]``
   * - ``class_buffer_overfill``
     - ``disp_ready`` allows one micro-op too many
     - acts
     - cycle 25, balanced, ``disp_ready``
   * - ``steer_tie_second``
     - least-loaded steering breaks a tie to the second queue
     - acts
     - cycle 15, balanced, ``iss_valid[4]``
   * - ``wait_loaded_one``
     - the wait is loaded with 1
     - only above 0
     - cycle 110, config, ``disp_ready``
   * - ``wait_loaded_plus_one``
     - the wait is loaded with T+1
     - only above 0
     - cycle 990, balanced, ``disp_ready``
   * - ``wait_count_held``
     - the wait keeps its value and never counts down
     - only above 0
     - cycle 72, config, ``disp_ready``
   * - ``throttle_bits_swapped``
     - T is taken from bits 26 and 27 in swapped order
     - only above 0
     - cycle 1,149, integer, ``disp_ready``
   * - ``wait_two_ignored``
     - ``wait_over`` ignores a wait of 2
     - only above 0
     - cycle 991, balanced, ``disp_ready``
   * - ``ready_on_current_wait``
     - ``disp_ready`` is gated by the wait being 0 in place of ``wait_over``
     - only above 0
     - cycle 19, config, ``disp_ready``
   * - ``taken_inverted``
     - ``group_taken`` is inverted
     - only above 0
     - cycle 19, config, ``disp_ready``
   * - ``throttle_kept_through_reset``
     - reset leaves T as it was
     - only above 0
     - cycle 47,240, config, ``disp_ready``
   * - ``wait_over_on_any_group``
     - ``wait_over`` drops its T above 0 term, so ``disp_ready`` falls after every group
     - acts
     - cycle 9, fp, ``disp_ready``
   * - ``throttle_reset_one``
     - reset sets T to 1
     - acts
     - cycle 8, integer, ``disp_ready``
   * - ``throttle_field_shifted``
     - T is taken from bits 28:27
     - acts, through the random bit 28
     - cycle 139, balanced, ``disp_ready``

The last line of the target::

    PASS: the lockstep run reported every one of 19 mutants; 8 design and 11 throttle mutants, up to 200000 cycles per mix, seed 1

``taken_inverted`` cannot act at T = 0, although it looks as if it should. At T = 0 the wait is loaded with 0
whether a group is taken or not, and ``wait_over``'s taken term is masked by T being 0.

Two mutants of the throttle are equivalent and are not in the list:

- A mutant that ignores a wait of 1 for ``disp_ready``. ``wait_over`` reads only bit 1 of the wait, so a wait of
  1 never holds ``disp_ready`` low. The last low cycle of a wait comes from the wait at 2, or from the taken
  term when T is 1.
- A mutant that keeps the wait through reset (``throttle_wait`` loaded from ``throttle_wait_next`` in the reset
  branch). A wait is at most 3 and counts down with no load while ``rst_n`` is low, which lasts at least four
  cycles, so it has reached 0 by cycle 3 of the reset in either design. We ran it through ``mutants`` at
  200,000 cycles a mix. Mix reset saw 148 resets and 13 cycles of the first reset stage with a wait running,
  and no mix differed. The target failed with
  ``FAIL: the lockstep run reported no difference for wait_kept_through_reset``, which is the bad case of
  the mutants check.

Checks seen to fail
-------------------

- Patch reading: with one context line, one added line or one hunk count of the patch altered, the reader
  stopped with "does not match the file", the blob id message and "does not hold the lines its header counts".
- Coverage: the seed 1 run with every packet's throttle cleared (``--throttle-zero`` added to each simulation)
  passed the comparison and failed with ``FAIL: the stimulus never reached groups_at_throttle_1,
  groups_at_throttle_2, groups_at_throttle_3, state_throttle_hold, groups_held_by_wait,
  state_throttle_change_in_wait, state_throttle_reset_in_wait, state_throttle[1], state_throttle[2],
  state_throttle[3]``.
- A change of ``rtl/`` during a run: on a copy of the repository, a line appended to ``rtl/clock_gate.sv``
  during the build gave ``FAIL: rtl/ changed during the run; run again``.
- Differences: every mutant above.

Not checked
-----------

- The reference against the specification. The run compares two RTL texts, which are identical today, so a
  fault that both share is not seen. The throttle bench run is what checks the rules of the dispatch throttle.
- ``scan_en`` is low in every cycle, so neither the throttle's clear under ``scan_en`` nor scan shift through
  the throttle's registers is exercised.
- Netlists. Only RTL is compared.
- Seeds 1 and 2 for the full run, and seed 1 alone for the mutants.
- The equivalence of the two mutants left out is argued above and, for one of them, backed by a single run.
  Neither is proved.
- The 20,000 cycle run of ``make test-lockstep`` reaches eight issues in a cycle only by chance. Mix balanced
  reached it in 4 of seeds 1 to 10 at 20,000 cycles, seed 1 among them. The stimulus follows only the seed and
  the reference's outputs, so a change to the working tree's ``rtl/`` cannot move it. A change to the harness
  can, and a different seed can too.
