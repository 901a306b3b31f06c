First release attempt: stopped in the ECO round
================================================

Run: ``make signoff`` from a fresh clone of commit e72d797 (router and ECO round on 14 threads, the rest on 8),
in an empty build folder. It stopped in the ECO round with an error, so it has no sign-off result. The machine that
ran it was replaced before its logs were kept: the figures below were read off the run's logs and reports while it
ran, and its build folder no longer exists.

The commit carried three changes against the eighth pass: setup repair at placement to 10 ps
(``PLACE_SETUP_MARGIN``), the layer RC refitted from the seventh and eighth passes' routing, and placement's wire
RC from the fit (24.7 ohm/um and 0.157 fF/um against the kit's 32.3 and 0.173).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - detailed placement, after repair
     - +10.3
     -
     - 27 endpoints repaired, 4 resizes
   * - clock tree, after repair
     - +35.0
     - +14.7
     - mean register arrival 295.2 ps at SS
   * - global route, after repair
     - +34.6
     -
     - 58 hold buffers (177 in the eighth pass), 651,608 um
   * - detailed route, flow's extraction
     - -14.5
     - +8.3
     - 4 slew violations; TNS -171.0 ps

The router ended at 0 violations after 7 iterations (16,653, 2,594, 2,279, 76, 1, 1, 0) in 29 minutes 45 seconds,
in 13.2 GB.

Routing lost 49 ps against global route's estimate, where the eighth pass lost 23.8 ps with the first fit. The
refit lowered C on M2 and M3 by some 11%; the first fit's higher C had been covering part of the wire that global
route's estimate leaves out on the tag fan-out nets, so the 35 ps held at global route no longer covered the loss.

ECO round
---------

``flow/eco.tcl`` ran its repair for the first time: ``repair_design`` resized 1 cell and added 3 buffers on 2 nets
(slew), and ``repair_timing -setup`` made 100 moves (13 upsizes, 87 Vt swaps) to +5.0 ps, one endpoint stopping at
4.998 ps (``RSZ-0062``). The legalizer moved 102 cells by at most 0.8 um and 295 nets lost their wires. The
incremental ``detailed_route`` then stopped::

    [ERROR DRT-1231] Pin dispatch.class_steering\[1\].buffer.entry\[5\].payload\[26\]$_DFF_P_/SE does not have access point

The flop (``SDFHx1_ASAP7_75t_L`` at 19.71, 46.44 um) was not among the moved cells, and every pin of its scan enable
net had a preferred access point in the routed database. Disconnecting and connecting a pin, and swapping a master,
were each tried on the routed database and kept the access points; the cause was not found before the machine was
replaced.

Later, the round of commit e72d797 (incremental route of the changed nets only) was run again on the release run's
routed database, on 8 threads in a scratch folder. Its repair there changed 40 cells and 101 nets, and the
incremental route reached 0 violations in 4 iterations (646, 14, 6, 0) without DRT-1231. So the error was not
reproduced: it depends on which cells and nets a repair changes. The slack after that route was not measured.

Fixes in the next run (commit 8bcd5c9)
--------------------------------------

- The repairs after the tree and after global route aim 55 ps above zero (``SETUP_SLACK_MARGIN``), the 49 ps that
  routing lost here and 6 ps.
- ``repair_design`` keeps 10% below slew limits (``SLEW_MARGIN``), since global route's estimate showed none of the
  4 routed slew violations.
- The ECO round destroys every signal wire after its repair and routes the whole design again on global route's
  guides, which the routed database keeps; its setup repair aims at 12 ps, since new wires move the slack. On a small
  block of the platform's own examples, the same destroy-and-route on a final database routed clean.
- Detailed placement no longer stitches the chains a second time: they are stitched after global placement, before
  the repair, and the second stitch in e72d797 was left over from reordering the steps.
