Sixth full pass: leaves of 16 flops
===================================

Run: ``make grt`` with the flow of commit 468898a (8 threads), on the fifth pass's placement. The placement
stage's inputs did not change, and a rerun of ``make place`` in a build folder of its own wrote the same
``3_place.odb`` to the byte (MD5 ``0d86667b``), so the pass starts at the clock tree. Setup is at the slow corner
and hold at the fast corner, in mode ``func``, on the placement estimate after the tree and the global route
estimate after global route.

The pass carries the fix of runs/clock_skew_fifth_pass.rst:

- ``CTS_ARGS`` adds ``-sink_clustering_size 16`` to the 25 um diameter (``flow/backend.mk``).
- ``flow/post_cts.tcl`` hangs every flop that the builder leaves on a trunk net (a net of the register tree
  that also drives buffers) on the nearest leaf net. In this pass it moved the same two flops as in the
  trials::

    [INFO FLW-0958] wake_tag\[8\]$_DFF_P_ moved from trunk net clknet_4_8_0_clk_regs to clknet_leaf_13_clk_regs, 9 um away
    [INFO FLW-0958] queue\[2\].issue_queue.alloc_source\[2\].stored_ready$_DFF_P_ moved from trunk net clknet_4_8_0_clk_regs to clknet_leaf_16_clk_regs, 13 um away

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - fifth pass
   * - placement (ideal clock)
     - -74.2
     - -5,253
     - +0.3
     - 9,527
     - the same database
   * - clock tree, after repair
     - +35.3
     - 0
     - +14.9
     - 9,997
     - +34.0, hold +5.9
   * - global route, after repair
     - +31.8
     - 0
     - +9.7
     - 10,013
     - +35.8

The repair after the tree resized 1,094 cells (984 of them to a faster Vt), inserted 26 buffers and cloned
2 cells. Hold reached +14.9 ps, 0.1 ps short of the 15 ps margin, where the fifth pass stopped at +5.9 ps on a
shift link (RSZ-0064). Global route repaired to +31.8 ps, 3.2 ps short of the 35 ps margin, with no overflow,
662,617 um of wire (fifth pass 662,191) and M2 and M3 at 60.0% and 57.3% after the layer adjustments.

Clock tree
----------

``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement estimate)::

    corner  flops  mid_mean late_min_ps late_max_ps  skew_ps port_off_ps ram_min_ps ram_max_ps
    slow     6266     286.2       288.7       327.7     39.0        37.2      -37.2      -13.9
    fast     6266     169.0       168.1       196.1     28.1        24.9      -24.9       -1.5
    CLOCK REPORT PASS

Skew fell from 84.0 to 39.0 ps at SS (bound 62 ps) and from 64.2 to 28.1 ps at FF, within 0.1 ps of the
trial tree. The register tree holds 802 tree buffers against 736.

.. list-table::
   :header-rows: 1

   * - count
     - fifth pass
     - sixth pass
   * - hold buffers after the tree
     - 2,180
     - 2,107
   * - hold buffers after global route
     - 2,384
     - 2,330
   * - leaf changes along the chains after the reorder (before)
     - 1,022 (4,163)
     - 1,094 (4,432)

The hold buffers are counted by name (``hold*``) in the stage databases. Leaves of 16 give the reorder more
leaf changes, as the trial record expected, but the repair still needed fewer hold buffers.

Not run
-------

The pass was not routed in this session: the fifth pass's global route database had the router, and two
routers do not fit in memory together. Routed skew, routed timing and the router's behaviour on this tree are
open.
