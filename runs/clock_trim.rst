Clock gate branches against the register tree
=============================================

The second pass with the register copies (via C pass, commit 672f762) missed the project's own skew bound of
62 ps: ``scripts/clock_report.tcl`` read 77.5 ps at SS on its routed, extracted database, and 71.9 ps on its
``4_cts.odb`` with the placement estimate. The clock path of every flop in both databases was traced at SS
(late arrival, mode ``func``), the flops grouped by the clock gate nearest them, and each flop's estimate
compared with its routed arrival.

Cause
-----

The 2,490 free flops, on the register tree, arrived from 324.6 to 363.4 ps on the estimate (mean 345.3). The
4,028 gated flops, behind 92 clock gates, arrived from 303.7 to 375.6 ps. The builder balances a gate's branch
against the register tree only in whole delay buffers ahead of the gate (``delaybuf_*``), from its own
estimate, and put 0 to 4 of them ahead of each gate:

.. list-table::
   :header-rows: 1

   * - gate
     - delay buffers ahead
     - gate output (ps)
     - its flops (ps)
   * - ``queue[0].issue_queue.alloc_gate``
     - 0
     - 235.1
     - 303.7 to 313.5
   * - ``dispatch.class_steering[1].buffer.entry[7].data_gate``
     - 0
     - 241.3
     - 310.3 to 320.7
   * - ``queue[1].issue_queue.entry[9].field_gate``
     - 2
     - 279.5
     - 344.0 to 346.7
   * - ``queue[0].issue_queue.entry[5].field_gate``
     - 3
     - 299.1
     - 362.0 to 364.9
   * - ``dispatch.queue[3].transport.data_gate``
     - 4
     - 300.3
     - 371.5 to 375.6

The gates alone therefore spread over 72 ps, more than the bound. Routing then moved the two populations
apart: the free flops came 18.4 ps later than estimated on average (9.3 to 26.3), the gated flops 2.0 ps
earlier (-14.7 to +6.9). The register tree's trunk nets are long (the port net to ``delaybuf_12_core_clk``
gained 8.1 ps, one level-4 net to its leaves 8.7 ps), while the gates' branches are short and were estimated
within 3 ps.

Fix
---

``flow/clock_trim.tcl``, sourced by ``flow/post_cts.tcl`` after the RAM hook-up and the scan reorder and
before the SDC is read again, moves each gate's branch toward a target: the free flops' mean arrival on the
estimate, plus 10 ps, half of the 20.4 ps by which routing moved the two populations apart. In each of four
rounds it times the tree at SS and moves every gate whose flops' mean lies more than half a step from the
target by one stage: an early gate gets a ``BUFx4_ASAP7_75t_L`` of its own ahead of its clock pin, and a late
gate is hung on the input net of the buffer that drives it (a buffer left driving nothing is removed). A step
is a buffer's 22 ps until the gate's own last step is measured.

Trial on the via C pass's ``4_cts.odb`` (the same tree as built, with its repair), timed with the placement
estimate in a session of its own, without timing repair:

.. list-table::
   :header-rows: 1

   * - round
     - all flops (ps)
     - moves
   * - before
     - 303.7 to 375.6 (skew 71.9)
     -
   * - 1 to 4
     - 324.6 to 373.1 (skew 48.5)
     - 96 buffers added, 13 gate clock pins moved up a stage

The earliest flops are now free (queue 0's ready bits, 324.6 ps), and the latest are gated flops of dispatch's
class buffer entries 4 and 5 (372.6 to 373.1 ps), whose 73 flops spread over 118 um: their gate's mean is on
target and the spread is inside the branch. With this pass's routing shifts (free flops +18.4 ps, gated
-2.0 ps) the routed skew would be some 45 ps; the release run gives the routed figure.

Routed
------

The trim went into the flow at commit 562e883, whose release run (runs/release_1_1.rst) built it on the same
placement, in the tree stage before timing repair. It added 96 buffers and moved 14 gate clock pins up a
stage (the trial: 96 and 13), and its registers read 308.4 to 373.1 ps after four rounds. ``scripts/clock_report.tcl`` on that
run's routed, extracted database (``base/6_final.odb``, before the ECO round):

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - earliest / latest flop (ps)
     - skew (ps)
     - port registers off the mean (ps)
     - RAM clock pins off the mean (ps)
   * - SS
     - 334.7
     - 333.2 / 385.4
     - 52.2
     - 29.8
     - -29.8 to -16.1
   * - FF
     - 191.5
     - 188.6 / 230.0
     - 41.4
     - 19.6
     - -19.6 to -7.9

against 77.5 ps at SS and 47.2 ps at FF on the same placement without the trim (runs/release_1_1_first_run.rst).
The routed skew came 3.7 ps above the trial's estimate, and 7 ps above the 45 ps expected from the routing
shifts of the pass without the trim. The mean arrival moved 18.5 ps later at SS, so the RAM clock pins, which
hang on the register tree, now lie 16 to 30 ps before it (12.0 ps before to 1.1 ps after without the trim),
inside the 62.5 ps allowed for a register on a port path.

The tree stage's hold repair inserted 901 buffers, against 925 without the trim, and global route's 82 against
191. The tree stage's setup repair ended at +54.9 ps (+55.3 ps without the trim); global route's repair stopped
at +44.3 ps, short of its 55 ps target, on the test enable of ``dispatch.queue[3].transport``'s clock gate,
whose clock the trim moved a stage earlier. In mode ``func`` sign-off holds ``scan_en`` at 0 and does not time
that pin; the flow leaves ``scan_en`` free so that shift paths get hold repair.

Not shown here
--------------

- The 20.4 ps routing shift was measured on one routing; another routing can move the free flops by a
  different amount.
- The trim was run on one placement.
- The flop-by-flop trace and the trial ran from session scripts that are not kept in the repository; the
  routed figures come from ``scripts/clock_report.tcl``, and the trim's rounds from the tree stage's log.
