Lockstep of the throttle ECO at T = 0
=====================================

Release 1.3 adds the dispatch throttle to release 1.2's RTL as a patch, which ``make throttle-sources``
applies to a copy (interface specification, sections "Configuration packet" and "Dispatch throttle"). With a
throttle of 0 the patched design must behave as release 1.2 on every port in every cycle. We ran the patched
copy beside release 1.2's RTL in one Verilator model, with release 1.2's module and package names prefixed
``r12_``, on the eight traffic mixes of the lockstep run against release 1.1. Every configuration packet
carries 0 in bits 27:26 and is otherwise drawn as in that run, so bits 45:28, which the specification ignores,
are random. The coverage taps read release 1.2's hierarchy.

Run
---

We ran ``make lockstep-throttle`` (400,000 cycles a mix) and ``make lockstep-throttle-mutant`` (200,000 cycles
a mix) at seed 1, on the working tree at commit 6a03b31 with the throttle patch whose SHA-256 begins
4bbc2dd0c305. The simulations ran four at a time and each Verilator build on 4 jobs, on a machine shared with
other runs. The comparison found no difference. From its log::

    3200000 cycles over 8 mixes in 21.1 s on 4 simulations at once, 151342 cycles/s together
    every one of 54 states to reach was reached
    PASS: the throttle ECO at T = 0 matches release 1.2 on every output in every cycle, 3200000 cycles run over 8 mixes (balanced, integer, fp, config, kill, reset, small_limits, lane_starved)

The 54 states are the 52 of the run against release 1.1 and two that a wait at T = 0 would disturb: a group
taken in the cycle after another, and a group taken in the cycle after a group that carried a packet.

.. list-table::
   :header-rows: 1

   * - mix
     - cycles
     - groups taken
     - taken the cycle after a group
     - taken the cycle after a packet's group
     - packets taken
     - taken in the first ready cycle after reset
   * - balanced
     - 400,000
     - 244,801
     - 178,663
     - 1,040
     - 1,495
     - 8
   * - integer
     - 400,000
     - 30,521
     - 4,316
     - 59
     - 332
     - 6
   * - fp
     - 400,000
     - 47,547
     - 8,599
     - 133
     - 578
     - 7
   * - config
     - 400,000
     - 83,110
     - 45,336
     - 12,191
     - 23,555
     - 6
   * - kill
     - 400,000
     - 57,532
     - 20,853
     - 420
     - 997
     - 7
   * - reset
     - 400,000
     - 60,604
     - 23,896
     - 963
     - 2,152
     - 304
   * - small_limits
     - 400,000
     - 39,452
     - 7,992
     - 726
     - 2,687
     - 6
   * - lane_starved
     - 400,000
     - 73,482
     - 22,866
     - 503
     - 1,292
     - 8

The comparison is seen to fail when the throttle is not 0. The same model with the packets' bits 27:26 left
random differs on ``disp_ready`` in cycle 140 of mix balanced and in cycle 13 of mix config (release 1.2 1,
throttle ECO 0).

Mutants
-------

Each mutant changes one line of the patched copy. A mutant that can act at T = 0 must be reported, and one
that cannot must pass every mix, so that the target shows what the run cannot see.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - at T = 0
     - verdict
     - cycle of the difference per mix
   * - ``wait_over_on_any_group``
     - ``wait_over`` is low in every cycle that takes a group, whatever the throttle
     - acts
     - reported in 8 of 8 mixes
     - 8 to 12
   * - ``wait_loaded_two``
     - the wait is loaded with 2 when a group is taken
     - acts
     - reported in 8 of 8 mixes
     - 9 to 13
   * - ``throttle_reset_one``
     - reset sets the throttle to 1
     - acts
     - reported in 8 of 8 mixes
     - 8 to 12
   * - ``throttle_field_shifted``
     - the throttle is read from bits 29:28
     - acts
     - reported in 8 of 8 mixes
     - 13 to 1,901
   * - ``wait_loaded_plus_one``
     - the wait is loaded with T+1
     - cannot act
     - passed 8 of 8 mixes
     -
   * - ``wait_loaded_one``
     - the wait is loaded with 1
     - cannot act
     - passed 8 of 8 mixes
     -
   * - ``ready_on_current_wait``
     - ``disp_ready`` is gated by ``throttle_wait`` being 0 in place of ``wait_over``
     - cannot act
     - passed 8 of 8 mixes
     -
   * - ``throttle_never_loaded``
     - a packet leaves the throttle as it was
     - cannot act
     - passed 8 of 8 mixes
     -
   * - ``wait_counts_by_two``
     - the wait counts down by 2
     - cannot act
     - passed 8 of 8 mixes
     -

The target's last line::

    PASS: 4 of 4 mutants that act at T = 0 reported, 5 of 5 that cannot act not reported, 8004879 cycles run over 8 mixes (balanced, integer, fp, config, kill, reset, small_limits, lane_starved)

Three of the four mutants that act are reported within 13 cycles of the start of every mix, just after the
opening reset. ``throttle_field_shifted`` is reported only because bits 29:28 of the packets are random.

The run is blind to every part of the throttle that a throttle of 0 never exercises: the throttle's load from a
packet, the wait's count-down, and a wait of 1 against a wait of 0. The patch drives ``disp_ready`` from
``wait_over``, which reads bit 1 of the wait and whether a group is taken under a throttle above 0. At T = 0 a
wait loaded as 1 or as T+1 never reaches 2, so neither mutant can act. The unchanged patch holds the wait at 0
in every cycle at T = 0, so gating ``disp_ready`` by its current value changes nothing either. In the patch as
it stood before, which gated ``disp_ready`` by the wait's next value, the two load mutants were reported in all
eight mixes at cycles 8 to 12.

Not checked
-----------

- Any throttle above 0. The rules of the wait at T = 1 to 3, the packet's load of the throttle and the
  count-down are not checked by this run.
- ``scan_en`` is low in every cycle, as in the run against release 1.1, so the patch's clear of the throttle
  and the wait under ``scan_en`` is not exercised.
- The RTL only. The ECO's netlist is not compared.
- One seed (1).
