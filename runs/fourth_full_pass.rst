Fourth full pass: the trunk rule at default width
=================================================

Run: ``make route`` with the flow of commit 8b1677d, on the third pass's clock tree (same
placement, grid and tree; commit 1ebb09e flow with the new grid). The only change against the
third pass is the clock trunk rule, which now doubles the spacing and keeps the default width.
The router ran unbounded on 12 threads and wrote its markers after each iteration.

Global route
------------

Global route repaired to +35.1 ps of setup (``worst slack max 35.08``, TNS 0) with 35 hold
buffers, and left no overflow. M2 and M3 read 53.7% and 52.4% after the layer adjustments, M6 and
M7 9.5% and 2.6%. 241 trunk nets took the rule.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - time (12 threads)
     - violations
     - second pass (8 threads)
   * - 0
     - 38 min
     - 23,206
     - 30,520 (61 min)
   * - 1
     - 61 min
     - 6,254
     - 10,015 (88 min)

No one-rectangle marker is left (2,291 in the second pass's third iteration). The pass was
stopped in the router's third iteration, once the map below showed a cause that no iteration
can remove, so it has no routed timing.

Markers after the second iteration
----------------------------------

``scripts/route_markers.py`` on ``5_route_drc.rpt-1.rpt`` and the global route database:

.. list-table::
   :header-rows: 1

   * - region
     - markers
     - main types
   * - clock trunk
     - 231
     - spacing on M3 and M4, cut spacing on V4
   * - clock leaves
     - 28
     -
   * - RAM pin edges
     - 2,813
     - end-of-line keep-out (1,671), end-of-line spacing (556) and spacing (554) on M4
   * - I/O pin edges
     - 1
     -
   * - supply straps and via stacks
     - 449
     - M3 spacing beside the M2 to M5 via stacks (324)
   * - inside corner
     - 381
     - end-of-line keep-out on M2 (183)
   * - rest
     - 2,351
     - end-of-line keep-out on M2 (1,080), end-of-line spacing on M2 (211)

.. image:: pictures/route_markers_pass4.png
   :width: 600

2,812 of the RAM markers lie on the pin row of the four turned RAMs in the lower arm
(y 73.872 to 73.896 um), and one at the upright RAMs of the upper arm. Their pins are now on
track, so that was not the cause. The markers sit between neighbouring pins, with 12 nm between
the shapes of two nets (``read_address[1]`` and ``read_address[2]`` of queue 1's second RAM at
x 106.057 to 106.069 um). Each pin is a 0.024 um square on M4, and M4 has a minimum area of
0.002 um2, so a pin with its via needs about 0.083 um of M4 along its track. Turned, the pins of
a RAM stand on one M4 track 0.096 um apart, which leaves 0.013 um where the layer needs 0.024.
No router iteration can clear that. Upright, each pin has a track of its own and extends freely,
which is why the upper RAMs carry no markers.

Fix: every RAM stands upright with its pin edge west (fifth placement, ``flow/plan.tcl``). The
lower arm's RAMs form a row 16.848 um apart along the horizontal notch edge, with 10.8 um west
of each for its pins' wires, and each issue port's pins span the RAM and that gap.

The corner cluster and the M2 keep-outs in the rest are the next largest group. The next pass
places at a density of 0.52 instead of 0.60, near the core's mean, and hangs fewer hold buffers
there.
