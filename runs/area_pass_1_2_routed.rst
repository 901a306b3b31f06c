Release 1.2 development passes to sign-off
==========================================

Two further development passes of release 1.2, each ``make eco``, ``make record``, ``make views``
and ``make -k own-checks`` in one build folder on 8 threads (routing and the ECO round on 14),
after the first pass of runs/area_pass_1_2.rst. Each started from the stage whose inputs changed.
Release 1.1's figures are those of its release run (runs/release_1_1.rst).

Second pass: the scan enable tree
---------------------------------

Flow of commit c288539. The first pass's ``scan_en`` had no buffer (signoff/pending,
``scan_en_tree`` at the time). This pass builds the tree at global placement with the case
analysis lifted for ``repair_design`` alone, and repairs it again at global route and in the ECO
round (flow/scan_enable.tcl). Two starts stopped before it:

- The report line after the tree stopped global placement (STA-0100: OpenSTA's ``get_nets`` takes
  no port) after the repair had built 246 buffers on the net.
- The next start built the tree without the flow's slew margin. After detailed placement, 22 SE
  pins of ``issue_stage.rfr_tag`` were up to 4.8 ps over the 320 ps slew limit
  (``3_place_paths.rpt``). The tree now takes the flow's margins (602 buffers), and placement
  showed no slew violation.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 setup (ps)
     - first pass setup (ps)
     - setup (ps)
     - hold (ps)
     - standard cells, taps included
     - area (um2)
   * - detailed placement
     - +48.7
     - +35.9
     - +34.5
     - -2.2
     - 59,425
     - 8,331.3
   * - clock tree and its repair
     - +54.5
     - +55.7
     - +53.0
     - +14.7
     - 63,287
     - 8,835.3
   * - global route and its repair
     - +44.3
     - +22.8
     - +48.8
     - +14.2
     - 63,786
     - 8,878.2
   * - detailed route
     - +38.6
     - not run
     - +35.5
     - +6.1
     - 63,786
     - 8,878.2
   * - ECO round
     - +38.6
     - not run
     - +35.8
     - +5.0
     - 63,787
     - 8,878.3

Global route had no overflow, with 619,619 um of wire (M2 61.7% used, M3 58.0%). Detailed
routing took 13.5 minutes on 14 threads, and its violations fell over seven iterations (15,632,
2,716, 2,405, 83, 13, 13, 0). The ECO round found 1 capacitance violation, added 1 buffer and
routed 2 nets again. The shift passes after the tree, at global route and in the ECO round added
no hold buffer and left func's setup where it was (FLW-0972).

With the tree in place, global route held +48.8 ps, against +22.8 ps in the first pass, whose
only other difference was the unbuffered enable net. The first pass's worst path at global route
was the select loop. At this pass's global route the worst path runs from ``disp_uop[45]`` to
``dispatch.disp_ready``. On this pass's global-route netlist, the placement estimate reads
+60.4 ps. This pass did not measure how the unbuffered net cost the select loop in the first
pass.

Sign-off (``make record``): **SIGNOFF PASS**, with 28 checks passed. Five checks were not
applicable: frozen, antenna, rebuilt, levels and faults. The record check was not applicable
either, since this run wrote ``runs/signoff.csv`` and compared nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this pass
   * - setup at SS, worst path
     - +38.6 ps, ``wake_tag[126]`` to ``issue_stage.rfr_tag[16]``
     - +35.8 ps, ``queue[0].issue_queue.entry[1].stored_tag[18]`` to ``issue_stage.rfr_tag[82]``
   * - hold at FF
     - +7.5 ps
     - +5.0 ps, ``dispatch.queue[3].transport.uop[38]`` to queue 3's ``alloc_payload[38]``
   * - power, ``test=workload`` at TT
     - 38.81 mW
     - 38.20 mW
   * - routed standard cells (taps and fill left out), area
     - 61,587, 9,090.9 um2
     - 60,708 and 407 spare cells, 8,761.0 um2 and 39.4 um2 of spares (sign-off's cell area
       8,800.4 um2)
   * - wire
     - 524,054 um
     - 503,250 um
   * - static drop, 7 VDD and 7 VSS bumps
     - VDD 1.33%, VSS 1.42% (a larger box and its bumps)
     - VDD 2.37% (16.6 mV), VSS 2.06% (14.4 mV), at most 3%
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30 (1 set aside by the check's proof), 20 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%

The surviving mutant is the kill at queue 0's allocation input for source 1, which the README
lists among its known weaknesses. The bench is locked for this release. The mutant that was set
aside is the adder bit that no input can reach (README, known weaknesses).

The project's own checks on the final database:

- ``make views``: read back PASS, and its two bad cases failed.
- ``scripts/scan_shift.py``: 16 of 16 chains shift, with 6,038 flops and chains of 377 and 378.
- ``scripts/reset_xcheck.py``: PASS.
- ``scripts/clock_report.tcl``: PASS. Skew is 48.5 ps at SS and 38.3 ps at FF (bound 62), and
  the port registers lie within 40.2 ps of the mean.
- ``scripts/vt_share.py``: SLVT is 24.6% of cells (limit 28%).
- ``scripts/stage_margins.py``: PASS. Placement lost -18.4 ps to the tree, the tree 4.2 ps to
  global route, and global route 13.2 ps to detailed route.
- ``scripts/check_floorplan.py``: PASS, at 56.9% on the L.
- ``scripts/layer_rc.py``: **FAIL**. R is within 0.1% on every layer, and C within 1.7% on M2,
  M3, M4 and M6. C missed by +7.0% on M5 (0.1610 estimated against 0.1505 fF/um extracted,
  68,834 um) and by +18.4% on M7 (0.1750 against 0.1478, 4,340 um, with 0.393 neighbours per
  micron). The fit in force came from routings of the 168.48 um box. M7's value at its
  neighbour share was 0.1570, which would itself miss the pooled fit that judges it by 6.2% on
  this data.

The layer RC miss is why there is a third pass. ``flow/layer_rc_fit.tcl`` now takes M5 and M7
from this pass's routing, with M7 from the pooled fit (``--m7 pooled``). Global route's via C
(``flow/via_capacitance_fit.tcl``) was fitted again from the same routing, over the new wire C.
Its bootstrap over 40 draws of the nets moved C by 0.9% on M5 and 3.4% on M7.

Third pass: the refitted layer RC
---------------------------------

Flow of commit a8dd60e, from placement on. Placement and the clock tree read the one signal RC,
which the refit kept, and gave the second pass's figures again: +34.5 ps and +53.0 ps. Global
route read the new layer and via C.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - standard cells, taps included
     - area (um2)
   * - detailed placement
     - +34.5
     - -2.2
     - 59,425
     - 8,331.3
   * - clock tree and its repair
     - +53.0
     - +14.8
     - 63,265
     - 8,833.5
   * - global route and its repair
     - +51.3
     - +14.8
     - 63,779
     - 8,876.7
   * - detailed route and ECO round
     - +30.8
     - +8.9
     - 63,779
     - 8,876.7

Global route had no overflow, with 619,490 um of wire. Detailed routing took 9.8 minutes, and its
violations fell over seven iterations (15,468, 2,554, 2,515, 71, 1, 1, 0). Routing lost 20.6 ps
against global route, where the second pass lost 13.2: the lower C on M5 and M7 made global
route's estimate less pessimistic, and the margin still covered the loss. The ECO round found
nothing to repair.

Every own check passed, layer RC among them. R was within 0.1% on every layer. C was -2.7% on
M2, +2.0% on M3, -0.3% on M4, -0.3% on M5, +1.6% on M6 and -2.6% on M7 (4,132 um, with 0.379
neighbours per micron). Skew was 46.0 ps at SS and 35.7 ps at FF. SLVT was 24.5% of cells, the
scan chains shifted, and the reset check, the floorplan check on the final database and the
views' read-back passed.

Sign-off (``make record``): **SIGNOFF FAIL**. The only failed check was electrical, on one pin:
``_081934_/Y`` (NAND2x1p5, SLVT) drove 23.12 fF at TT and 23.70 fF at FF, against its limit of
23.04 fF. At SS it drove 22.75 fF. Its net's wire C is the same in every corner's SPEF and in the
flow's own, so the excess is the fast corners' pin capacitance. The ECO round did not see it:
OpenSTA's ``sta::max_capacitance_violation_count`` read 0 on the routed database, while
``report_check_types -max_capacitance -scenes fast`` showed the pin over its limit. The flow's
repairs judge capacitance at the slow corner. The other figures: setup +30.8 ps at SS, from
``registered_kill_tag[6]`` to ``issue_stage.rfr_tag[82]``; hold +10.1 ps at FF; 38.17 mW; 60,700
routed cells and 8,759.4 um2, with 407 spare cells (sign-off's cell area 8,798.8 um2); drop
VDD 2.47% and VSS 2.06%; mutants 29 of 30 and 20 of 20.

The ECO round now judges slew and capacitance in both corners. Its repair keeps 5% below each
capacitance limit (``ECO_CAP_MARGIN``, commit 18406e6). The fourth pass builds that commit's
flow from synthesis on.

Fourth pass: capacitance judged in both corners
-----------------------------------------------

Flow of commit 18406e6, from synthesis on, in an empty build folder on a new machine, on 8
threads (the router and the ECO round on 14), with no other run but one CI run (niced) in its
first 35 minutes. Every stage up to the routed database gave the third pass's figures to the
tenth of a picosecond: the flow repeats at a fixed thread count.

The routed database again had one capacitance violation, in one corner (``FLW-0981``: slew
violated in 0 corners, capacitance in 1). The ECO round's repair, 5% below each limit, changed
one cell and routed two nets again, with no violations left. It found no hold miss in ``shift``
and added no hold buffer.

``scripts/stage_margins.py``::

    stage           WNS ps  TNS ps  lost to next ps  margin   source
    placement       34.5    0.0     -18.4            covered  3_detailed_place.rpt
    clock tree      53.0    0.0     1.6              covered  4_clock_tree.rpt
    global route    51.3    0.0     20.6             covered  5_global_route.rpt
    detailed route  30.8    0.0     -1.0             shown    6_final_timing.rpt
    final           31.8    0.0     0.0              shown    6_final_timing.rpt
    sign-off        31.8    n/a     n/a              shown    report.json
    STAGE MARGINS PASS

Sign-off (``make record``, which wrote ``runs/signoff.csv``)::

    SIGNOFF PASS dorris_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +31.8 ps at SS, from ``queue[2].issue_queue.entry[12].stored_tag[9]`` to
``issue_stage.rfr_tag[81]`` (release 1.1: +38.6 ps, from ``wake_tag[126]`` to
``issue_stage.rfr_tag[16]``); +244.7 ps at TT and +317.4 ps at FF. Hold +10.1 ps at FF. Power
38.17 mW on sign-off's workload (release 1.1: 38.81 mW). 51,171 synthesized cells; 60,701 routed
standard cells and 8,759.5 um2 by ``scripts/vt_share.py`` (taps, fill and RAMs out), with 407
spare cells of 39.4 um2 apart (release 1.1: 61,587 cells and 9,090.9 um2); sign-off's cell area
8,798.9 um2. Static drop 2.47%. Mutants: 29 of 30 (the known survivor) and every control mutant.

Every own check passed: scan shift through 16 chains of 377 or 378 flops, the reset check,
clock skew 46.0 ps at SS and 35.7 ps at FF, SLVT 24.5% of cells, layer RC (R within 0.1%, C
within 2.7% on M2 to M7), the stage margins above, the views' read-back, and the floorplan check
on the final database (56.9% on the L; arms 57.8% and 57.1%, corner 55.9%).
