Clock tree study: skew and hold buffers after the tree
======================================================

The block's clock tree drives 6,266 scan flops, 4,028 of them behind 92 clock gates, and the
16 RAM clock pins, which ``flow/post_cts.tcl`` hangs on the register tree once it is built. The
16 scan chains are stitched by location at placement, before the tree exists. After the tree,
hold repair at the fast corner (8 ps of uncertainty and a 15 ps margin) added thousands of
buffers, and the tree of the third full pass missed the skew bound of 62 ps at the slow corner.

We ran ``make cts NUM_CORES=3`` twice on a copy of the third full pass's placement, with the flow
of commit 8b1677d and the changes below. The baseline is that pass's own tree step on the same
placement. Setup is at the slow corner and hold at the fast corner, in mode ``func``, with the
placement estimate. Skew and insertion come from ``scripts/clock_report.tcl``.

Baseline
--------

Hold repair reported fewer buffers than it inserted::

    [INFO RSZ-0046] Found 3236 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2884 hold buffers.

The database holds 5,068 cells named ``hold*``, and the hold repair's area of +3.8% matches
that number, not the message. We count hold buffers from the database below. Of the 5,068,
3,652 sit on the way to an SI pin (3,201 of them drive nothing else), 1,037 to a flop's D pin
and 236 to a RAM input. The chains changed clock leaf on 4,349 of their 6,250 links between
flops, and those links carried 3,611 of the hold buffers, against 28 on links within one leaf.

The clock report read::

    slow     6266     286.9       283.3       355.1     71.9        40.4      -19.1        2.3
      miss: skew 71.9 ps over the flops, bound 62 ps, latest rf_arbiter.budget[3]$_DFF_P_

Cause of the skew
-----------------

The latest flops (the arbiter's lanes and budgets, ``issue_stage.iss_lane``) hang on leaves
``clkbuf_leaf_62`` to ``_66`` below the notch, eight cells deep and about 200 um of clock path
from the clock port. Their level-2 buffer ``clkbuf_2_1_0_clk_regs`` drove its four tree buffers
and also eight RAM clock buffers spread along the lower arm, which the RAM hook-up had hung on
its net. That net grew to 106 um, and the next buffers below it (``clkbuf_4_4`` to ``_7``)
switched at 290 to 300 ps, against 274 to 281 ps below the level-2 buffers that carried no RAM
buffer or two. Timed with the RAM buffers taken off, the same tree read 51.5 ps of skew, and its
latest flop came 20 ps earlier.

The rest is the balance between free and gated flops. The builder puts the clock gates on a tree
of their own and balances it against the register tree with delay buffers. In the baseline two
delay buffers sat above the register tree, and its flops arrived 25 ps after the gated flops on
average (327.7 against 303.1 ps).

Changes
-------

- The RAM clock buffers hang on a feed buffer of their own, a copy of the level-2 buffer beside
  it on the same input net (``flow/post_cts.tcl``, FLW-0957). The RAMs are clocked from the same
  level as before.
- Register sinks are clustered within 25 um (``-sink_clustering_max_diameter 25`` in
  ``CTS_ARGS``). The builder then takes clusters of up to 32 flops, its H-tree stops one
  level earlier, and one delay buffer sits above the register tree instead of two.
- ``scripts/scan_reorder.tcl`` stitches every chain again after the RAM hook-up and before timing
  repair. A chain keeps its flops, ports and last flop. Its leaves are grouped by the cell that
  drives them, and groups, leaves and flops are each taken in a short path. The chain reports
  (``scan_chains.txt``, ``scan_chain_N.txt``) are written again in the new order, with a summary
  in ``4_scan_reorder.rpt``. Nothing in the flow or sign-off reads them.

Trials
------

Each setting was tried first in a scratch session that ran the tree step up to its timing
repair. The figures are before repair.

.. list-table::
   :header-rows: 1

   * - tree setting
     - skew at SS (ps)
     - latest flop (ps)
     - free / gated mean (ps)
   * - baseline
     - 71.7
     - 355.0
     - 327.7 / 303.1
   * - baseline, RAM buffers taken off (timing only)
     - 51.5
     - 334.8
     - 318.6 / 303.1
   * - feed buffer
     - 54.5
     - 337.8
     - 322.0 / 303.1
   * - feed buffer, sink diameter 25 um
     - 49.7
     - 333.1
     - 308.9 / 303.3
   * - as above, clock gates clustered in pairs
     - 45.2
     - 348.0
     -

Clustering the clock gates in pairs (``-macro_clustering_size 2``) gave the least skew, but it
added 15 ps of insertion and 9 ns more hold deficit before repair, so it was not taken. With
``-macro_clustering_size 1`` the builder found no cluster and stopped with ORD-2008.

For the chain order we compared the links under the 15 ps margin on the chosen tree:

.. list-table::
   :header-rows: 1

   * - chain order
     - SI pins under the margin
     - total shortfall (ps)
     - chain links (um)
   * - stitched by location
     - 2,429
     - 29,965
     - 22,358
   * - by leaf, leaves in one short path
     - 594
     - 7,269
     - 19,130
   * - by leaf, leaves in 6 ps bands of arrival, latest first
     - 560
     - 5,511
     - 21,303
   * - by leaf, strictly by arrival
     - 467
     - 4,288
     - 26,895
   * - by leaf, leaves grouped by their parent (run 2)
     - 395
     - 3,035
     - 23,040

Run 1 used the second order, with the path of leaves aimed at the last flop (18,676 um of
links). Ordering by arrival helps less than expected. Between leaves under different parents the
5% derate on the uncommon clock path takes most of the margin, whichever way the link runs.
Grouping by parent keeps most links inside a common path, so run 2 uses it.

Results
-------

The runs' databases, logs and reports are kept in ``build/runs/run1`` and ``build/runs/run2`` of
the study's build folder. Run 1 ordered the leaves in one short path and run 2 grouped them by
parent. Both built the same tree.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - run 1
     - run 2
   * - hold endpoints before repair
     - 3,236
     - 1,386
     - 1,164
   * - hold buffers in the database
     - 5,068
     - 2,553
     - 2,159
   * - of these towards an SI pin
     - 3,652
     - 947
     - 530
   * - hold buffers reported by RSZ-0032
     - 2,884
     - 803
     - 633
   * - hold WNS, fast (ps)
     - +14.80
     - +14.81
     - +15.00
   * - setup WNS, slow (ps)
     - +33.32
     - +36.22
     - +37.43
   * - skew at SS (ps)
     - 71.9
     - 49.7
     - 49.7
   * - skew at FF (ps)
     - 51.6
     - 35.9
     - 35.9
   * - insertion at SS, latest flop (ps)
     - 355.1
     - 333.1
     - 333.1
   * - mean arrival at SS (ps)
     - 286.9
     - 280.7
     - 280.7
   * - port registers off the mean at SS (ps)
     - 40.4
     - 29.7
     - 29.7
   * - RAM clock pins off the mean at SS (ps)
     - -19.1 to +2.3
     - -29.7 to -18.1
     - -29.7 to -18.1
   * - links changing leaf
     - 4,349
     - 979
     - 979
   * - chain links (um)
     - 22,355
     - 18,676
     - 23,040
   * - cell area after repair (um2)
     - 10,137
     - 9,934
     - 9,905
   * - hold repair time (s)
     - 1,032
     - 449
     - 180
   * - tree step (min)
     - 46 (6 threads)
     - 44 (3 threads)
     - 39 (3 threads)

From run 2's log::

    [INFO FLW-0939] 6266 of 6266 scan flops reordered by clock leaf: 979 leaf changes along the chains, 4204 before; 23040 um of chain links, 22358 before
        final |       0 |     633 |            0 |    +1.6% |  15.003 |   0.000 | dispatch.group_payload[42]$_DFF_P_/SI

Hold buffers fell from 5,068 to 2,159 and those on scan links from 3,652 to 530. In run 2 the
421 buffers on links between leaves and 81 on links within a leaf remain. The skew of 49.7 ps
is within the bound with 12 ps to spare. The earliest flops are now behind queue 1's clock gates
and the gate of dispatch's queue 1 transport (283.5 ps), the latest behind the gate of
``dispatch.class_steering[0].buffer.entry[1]``, whose 73 flops spread over some 25 by 40 um
(333.1 ps). The RAMs are clocked 18 to 30 ps before the mean, within the 62.5 ps allowed.

``scripts/scan_shift.py`` shifted all 16 chains on both runs' ``4_cts.odb`` (SCAN SHIFT PASS,
391 or 392 flops a chain). ``scripts/test_checks.py`` has a reorder group: two chains of six
flops on three leaves are reordered and still shift, and a chain whose ``scan_out`` no scan flop
drives stops the reorder with FLW-0935. All 32 cases of the script pass.

Unchecked
---------

- Global route, detailed route and sign-off were not run with these changes. The routing cost of
  the new chain order and of the two feed buffers is not known.
- The remaining 1,629 hold buffers are on functional paths (1,211 to flop D pins, 186 to RAM
  inputs), which this study did not address.
- The tree was built on one placement only. The builder's skew has moved by some 15 ps between
  passes with the same settings, so the 12 ps left to the bound may not hold on another
  placement.
- The RAMs are now clocked earlier than before. Setup repair met its target, but the RAM input
  paths were not looked at one by one.
- ``-balance_levels`` is kept in ``CTS_ARGS`` although the builder reports it obsolete
  (CTS-0132).
