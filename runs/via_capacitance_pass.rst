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
