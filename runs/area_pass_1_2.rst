Release 1.2 development pass
============================

Run: ``make eco`` then ``make record`` in one build folder on 8 threads (routing on 14), from
commit 7fb634c. ABC's netlist came from an earlier start on the same RTL and set-up, and was
marked up to date with ``make -t`` after the removal of its buffers became a make step of its own. It carries the dispatch rework and the age triangle, the
removal of ABC's buffers in synthesis, the 159.84 um L, the spare cells, and ``scan_en`` timed as
sign-off times it with a hold pass of its own in mode ``shift``. The pass reached detailed routing
in this session. The ECO round, the finished database, sign-off and the project's own checks on
it did not complete here, so no sign-off verdict, routed cell count, power or IR figure of this
design exists yet.

Three earlier starts of the pass stopped and were restarted from the stage that changed:

- The floorplan stopped on the read lanes' pins (FLW-0901, 80 pins in 5.64 um beside the corner
  RAM). The lanes now take at least 0.12 um a pin and the corner RAM's port starts beyond them.
- The tree stage stopped in the shift pass on a refused input delay (``disp_uop[0]``), since the
  sign-off procedures' record of reference-pin delays outlived the cleared timer. The record is
  cleared with the timer now. In the next start the shift pass, at func's 15 ps hold margin,
  added 175 buffers to paths that held +11.4 ps, some on the dispatch inputs, and func's setup
  fell from +58.5 to +35.2 ps. It now repairs to 8 ps (``SHIFT_HOLD_MARGIN``).
- The early sign-off run of the clean-clone test found 6 RAM address pins unconstrained: the
  removal of ABC's buffers had left the RAMs' bus pins on removed buffers' outputs. The first
  fix dropped the white space after escaped identifiers and stopped OpenSTA's reader. The script
  now resolves each bit and its check compares the netlist with ABC's pin by pin.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this pass
   * - synthesized cells
     - 59,749
     - 51,179 (58,040 before 6,861 of ABC's buffers are taken out)
   * - synthesized logic area (um2)
     - 8,269
     - 7,266
   * - box (um)
     - 168.48
     - 159.84
   * - flops
     - 6,518
     - 6,038, and 37 spare flops
   * - utilization on the L after placement
     - 49.9%
     - 53.0% (arms 54.8% and 53.9%, corner 50.6%)
   * - spare cells
     - none
     - 407 cells, 39.4 um2, in 37 groups
   * - chain lengths
     - 407 or 408
     - 377 or 378

The floorplan check passed on the placed database (``make check``), with sign-off's feed points
those of the box's 7 VDD and 7 VSS bumps.

Stages
------

Setup at SS and hold at FF in mode ``func``, as the flow's stage reports give them. Cell counts
and areas are the flow's standard cells, taps included. Release 1.1's figures are its run
record's.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 setup (ps)
     - setup (ps)
     - hold (ps)
     - standard cells
     - area (um2)
   * - detailed placement
     - +48.7
     - +35.9
     - -2.7
     - 58,836
     - 8,209.2
   * - clock tree and its repair
     - +54.5
     - +55.7
     - +13.0
     - 62,730
     - 8,714.2
   * - global route and its repair
     - +44.3
     - +22.8
     - +15.0
     - 62,890
     - 8,731.0

Detailed routing ended with 0 violations. The worst path is the select loop at every stage, as in
release 1.1: at placement from ``queue[2].issue_queue.entry[11].stored_valid[2]`` to
``issue_stage.rfr_tag[5]``, at global route from ``wake_tag[4]`` to
``issue_stage.rfr_tag[102]``. A start whose six RAM address bits were undriven read +59.7 ps at
placement, and why the corrected netlist placed 23.8 ps worse was not traced. The setup at global
route is 21.5 ps short of release 1.1's, and the pass has not shown whether routing and the ECO
round hold it above zero. The placement's hold miss (-2.7 ps, a queue 3 RAM input) is repaired
after the tree.

Mode shift
----------

.. list-table::
   :header-rows: 1

   * - pass
     - shift hold before (ps)
     - buffers added
     - func setup before and after (ps)
   * - after the tree
     - +12.2
     - 0
     - +55.8, +55.8
   * - at global route
     - +11.5
     - 0
     - +22.8, +22.8

Every one of the 4,052 flops behind the 92 clock gates had a hold check on SI in both passes
(FLW-0975). Neither pass moved func's setup. The ECO round's pass has not run.

Scan enable net
---------------

The pass cannot sign off as it stands. With ``scan_en`` held at 0 in every repair, the port
buffering and ``repair_design`` both skip its net, so at global route its 6,131 loads hung on the
port with 45 ns of slew: OpenSTA on ``5_1_grt.odb`` read 6,131 slew violations in ``func`` and in
``shift``, and global route warned of the net's fanout (GRT-0281). On this pass's placed
database, ``repair_design`` with the case analysis lifted built 593 buffers on the net and left no
slew, fanout or capacitance violation. That step, after the scan stitch at global placement, has
not yet been run through the flow (signoff/pending, ``scan_en_tree``).

Not run or not shown
--------------------

- The ECO round, sign-off in ``func`` and ``shift``, the routed cell count and area against
  release 1.1's 61,587 cells and 9,090.9 um2, power against 38.81 mW, the static drop with 7 and 7
  bumps, and every own check on the final database.
- ``make record`` on this design, which the release run needs before it can compare its figures.
