Router time: the clock trunk's spacing rule
===========================================

The fifth pass's router took 47, 58 and 40 minutes on 14 threads for its first three iterations (8.2, 11.2 and
about 8 CPU hours), against about 50 minutes for a whole detailed route of a flat block of 59,000 cells on 8 slower
cores that the flow's notes report. Its second and third runs, in this session and the last, gave the same marker
counts to the unit (18,856 and 3,309), so the time is the router's own and not the machine's.

Profile
-------

``perf record`` on the running router (14 threads, iteration 1, 20 s, 13,711 samples, no call graph)::

    20.15%  drt::frLayer::getMinSpacingValue
     5.59%  drt::FlexDRWorker::modMinSpacingCostViaHelper
     2.47%  drt::FlexDRWorker::modMinSpacingCostPlanarHelper
     1.31%  drt::FlexGridGraph::isExpandable
     1.12%  drt::FlexGridGraph::search

An 8 s sample with call graphs on one of the window trials below (783 samples) put 20.6% of the time in the same
function, and about half of that under ``FlexDRWorker::initMazeCost_connFig``: each worker, before it routes, adds
the spacing cost of every wire and via already in its box. On the kit's own small example block (``gcd``, stock flow, one thread) the same
function takes 5.6% of the time, so here the cost per shape is some four times higher.

Trials on a window
------------------

``scripts/route_window.py`` cuts a 25 x 25 um window (x 20 to 45, y 100 to 125, upper arm) out of the sixth pass's
``5_1_grt.odb``: 2,283 cells and 2,371 nets are left, 12 of them trunk nets with the double-spacing rule.
``scripts/route_window.tcl`` applies an edit, routes the window globally with the flow's adjustments and runs the
router's first two iterations on 2 threads. The window is 2.2% of the L; its first iteration took 8.2 CPU minutes,
which scales to 6.2 CPU hours for the whole block against the 8.2 measured, so the window behaves like the block.

First set, with ad hoc copies of the two scripts, while the fifth pass's router and a clock tree run shared the
machine (load 20 to 22 on 15 cores):

.. list-table::
   :header-rows: 1

   * - edit
     - iteration 0, CPU min (violations)
     - iteration 1, CPU min (violations)
   * - none
     - 8.2 (249)
     - 10.8 (16)
   * - M1 to M2 supply vias removed (92 arrays)
     - 7.8 (252)
     - 8.6 (16)
   * - M7 to M8 vias, M8 and M9 removed
     - 6.6 (249)
     - 9.3 (16)
   * - adjustments 0.25 on every layer
     - 7.3 (366)
     - not finished
   * - trunk nets on the default rule
     - 3.6 (234)
     - 4.6 (10)

Second set, with the committed scripts, both at once while the seventh pass's global route ran (load about 12)::

    WINDOW_ODB=window.odb STEPS=base   openroad -threads 2 scripts/route_window.tcl   6.8 (249)  7.4 (16)  14.2 CPU min, 7.2 min
    WINDOW_ODB=window.odb STEPS=no_ndr openroad -threads 2 scripts/route_window.tcl   3.9 (234)  4.0 (10)   7.9 CPU min, 4.1 min

Finding
-------

The clock trunk's non-default rule (double spacing on 239 nets, 12 in the window) made the router 1.8 to 2.3
times slower, and it left more violations after two iterations (16 against 10). The supply shapes cost 5 to 20%
each, and the stock layer adjustments left more violations. From the seventh pass on, the clock nets take the
default rule (``flow/global_route.tcl``).

The trunk rule had been kept for the clock's coupling. The sign-off clock checks (slew, skew at the ports, the
tree's timing) judge the tree as routed, and the project's skew check reads the routed, extracted tree.

Not run
-------

- The trials time the first two iterations only; whether the whole route converges faster is for the full pass.
- Why a spacing rule on a few nets costs every worker that much was not traced into the router's code.
- The supply edits were timed once each, under load, and were not taken into the flow.
