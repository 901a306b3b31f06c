First full pass at 1.25 ns
==========================

Run: ``make eco`` on the frozen RTL (commit 958e139), N = 16, on 8 threads.
Setup is at the slow corner and hold at the fast corner, in mode ``func``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - source
   * - placement (ideal clock)
     - -27.8
     - -768.9
     - -0.5
     - 9,414
     - ``3_place_paths.rpt``
   * - clock tree, after repair
     - +0.16
     - 0
     - +14.8
     - 10,116
     - ``4_clock_tree.rpt``
   * - global route, after repair
     - +0.13
     - 0
     - +11.3
     - 10,132
     - ``5_global_route.rpt``
   * - detailed route, extracted
     - -31.6
     - -1,490
     - +2.5
     - 10,132
     - ``6_final_timing.rpt``

The placed worst path runs from the kill tag register through the tag compare and select to
``iss_lane[8]``. The kill register is an x1 scan flop driving 21 fF, so its output slews 270 ps.
Once the tree is built the worst slack reads -55.3 ps with propagated clocks, on ``rfr_tag``, and
the bounded setup repair after the tree (75 cells resized, 54 of them to a faster Vt) closes it::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -55.270 |     -486.6 |    -4039.5 |    154 | issue_stage.rfr_tag\[85\]$_DFF_P_/D
    final |       2 |      75 |        2 |      0 |     0 |    +0.0% |    0.111 |        0.0 |        0.0 |      0 | issue_stage.rfr_tag\[90\]$_DFF_P_/D

Hold repair at the fast corner added 5,229 buffers after the tree, nearly all on the scan shift
paths between neighbouring flops. Cell area grew 7.5% from placement to the tree.

Clock tree
----------

``scripts/clock_report.tcl`` on the tree's database (placement estimate):

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - latest (ps)
     - skew over the flops (ps)
     - port registers off the mean (ps)
     - RAM clock pins off the mean (ps)
   * - slow
     - 298.6
     - 355.5
     - 73.9
     - 37.7
     - -37.7 to -13.9
   * - fast
     - 175.2
     - 212.8
     - 53.0
     - 25.6
     - -25.6 to -3.4

Skew at the slow corner is over the project's own bound of 62 ps. The latest flop is in the lane
arbiter at the inside corner. Port registers and RAM clock pins stay within the 62.5 ps (5% of the
period) that sign-off allows a register on a port path.

Global route
------------

Global routing on M2 to M7 ends with no overflow. Usage after the layer adjustment is 47.5% on M2,
47.2% on M3, 28.1% on M4, 17.7% on M5, 6.5% on M6 and 1.0% on M7, and the estimated wire length
is 630,185 um. The repair after global route resized 231 cells and left 10 nets over the slew limit.

Detailed route
--------------

The first attempt ran the router's full schedule on 8 threads and was stopped during its second
iteration. The initial iteration took 55 minutes (7 hours of CPU, 22 GB at its peak) and left
38,204 violations. The second had reached half the die after 43 minutes, with 30,757 left::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
    EOL                  0   1929      0    586      0    835      0     31      0      1      0
    Metal Spacing      205    923      0   1765      0   1801      0    615      0     18      1
    Recheck             10   2330      0   1516      0    530      0    111      0      8      1
    Rect Only            0    390      0    414      0   1352      0   1283      0     42      0
    Short                0   3361    115    868     22    575     53    250      2      6      0
    eolKeepOut           0   9794      0   1987      0   3294      0    180      0      3      0

Most violations are end-of-line keep-outs and shorts on M2, where the pins are reached, and on M3.
Global route had left M2 and M3 at 47% usage and M6 and M7 nearly empty, since one adjustment of
0.25 is set on every layer. At that rate the full schedule would not reach a routed database in
time for a sign-off run on the same day, so the pass was restarted from the global route with the
router stopped after its initial iteration, on 14 threads. Its GDS keeps the violations that are
left.

The restarted router on 14 threads was hardly faster: its initial iteration took 45 minutes
(9 hours of CPU) and again left 38,204 violations. The bound runs one repair iteration after it,
which took another 64 minutes and left 12,589 violations, with every net routed (27.2 GB at the
peak, 508,777 um of wire and 844,660 vias)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0    538      0    164      0    647      0     10      0      1
    Metal Spacing      119    181      0    761      0    892      0     94      0      7
    Rect Only            0    411      0    305      0    957      0    702      0     15
    Short                0    458     15    230      2    135      1     11      0      3
    eolKeepOut           0   2453      0    565      0   2271      0     55      0      7

The fill after it stopped at once with DPL-0050 (no fillers for SLVTN), since the fill list named
only the LVT fillers. The list now holds the fillers of all three flavours, and routing and fill
are separate stages of the Makefile, so a change of fill no longer routes again. The final report
then stopped with ODB-1111 when the flow's clean-up before the DEF tried to delete the 30 reserved
obstructions that OpenROAD draws over the die's notch. These are now kept.

**Global route trial.** To move wiring off M2 and M3, the tree's database was routed globally once
more with adjustments of 0.55 on M2, 0.40 on M3 and 0.15 on M4 to M7 in place of 0.25 everywhere.
Nothing else was changed and no repair was run.

.. list-table::
   :header-rows: 1

   * - layer
     - demand at 0.25 everywhere
     - demand with the trial adjustments
   * - M2
     - 251,768 (47.5%)
     - 153,721 (52.4%)
   * - M3
     - 341,581 (47.2%)
     - 282,340 (51.1%)
   * - M4
     - 154,528 (28.1%)
     - 230,303 (37.7%)
   * - M5
     - 97,065 (17.7%)
     - 147,780 (24.2%)
   * - M6
     - 23,898 (6.5%)
     - 37,203 (8.8%)

Both end with no overflow and the same wire length (630,185 and 631,965 um). M2 carries 39% less
wire and M3 17% less, which is where the router's violations lie. The next pass routes with
these adjustments. Whether the router then converges faster is not measured yet.

**Routed timing.** Extracted with OpenRCX and read for each corner, the routed database misses
setup by 31.6 ps (TNS -1,490 ps) where global route had shown +0.13 ps. Hold holds with 2.5 ps.
Every worst endpoint is a ``rfr_*`` register at the end of the select loop::

    issue_stage.rfr_valid[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1463.47 1495.01  -31.55 (VIOLATED)
    issue_stage.rfr_tag[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1469.57 1497.22  -27.65 (VIOLATED)
    issue_stage.rfr_tag[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1466.70 1494.19  -27.48 (VIOLATED)

``scripts/stage_margins.py`` on these reports::

    stage           WNS ps  TNS ps   lost to next ps  margin
    placement       -27.8   -768.9   -27.9            MISS
    clock tree      0.2     0.0      0.0              covered
    global route    0.1     0.0      31.7             MISS
    detailed route  -31.6   -1490.0  0.0              shown

The global route's estimate is about 32 ps optimistic on the loop, so the repair before routing
stops with no margin for what routing costs. The layer RC fit against OpenRCX and a setup margin
for the repairs at the tree and at global route are the next changes to the flow. The ECO round
was started on this database and had not ended when the pass was closed.

**Layer RC.** ``scripts/layer_rc.py`` on the routed database fits each layer's resistance and
capacitance per micron to the OpenRCX extraction of 64,414 nets, and compares the fit with the
values that placement and global route use::

    layer    wire um  est ohm/um  fit ohm/um  R err %  est fF/um  fit fF/um  C err %  result
    M2        107272       46.23       29.73     55.5     0.1845     0.1705      8.2  FAIL
    M3        194994       36.33       31.30     16.1     0.1540     0.1604     -4.0  FAIL
    M4        113202       20.31       18.00     12.8     0.1894     0.1829      3.6  FAIL
    M5         50814       19.30       18.98      1.7     0.1716     0.1440     19.1  FAIL
    M6         16214       11.86       11.86     -0.0     0.1761     0.1744      1.0  pass
    M7          2280       12.53       12.50      0.3     0.1470     0.1539     -4.5  pass
    LAYER RC FAIL (4 layers off by more than 5% or unfitted)

The estimate puts too much resistance on M2 to M4 and too much capacitance on M2 and M5, yet
global route was 32 ps optimistic on the loop. The layer values alone therefore do not explain
the loss, and the via resistance and detours of the detailed route are the next to compare. The
fit has not been written back to the set-up.

.. figure:: pictures/first_full_pass.png

   The routed database of the first full pass, before the ECO round, with the RAMs at the outer
   ends of both arms and the pins along the notch and the left edge.

Sign-off run on the routed database
-----------------------------------

The ECO round could not be started on this database in the same session, so the routed database
and its GDS (streamed from the base variant) were judged as they stand, with
``signoff run signoff/dorris_iq.toml -D variant=base -j 6`` on a copy of the results. Both modes
were timed, and the run took 40 minutes. Its verdict is SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, sdc, constrained, exceptions, goals
     - pass
   * - gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power,
       corners, parasitics, clocks
     - every item passes; each fails only on its stale pending row
   * - slack
     - setup -31.5 ps at SS in ``func`` (131 of 13,072 endpoints, TNS -1.49 ns), the same path
       and figure as the flow's own extraction; hold +5.4 ps at FF; ``shift`` passes
   * - electrical
     - 39 pins over the 320 ps slew limit at SS (worst 392 ps), in both modes
   * - routing
     - 37 of 40 rule items fail on the router's remaining violations (12,185 markers)
   * - drc
     - 18 of 21 rule items fail (1,028 markers), most of them M4 and M5 bends, spacing and
       width within 20 um of the inside corner
   * - lvs
     - 509 shorts, all at the router's remaining violations
   * - ir
     - 12.2% on VDD and 9.7% on VSS, worst at the RAM ``queue[2].issue_queue.side[0]``
   * - record
     - no row in ``runs/signoff.csv``, since the run was not recorded

Power on the workload came to 73.1 mW, of which 47.5 mW is the RAMs'. Sign-off adds the stated
1.5 mW a RAM to the power of the kit's view, whose tables charge about 1.3 pJ a clock edge, so each
RAM drew some 6 mW. The RAM is now judged with a view without those tables
(``scripts/ram_power_view.py``), so that it draws the specification's 1.5 mW and its leakage.

The drop was worst at the RAMs and rose from 1 to 2% near the bumps of the lower arm to 5.4% in
the upper arm beside the notch. A grid study on this database is the next step.

Lower RAM pins
--------------

The router warned for every signal pin of the four turned RAMs in the lower arm (608 in all)::

    [WARNING DRT-0419] No routing tracks pass through the center of Term queue\[1\].issue_queue.side\[0\].ram.macro/rdata_out[0]

The RAM's pins are small squares on M4 in every orientation. Turned, they stand in a row along
x, and their centres must still lie on an M4 track in y. The line's origin was a multiple of
0.27 um (73.98), which put every centre 12 nm off its track, and 2,986 of the 12,589 violations
after the second router iteration lay in the 4 um strip at the pin edge (M4 end-of-line keep-out,
spacing and bends). The line now starts on a multiple of 0.048 um (73.872), and the floorplan stops
with FLW-0915 when any RAM pin is off its track. The check was seen to fail on this database::

    [ERROR FLW-0915] RAM queue\[1\].issue_queue.side\[0\].ram.macro: 152 pins off their tracks, first rdata_out[0] (M4 at 73992)

Own checks on the routed database
---------------------------------

``make -k check-scan check-reset check-clock check-vt check-layout`` with ``FINAL_ODB`` set to the
routed database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.py``
     - pass: 16 chains of 391 or 392 flops shift 200 or 201 checked bits with no error
   * - ``scripts/reset_xcheck.py``
     - pass: every control output known two cycles after reset
   * - ``scripts/clock_report.tcl``
     - fail: skew 76.2 ps at SS over the flops against 62 ps, mean insertion 281.6 ps, port
       registers 39.6 ps off the mean; 55.9 ps at FF
   * - ``scripts/vt_share.py``
     - pass: SLVT is 18.1% of 65,004 cells
   * - ``scripts/check_floorplan.py``
     - pass: 52.7% over the L, 51.1% in the upper-left arm, 47.2% in the lower-right arm and
       59.4% in the lower-left corner

ECO round, repair only
----------------------

The ECO round has not yet completed on any database, so its repair was tried on this routed
database with the flow's SPEF, using a copy of ``flow/eco.tcl`` that stops before the incremental
route. Slew repair buffered the 3 nets whose 39 loads break the limit. Setup repair took the
131 failing endpoints from -31.5 ps to +0.007 ps::

    final |       0 |     121 |        8 |      0 |     0 |    +0.0% |    0.007 |        0.0 |        0.0 |      0 | issue_stage.rfr_tag\[79\]$_DFF_P_/D

Hold repair to the 15 ps margin then added 390 buffers, since routing had left hold at +2.5 ps
at the fast corner. In all, 503 cells were new, resized or moved and 1,060 nets would be routed
again::

    [INFO FLW-0983] 503 cells new, resized or moved, 1060 nets routed again

The incremental route, the fill and the GDS of the round were not run.

Not run in this pass
--------------------

The ECO round's incremental route was not run on this database, and the stage margin table was not made again for
the sign-off run, since its stage reports were overwritten by the second pass.
