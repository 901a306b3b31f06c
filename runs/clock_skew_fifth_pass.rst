Clock skew of the fifth pass
============================

The fifth pass built its clock tree with the settings of the clock tree study, and ``scripts/clock_report.tcl``
read 84.0 ps of skew at the slow corner on its ``4_cts.odb``, against the bound of 62 ps and the 49.7 ps that
the same settings gave on the third pass's placement::

    slow     6266     289.4       262.7       346.7     84.0        45.0      -38.4      -15.4
      miss: skew 84.0 ps over the flops, bound 62 ps, latest queue[3].issue_queue.entry[10].state[0]$_SDFF_PP0_

We traced every flop's clock path in that database at the slow corner with the placement estimate, and built the
tree again on copies of the pass's ``3_place.odb`` in a session of its own on 2 threads. That session runs the
steps of the tree stage (``flow/cts.tcl``, the builder, detailed placement and the RAM hook-up of
``flow/post_cts.tcl``) but neither the scan reorder nor timing repair. With the pass's settings it read 83.9 ps
(262.7 to 346.6 ps). The builder took 90 s on 2 threads.

Structure of the tree
---------------------

The clock port sits on the left edge, 82.7 um up. It drives two trees, whose roots both stand at the inside
corner of the L. The clock gates' tree (``clkbuf_0_clk``, 80 um from the port) feeds the 92 gates. The register
tree passes through ``delaybuf_7_core_clk`` and ``clkbuf_regs_0_core_clk`` to ``clkbuf_0_clk_regs``, whose output
switches at 156 ps. That segment is common to every free flop, so the port's position adds no skew. Every buffer
of the register tree is a BUFx16f, the largest in the list. Levels 1 and 2 are balanced, with the level-2 outputs
at 221.3 to 223.6 ps. The 2,238 free flops are grouped into 102 clusters of up to 32 flops within 25 um. With 102
clusters the H-tree stops after three levels, so 8 level-3 buffers each drive 7 to 21 leaf buffers.

Cause
-----

The latest flops are free, not behind a clock gate. They are queue 3's entry state and calendar flops at the outer
end of the lower arm, on leaves ``clkbuf_leaf_55`` to ``_65`` below ``clkbuf_3_2__f_clk_regs``. They are 7 cells
deep and 203 to 238 um of clock path from the port. With the placement at 0.52 these flops spread out to
x = 160 um. As a result, that level-3 buffer, standing at (125.6, 28.5), drives 21 leaves and 605 flops over a net
of 95 um half-perimeter. Its output switches at 258.4 ps, like the other level-3 buffers, but its far leaves see
their input 31 to 38 ps later, and their 32-flop stages then take 46 to 48 ps:

.. list-table::
   :header-rows: 1

   * - level-3 buffer
     - leaves
     - flops
     - net (um)
     - wire to leaf input (ps)
     - flops (ps)
   * - ``clkbuf_3_2__f_clk_regs`` (lower arm, outer end)
     - 21
     - 605
     - 95.0
     - 17.1 to 38.4
     - 319.9 to 346.7
   * - ``clkbuf_3_3__f_clk_regs`` (lower arm)
     - 15
     - 304
     - 130.2
     - 10.3 to 20.7
     - 320.0 to 335.3
   * - ``clkbuf_3_7__f_clk_regs`` (upper arm)
     - 7
     - 168
     - 54.1
     - 4.7 to 6.0
     - 296.8 to 301.5

On the third pass's placement, no level-3 net carried more than 490 flops or more than 23 ps of wire delay.
Beyond x = 120 um in the lower arm, the free flops now arrive at 336 ps on average (320.0 to 346.7 ps) and the
gated flops at 292 ps (288.7 to 296.4 ps).

The earliest two flops are also free. The builder left ``wake_tag[8]`` and
``queue[2].issue_queue.alloc_source[2].stored_ready`` as clusters of one on the level-3 nets
``clknet_3_5__leaf_clk_regs`` and ``clknet_3_4__leaf_clk_regs`` without a leaf buffer. At 6 cells deep they arrive
at 262.7 and 266.1 ps, 22 ps before the next flop. The same two flops were left alone in every tree that we built
on this placement. The next earliest are queue 3's gated entries (288.7 to 296.4 ps), whose gates are fed from
``clkbuf_1_1__f_clk`` through ``clkbuf_leaf_12_clk`` to ``_15`` with no delay buffer. The latest gated flops are
those of ``dispatch.queue[3].transport`` and queue 0's entries behind the builder's delay buffers (at most
326.2 ps).

The RAM clock feeds play a small part. Timed with the 16 RAM clock buffers and both feed buffers taken off, the
same tree read 82.7 ps, and its latest flop came 3.2 ps earlier.

Fix
---

We propose two changes:

- ``-sink_clustering_size 16`` in ``CTS_ARGS``, with the 25 um diameter kept. The builder then makes 158 leaves of
  up to 16 flops, and its H-tree takes a fourth level. The last-level nets shrink to 30 to 100 um, and none of
  them adds more than 17 ps of wire delay.
- In ``flow/post_cts.tcl``, every flop that the builder left on a net of the trunk is hung on the nearest leaf
  net. Here the two flops moved 9 and 13 um, onto ``clknet_leaf_13_clk_regs`` and ``clknet_leaf_16_clk_regs``.

Trials on the fifth pass's placement, without timing repair (the what-if rows time the edited ``4_cts.odb`` in the
same way but were not run through the report):

.. list-table::
   :header-rows: 1

   * - tree
     - skew SS (ps)
     - earliest / latest SS (ps)
     - skew FF (ps)
     - RAM pins off the mean (ps)
   * - fifth pass, after repair
     - 84.0
     - 262.7 / 346.7
     - 64.2
     - -38.4 to -15.4
   * - rebuilt, same settings
     - 83.9
     - 262.7 / 346.6
     - 64.1
     - -38.3 to -16.7
   * - what-if: both flops onto a leaf
     - 57.9
     - 288.7 / 346.7
     -
     -
   * - what-if: as above, and a copy of ``clkbuf_3_2__f_clk_regs`` beside it
       takes its 12 eastern loads
     - 48.2
     - 288.7 / 336.9
     -
     -
   * - ``-num_static_layers 4``
     - 74.3
     - 277.4 / 351.7
     - 56.2
     - -81.9 to -18.7
   * - ``-sink_clustering_size 20``
     - 61.8
     - 267.3 / 329.1
     - 44.5
     - -36.2 to -13.6
   * - size 20, both flops onto a leaf
     - 40.4
     - 288.7 / 329.1
     - 29.8
     - -36.2 to -13.6
   * - ``-sink_clustering_size 16``
     - 53.3
     - 274.4 / 327.6
     - 36.5
     - -37.2 to -14.3
   * - size 16, both flops onto a leaf
     - 38.9
     - 288.7 / 327.6
     - 28.1
     - -37.1 to -14.3

With ``-num_static_layers 4`` the builder still stopped after three levels. It placed the branch points on a
regular grid and put two of them beside the notch corner, with nets of 118 and 122 um, so that setting is worse.
The copy of the crowded level-3 buffer confirms the cause (9.7 ps less), but it would have to be placed by hand on
each placement, so we prefer the builder's setting. With size 16 the latest flop is
``queue[3].issue_queue.calendar.second_slots[34]`` (327.6 ps) and the earliest is a gated flop of queue 3's
entry 5 (288.7 ps). The mean free arrival drops from 321.6 to 312.0 ps, against 310.7 ps for the gated flops,
and the mean that the port budgets use moves from 289.4 to 286.2 ps. The register tree grows from 117 to 183
buffers.

On the third pass's placement, size 16 read 49.9 ps against 49.7 ps with the present settings. Hanging the one
trunk flop that it left there on a leaf brought it to 49.7 ps. The change therefore costs nothing on the placement
where the present settings met the bound.

Unchecked
---------

- The figures come from trials before timing repair, and the what-if rows come from edits that were timed but
  not legalized. Both changes are in the flow from commit 468898a on, and the sixth pass built its tree with them
  on this placement: 39.0 ps at SS and 28.1 ps at FF after repair (runs/sixth_full_pass.rst).
- Routed skew was not measured with the new settings. Repair, the scan reorder and global route ran in the
  sixth pass. Leaves of 16 flops gave the reorder more leaf changes (1,094 against 1,022), and the repair still
  needed fewer hold buffers (2,107 against 2,180).
- The area and clock power of the 66 extra BUFx16f were not measured.
- Only two placements were tried. The builder's skew has moved by some 15 ps between placements before, so the
  23 ps left to the bound may be smaller on the next one.
