Second pass with the register copies: via C at global route
==========================================================

Run: the first pass with the register copies (``copies_pass``) lost 62.5 ps between global route and the routed
database, spread over every net with many sinks, and the estimate carries no via C (``via_capacitance``,
``route_loss_release``). This pass starts from that pass's clock tree database (MD5 bf2b1c59, the same tree) and
runs global route with each layer's C raised by the via C of its cuts per micron of wire, then the router, the
routed report, the ECO round, the views, ``make record`` and the own checks, on 8 threads with the router on 14,
in a second checkout. Global route was run with the values typed into the hook; they were then written by
``scripts/via_capacitance.py`` into ``flow/via_capacitance_fit.tcl`` and sourced from ``flow/global_route.tcl``
(commit 672f762), the same six ``set_layer_rc`` commands to the digit. Since that changed the stage's key but not
its commands, the routed results were kept, and their dates were renewed in order so that make would not run
global route again. Other runs shared the machine, so the stage times are long.

Values
------

From the release 1.0 run's extraction (60,850 nets, 88,184 fF), with the set-up's wire C::

    nets 60850, C 88184 fF, on vias 10422 fF (11.8%)
    via C fF: V1 0.0012, V2 0.0136, V3 0.0267, V4 0.0522, V5 0.1041, V6 0.0813

.. list-table::
   :header-rows: 1

   * - layer
     - wire C of the set-up (fF/um)
     - with via C, global route (fF/um)
   * - M2
     - 0.1510
     - 0.1826 (+20.9%)
   * - M3
     - 0.1443
     - 0.1669 (+15.6%)
   * - M4
     - 0.1755
     - 0.1912 (+9.0%)
   * - M5
     - 0.1610
     - 0.1749 (+8.6%)
   * - M6
     - 0.1651
     - 0.1842 (+11.6%)
   * - M7
     - 0.1750
     - 0.1856 (+6.0%)

Placement and the tree keep the set-up's values, and the layer RC check still judges the wire C alone.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - first pass with the copies (ps)
     - this pass (ps)
   * - clock tree
     - +54.9
     - +54.9 (same database)
   * - global route, after repair to 55 ps
     - +55.1: 176 endpoints, 41 buffers, 193 cells resized, 80 hold buffers
     - +58.5: 260 endpoints, 90 buffers, 1,311 cells resized (1,190 Vt swaps), 2 clones, 191 hold
       buffers
   * - routed and extracted
     - -7.4 (TNS -14.9), hold +8.6
     - +36.1 (TNS 0), hold +8.5
   * - lost to routing
     - 62.5
     - 22.3

The router ended at 0 violations after five iterations (16,027, 2,703, 1,867, 18, 0) in 31 minutes. Global route,
with its larger repair, took 61 minutes on the shared machine. The routed worst path runs from ``wake_tag[34]``
(queue 0's copy) to ``issue_stage.rfr_tag[97]``. With via C in the estimate, global route's repair works on the
nets that routing slows, and routing keeps 36 ps of the 58 held.

ECO round, sign-off and own checks
----------------------------------

The ECO round found one slew violation and buffered it::

    [INFO FLW-0981] routed: setup WNS 36.1 TNS 0.0 ps, hold WNS 8.5 TNS 0.0 ps, 1 slew, 0 capacitance violations
    [INFO FLW-0983] 1 cells new, resized or moved, 2 nets lose their wires and are routed again
    [INFO FLW-0989] 2 nets routed again, no violations and no unrouted nets left

The router left 17 and then 0 violations. The ECO variant's final report reads +36.2 ps of setup and +8.5 ps of
hold. ``make views`` read back 1,529 port arcs within 1.23 ps at SS and 0.98 ps at FF.

``make record`` (``signoff run ... --record``)::

    SIGNOFF PASS dorris_iq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The second checkout lies where the lock folder is not beside it, so ``lock`` had nothing to judge there; in the
project's own checkout ``signoff lock`` passed. The record in ``runs/signoff.csv`` comes from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func`` at SS
     - +36.2 ps, from ``wake_tag[34]`` to ``issue_stage.rfr_tag[97]``, equal to the ECO round's own +36.2 ps
   * - hold, ``func`` at FF
     - +8.5 ps, into a RAM's write data
   * - setup, ``shift`` at SS
     - +4,424.7 ps
   * - port skew, clock slew
     - 35.5 ps at SS (bound 62.5), 37.9 ps at TT (bound 60)
   * - power on the workload, TT
     - 38.68 mW
   * - static drop
     - VDD 1.33%, VSS 1.41% (9.89 mV), at most 3%
   * - routing, deck
     - 0 violations, opens and shorts; 0 judged deck markers on 58 of 289 windows
   * - mutants, control mutants
     - 30 of 30 (1 proved equivalent), 20 of 20
   * - cells, cell area, wire
     - 59,749 synthesized; 52,192 routed without buffers and ties; 9,089 um2; 524,340 um

The project's own checks on the final database:

- ``scripts/scan_shift.py``: 16 of 16 chains shift, 6,518 flops.
- ``scripts/reset_xcheck.py``: every control output known two cycles after reset.
- ``scripts/vt_share.py``: SLVT 20.1% of cells.
- ``scripts/check_floorplan.py``: 52.3% on the L, 52.6%, 52.8% and 51.7% in the upper-left arm, the lower-right
  arm and the corner.
- ``scripts/stage_margins.py``: PASS::

      stage           WNS ps  TNS ps  lost to next ps  margin
      placement       48.7    0.0     -6.2             covered
      clock tree      54.9    0.0     -3.6             covered
      global route    58.5    0.0     22.3             covered
      detailed route  36.1    0.0     -0.1             shown
      final           36.2    0.0     -0.0             shown
      sign-off        36.2    n/a     n/a              shown

- ``scripts/layer_rc.py``: FAIL on M7 alone. C within 2.0% on M2 to M6; M7 +10.7% on 2,297 um at 0.377 neighbours
  per micron (0.1606 fF/um at that share, against the set-up's 0.1750).
- ``scripts/clock_report.tcl``: FAIL, 77.5 ps of skew at SS against 62 (47.2 ps at FF), the latest flop in queue
  3's calendar. The tree is the copies pass's, which read 72.3 ps.

``scripts/route_loss.tcl`` on this pass's routed database, with the via C in the estimate, 50 worst paths::

    worst slack, estimate 58.5 ps, routed 36.1 ps
    mean slack, estimate 84.8 ps, routed 61.6 ps, loss 23.2 ps (arrival +16.6, required -6.6)
    routed C over the layer RC at the routed length: 1.039

Routed C now exceeds the estimate's by 4% (15% without the via C), and the loss that is left lies in the
resistance to the sink on nets of many sinks, which no per-micron C carries.
