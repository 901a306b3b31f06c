Release 2.0 development pass at 1.176 ns
========================================

Run: ``make eco``, ``make record`` and ``make own-checks`` in a build folder of its own, at commit
4b98da5 for the flow and 356a464 for the record (the commits between them change documents and
runs only). It differs from the first development pass in two ways: M7's C in the set-up is
refitted from that pass's routing (0.1750 fF/um), and global route's estimate takes each via at
2.3 times the set-up's resistance (``flow/via_resistance.tcl``). Placement and the tree came out
identical to the first pass's (the same slack, cells and area), since M7 carries no wire before
global route and global route's own via C file sets M7's C over the set-up, so the pass isolates
the via resistance. From synthesis to the final GDS it took about 63 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - cell area (um2)
     - first pass: setup (ps)
   * - placement (ideal clocks)
     - +11.6
     - -13.0
     - 59,314
     - 8,358
     - +11.6
   * - clock tree, after repair
     - +55.0
     - +13.8
     - 63,503
     - 8,892
     - +55.0
   * - global route, after repair
     - +14.7
     - +13.4
     - 63,822
     - 8,920
     - +22.4
   * - routed and extracted
     - +8.8
     - +12.2
     - 63,822
     - 8,920
     - +16.9
   * - ECO round (3 cells, 9 nets)
     - +14.4
     - +12.5
     -
     -
     - +16.9
   * - sign-off
     - +14.4
     - +12.5
     - 61,151 placed
     - 8,843
     - +16.5

With the via resistance, global route's estimate read -25.5 ps before its repair (-14.1 ps in
the first pass), and the repair stopped at +16.1 ps, +14.7 ps after the shift pass's hold
buffers. Routing then lost 5.8 ps on the worst slack, as the first pass lost 5.5 ps. The ECO
round repaired setup on the extracted parasitics from +8.8 to +14.4 ps with three cells and nine
nets routed again.

The via resistance did not gain here. It made global route's figure lower without making the
routed worst slack follow it more closely, and the pass ends 2.1 ps below the first at sign-off
(8.1 ps below it before the ECO round). On the first pass the factor brought the estimate within
2.5 ps of the routed slack on average over the 50 worst endpoints, but the repair still stops
short of its 55 ps margin, as it did without the factor, so the more pessimistic estimate buys
less repair than it costs. The loss per net of this pass was not traced.

Sign-off and own checks
-----------------------

``make record`` gave SIGNOFF PASS with 28 checks and wrote the figures to runs/signoff.csv:

.. code-block:: text

   setup_slack_ns=0.014387  hold_slack_ns=0.012469  power_mw=40.712
   synth_cells=50603  cell_area_um2=8842.5  wire_length_um=493287
   bench_throttle_1_upc=2  bench_throttle_2_upc=1.33  bench_throttle_3_upc=1

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains, 6,042 flops, 37 spare flops on none
   * - reset
     - pass
   * - clock skew
     - pass, 49.5 ps at SS and 30.5 ps at FF against 58 ps
   * - SLVT share
     - pass, 25.4%
   * - layer RC
     - pass, M7's C +0.3% at 0.418 neighbours per micron (a separate run on the routed database
       before the ECO round), every layer within 2.9%
   * - stage margins
     - pass; global route +14.7, routed +8.8, final +14.4, sign-off +14.4 ps
   * - floorplan
     - pass

The stage margin check was first run while ``make record`` was still writing its report and
showed sign-off as "not run" while passing. It was run again once the report existed, and the
check now fails when sign-off's report is missing (a case of ``make test-scripts``).

The spare cells are release 1.2's 37 groups of eleven, tied and on no chain, placed by the same
rule (groups in proportion to each unit's cell area). Queue 2's cells now outweigh queue 1's, so
queue 2 holds five groups and queue 1 four, the other way round from release 1.2.

Not run
-------

- The views were not built from this database before the release run.
- The routing loss per net was not traced on this pass.
