Fifth full pass: upright RAMs, spread placement, reordered chains
=================================================================

Run: ``make route`` with the flow of commit 3c45b03 (router on 14 threads), from the frozen RTL's
synthesis. Setup is at the slow corner and hold at the fast corner, in mode ``func``.

The pass carries every finding of the marker map and the clock tree study:

- Every RAM stands upright with its pin edge west. The lower arm's four RAMs form a row along
  the horizontal notch edge, 16.848 um apart (``flow/plan.tcl``). Turned, their pins could not be
  reached cleanly (fourth pass).
- The clock trunk rule doubles the spacing only (239 nets).
- Placement density 0.52 instead of 0.60.
- The scan chains are reordered by clock leaf after the tree, register sinks are clustered within
  25 um, and the RAM clock buffers hang on a feed buffer of their own (clock tree study).
- The router runs without an iteration bound.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - third or fourth pass
   * - placement (ideal clock)
     - -74.2
     - -5,253
     - +0.3
     - 9,527
     - -33.7 (density 0.60)
   * - clock tree, after repair
     - +34.0
     - 0
     - +5.9
     - 9,989
     - +33.3
   * - global route, after repair
     - +35.8
     - 0
     -
     - 10,004
     - +35.1

Placement at 0.52 spreads the cells over the whole L, and the select loop's kill and wakeup tag
fan-out gets longer: a trial placement at 0.52 on the old floorplan read -49.6 ps (TNS -3,318),
and this one -74.2 ps with the lower RAMs moved. The repair after the tree reached +37.9 ps with
951 cells resized, 845 of them to a faster Vt, and 25 buffers.

Placement repeats: a second ``make place`` of the same commit on 8 threads, in a build folder of
its own, wrote a ``3_place.odb`` identical to the byte (MD5 ``0d86667b``). The 20 to 30 ps that
placement moved between earlier passes came from inputs that differed (the grid and the RAM
line), not from the placer.

Clock tree
----------

The database holds 2,180 hold buffers after the tree, against 5,068 in the third pass (the
message ``Inserted 133 hold buffers`` counts only the last round). Reordering moved the chains
from 4,163 to 1,022 changes of clock leaf, for 23,620 um of chain links against 22,715. Hold
repair stopped at +5.9 ps on one shift link (RSZ-0064, ``queue[3].issue_queue.entry[5].ready[1]``
SI), short of its 15 ps margin, and global route added 204 more buffers.

Skew misses its bound in this pass, although the same settings met it on the third pass's
placement (49.7 ps)::

    corner  flops  mid_mean late_min_ps late_max_ps  skew_ps port_off_ps ram_min_ps ram_max_ps
    slow     6266     289.4       262.7       346.7     84.0        45.0      -38.4      -15.4
      miss: skew 84.0 ps over the flops, bound 62 ps, latest queue[3].issue_queue.entry[10].state[0]$_SDFF_PP0_
    fast     6266     171.8       152.6       216.8     64.2        29.8      -26.1       -2.9

The latest flops are in queue 3 at the outer end of the lower arm, where the upright RAMs now
stand and the spread placement put the queue's entries further from the clock port. The tree
was not rebuilt in this pass, and the cause below the report's latest flop is not traced yet.

Global route
------------

Global route repaired to +35.8 ps with no overflow. Wire grew to 662,191 um (638,528 in the
fourth pass) with the spread placement, and M2 and M3 read 59.9% and 57.2% after the layer
adjustments.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - time (14 threads)
     - violations
     - fourth pass (12 threads)
   * - 0
     - 45 min
     - 18,856
     - 23,206 (38 min)
   * - 1
     - 65 min
     - 3,309
     - 6,254 (61 min)
   * - 2
     - 40 min
     - 2,875
     -

The third iteration removed only 13% (M2 end-of-line keep-outs 1,152, M3 spacing 266), so the
router is slowing on the groups below. The session's landing stopped it in its fourth
iteration, so the pass has no routed database yet. Iteration 0 shared the machine with a CI run for ten minutes.

``scripts/route_markers.py`` on ``5_route_drc.rpt-1.rpt``:

.. list-table::
   :header-rows: 1

   * - region
     - markers
     - fourth pass
   * - clock trunk
     - 179
     - 231
   * - clock leaves
     - 25
     - 28
   * - RAM pin edges
     - 3
     - 2,813
   * - I/O pin edges
     - 7
     - 1
   * - supply straps and via stacks
     - 338
     - 449
   * - inside corner
     - 567
     - 381
   * - rest
     - 2,190
     - 2,351

.. image:: pictures/route_markers_pass5.png
   :width: 600

The upright RAMs cleared their pin markers (3, from 2,813). The largest group left is the
end-of-line keep-out on M2 (1,299, spread over the L), and the densest spot is the corner region
between the inside corner and the first lower RAM, where the read-lane pins of the horizontal
notch edge and the issue stage meet. The spread placement did not thin it: 567 markers against
381. The M3 spacing beside the M2 to M5 via stacks (242) is the next group. Both are the next
things to treat, with a density screen or cell padding in that corner and the via stacks' pads on
the M3 tracks.
