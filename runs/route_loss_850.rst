Routing loss at 1.176 ns: the first full pass
=============================================

We compared global route's estimate with the routed and extracted parasitics on the first full pass at the
850 MHz grade (``core_clk`` 1.176 ns). The database is the base variant's routed ``6_final.odb`` with its SDC and
SPEF, before the ECO round (MD5 ``589046b5``, ``1659c7c3`` and ``7269ef05``), at SS in ``func``. We worked on
copies of the three files, with ``scripts/route_loss.tcl`` and scratch sessions on at most 4 threads, and
compared the 1.25 ns database that the development build held before this pass, whose figures are release
1.2's. The method is that of "Routing loss per net: the release 1.0 run's routed database", section "Method".

Figures
-------

Global route's figure is the last ``func after the shift pass`` line of ``5_1_grt.log``, and the routed figure is
from ``6_final_timing.rpt``::

    [INFO FLW-0972] func after the shift pass: setup WNS 22.4 TNS 0.0 ps at slow, hold WNS 14.9 TNS 0.0 ps at fast
    worst slack max 16.86
    worst slack min 10.43

.. list-table:: Setup at SS (ps)
   :header-rows: 1

   * - figure
     - 1.176 ns (this pass)
     - 1.25 ns (release 1.2's figures)
   * - global route, worst slack
     - +22.4
     - +51.3
   * - routed, worst slack
     - +16.9
     - +30.8
   * - loss on the worst slack
     - 5.5
     - 20.6
   * - mean loss on the 50 worst routed paths, each timed again under the estimate
     - 16.8
     - 28.2
   * - loss on the routed worst path itself
     - 19.9 (+36.8 to +16.9)
     - 34.7 (+65.5 to +30.8)

The loss on the worst slack understates what routing cost at 1.176 ns. Global route's worst endpoint,
``issue_stage.rfr_tag[73]``, gained 4.4 ps in routing (+22.4 to +26.8), while the routed worst endpoint,
``issue_stage.rfr_tag[89]`` from ``registered_kill_tag[3]``, read +33.9 ps under the estimate. Global route's
repair aimed 55 ps above zero and stopped at +22.4 ps (``RSZ-0062``, 99 buffers, 1,726 cells resized, 1,647 of
them Vt swaps).

The script and global route's via C
-----------------------------------

Global route sources ``flow/via_capacitance_fit.tcl`` after the set-up's layer RC, so its estimate carries the
via C folded into each layer's C. ``scripts/route_loss.tcl`` sourced ``LAYER_RC_FILE`` alone and therefore made
an estimate without it:

.. list-table:: Estimate's worst slack (ps)
   :header-rows: 1

   * - database
     - global route's log
     - script, layer RC only
     - script, with the via C file
   * - 1.176 ns
     - +22.4
     - +59.20
     - +22.39
   * - 1.25 ns
     - +51.3
     - +58.96
     - +51.32

Without the via C the script would have put the loss at 42 ps instead of 5.5 ps. The script now sources
``VIA_C_FILE`` after ``LAYER_RC_FILE``. It defaults to ``flow/via_capacitance_fit.tcl``, and ``VIA_C_FILE=none``
gives the earlier estimate for databases routed before the fold (it reproduced the earlier ``summary.txt`` class
table on the 1.25 ns database). ``route_loss.py`` takes the layer C from both files in the same order, so
``C_rc_est``, ``C_rc_rt`` and ``dC_over_rc`` are now measured against the C that the estimate used. The run on
this pass::

    ODB_FILE=$RESULTS/6_final.odb SDC_FILE=$RESULTS/6_final.sdc SPEF_FILE=$RESULTS/6_final.spef \
    LAYER_RC_FILE=build/tech/layer_rc.tcl OUT_DIR=route_loss PATH_COUNT=50 PYTHON_EXE=/opt/eda/bin/python3 \
    openroad -exit -no_splash -threads 4 scripts/route_loss.tcl

It took 1 minute 39 seconds. A via C file that cannot be read stops the script, and so does a table without it:

.. list-table::
   :header-rows: 1

   * - input
     - exit status
     - message
   * - ``VIA_C_FILE`` that does not exist
     - 1
     - ``route_loss: ERROR: VIA_C_FILE: cannot read .../flow/via_capacitance_missing.tcl``
   * - ``run.tsv`` without its ``via_c`` line
     - 1
     - ``route_loss.py: ERROR: .../run.tsv names no via C file``
   * - SPEF that does not exist
     - 1
     - ``route_loss: ERROR: SPEF_FILE: cannot read .../6_final_missing.spef``

Where the loss lies
-------------------

From ``summary.txt``::

    worst slack, estimate 22.4 ps, routed 16.9 ps
    paths      50 worst routed setup paths, one per endpoint; 502 nets, 1550 stages
    mean slack, estimate 51.7 ps, routed 34.9 ps, loss 16.8 ps (arrival +9.2, required -7.6)
    worst routed path, registered_kill_tag[3]$_DFF_P_/CLK to issue_stage.rfr_tag[89]$_DFF_P_/D: estimate 36.8 ps, routed 16.9 ps
    check      timer's routed wire C against SPEF total: 0 nets differ by more than 2%
    check      timer's estimated wire C against the estimate's SPEF: 0 nets differ by more than 2%

The data stages lost 17.5 ps per path. The launch clock came 8.3 ps earlier than estimated and the capture clock
7.6 ps earlier, so the clock's share is close to zero. By class, stage loss summed over the paths and divided
by 50::

    class             nets  loss/path  share  C_est  dC_short  dC_route  dC_over_rc  L_ratio  C/um_ratio  cc_share  detour  via_ratio  R_ratio
    other logic       395   +11.6      126%   1048   +92       -139      +85         0.84     1.24        0.61      1.15    1.39       1.13
    other buffer      54    +4.1       44%    435    +61       -69       +40         0.86     1.31        0.61      1.49    1.87       1.39
    wk_tag fan-out    28    +1.9       21%    296    +42       -53       -2          0.84     1.16        0.58      1.66    1.74       1.30
    kill_tag fan-out  2     -0.1       -1%    29     +4        -6        +0          0.83     1.16        0.60      2.24    1.61       1.26
    clock             23    -8.3       -90%   211    +21       -33       -10         0.96     1.07        0.65      1.00    1.27       1.01
    all               502   +9.2       100%   2018   +221      -300      +113        0.85     1.25        0.61      1.27    1.54       1.20

By each net's main cause::

    cause                              nets  loss/path  share  C_est  dC_short  dC_route  dC_over_rc  L_ratio  C/um_ratio  cc_share  detour  via_ratio  R_ratio
    R to the sink                      84    +12.4      136%   923    +123      -140      +53         0.86     1.25        0.61      1.56    1.77       1.37
    input slew, own C gain under 1 fF  150   +5.6       62%    268    +24       -44       +7          0.76     1.22        0.54      1.09    1.51       1.15
    routed C above layer RC            14    +2.5       27%    196    +15       -17       +30         0.91     1.28        0.69      1.20    1.44       1.11
    estimate C below its guides        1     +0.2       2%     7      +1        -2        +1          0.81     1.42        0.67      1.73    1.91       1.07
    no wire C gain                     253   -11.6      -127%  624    +57       -98       +22         0.93     1.28        0.67      1.03    1.10       1.00

"Other logic" here is mostly the select logic's OR4x2 gates, each driving 13 to 16 sinks. The routed C of the
502 nets is 1.7% above the estimate's, and 5.8% above the estimate's layer C at the routed length::

    dC_over_rc = 0.0033 fF per routed via + 0.0058 fF per routed um (R2 0.17, 502 nets)
    routed C over the layer RC at the routed length: 1.058

Top nets by the delay lost on their worst stage (length in um, wire C in fF, resistance in ohm). The last column
counts the vias on the path from the driver to that stage's sink, read from the estimate's SPEF and from the
routed wires (next section):

.. list-table::
   :header-rows: 1

   * - net (driver)
     - class, fanout
     - loss (ps)
     - length est / routed
     - C est / routed
     - R to sink est / routed
     - vias to the sink est / routed
   * - ``_031648_`` (INVx2)
     - other buffer, 13
     - +11.5
     - 75.8 / 64.9
     - 11.8 / 14.1
     - 1,081 / 1,231
     - 16 / 28
   * - ``_032139_`` (OR4x2)
     - other logic, 16
     - +8.9
     - 121.4 / 107.2
     - 18.6 / 21.2
     - 1,793 / 2,433
     - 22 / 58
   * - ``_051232_`` (OR4x2)
     - other logic, 4
     - +8.5
     - 130.5 / 124.8
     - 22.5 / 25.5
     - 2,506 / 2,697
     - 14 / 26
   * - ``net8031`` (BUFx3)
     - other buffer, 1
     - +8.2
     - 86.1 / 85.5
     - 14.9 / 18.8
     - 1,748 / 1,937
     - 6 / 18
   * - ``_031842_`` (INVx3)
     - other buffer, 16
     - +7.8
     - 103.2 / 91.8
     - 16.5 / 19.3
     - 958 / 1,314
     - 14 / 36
   * - ``_032931_`` (OR4x2)
     - other logic, 16
     - +7.6
     - 115.7 / 102.6
     - 18.8 / 21.2
     - 1,417 / 1,762
     - 22 / 40
   * - ``net8020`` (BUFx3)
     - other buffer, 16
     - +7.3
     - 113.4 / 99.8
     - 18.4 / 19.6
     - 1,873 / 2,442
     - 24 / 58
   * - ``_051147_`` (OR2x2)
     - other logic, 4
     - +7.3
     - 138.5 / 131.6
     - 23.5 / 26.2
     - 2,709 / 2,757
     - 18 / 24

``_031648_`` lost its 11.5 ps to the input slew (+31.1 ps), which comes from ``net8031``. That net is an 86 um
wire to one sink, 70% on M5, whose routed C is 25% above the layer C, with a coupling share of 0.76 against the
design's 0.55. This pair, on 3 of the 50 paths, is the one case where coupling rather than resistance leads.

**Worst path, stage by stage.** ``registered_kill_tag[3]`` to ``issue_stage.rfr_tag[89]`` went from +36.8 to
+16.9 ps. The data stages lost 21.4 ps, the launch clock gave back 8.3 ps and the capture clock lost 6.8 ps:

.. list-table:: Stages that moved by 1.5 ps or more (ps, ohm)
   :header-rows: 1

   * - net (driver)
     - fanout
     - stage loss
     - wire part
     - input slew change
     - R to sink est / routed
     - vias to the sink est / routed
   * - launch clock, 10 stages (``clk`` port net -4.4)
     -
     - -8.3
     - -6.2
     -
     -
     -
   * - ``_004385_`` (``registered_kill_tag[3]``)
     - 3
     - -2.6
     - +0.0
     - -1.1
     - 148 / 156
     - 2 / 6
   * - ``net11028`` (``place11045``, kill tag fan-out)
     - 30
     - +2.3
     - +5.3
     - -4.5
     - 1,117 / 1,396
     - 10 / 32
   * - ``_009751_`` (``_057999_``)
     - 6
     - +2.4
     - +2.8
     - -0.5
     - 1,149 / 1,361
     - 8 / 24
   * - ``_012096_`` (``_060344_``)
     - 3
     - +1.8
     - +0.0
     - +6.8
     - 122 / 115
     - 2 / 4
   * - ``_012352_`` (``_060600_``)
     - 1
     - +1.7
     - +0.1
     - +5.2
     - 79 / 138
     - 0 / 6
   * - ``_012357_`` (``_060605_``)
     - 14
     - +1.7
     - +1.2
     - +2.3
     - 1,039 / 1,133
     - 14 / 24
   * - ``_032931_`` (``_081185_``, OR4x2)
     - 16
     - +7.6
     - +7.2
     - -0.3
     - 1,417 / 1,740
     - 22 / 40
   * - ``_034472_`` (``_082818_``)
     - 1
     - +2.5
     - +0.0
     - +19.7
     - 108 / 85
     - 2 / 4
   * - ``issue_stage.request_tag[89]`` (``_082823_``)
     - 1
     - +1.6
     - +0.4
     - +1.2
     - 520 / 509
     - 5 / 7

The four nets of 6 to 30 sinks lost 13.9 ps on their own stages, and the stages right behind them 5.2 ps more
through the input slew, which is 19.1 of the 21.4 ps. ``_032931_`` alone costs 10.1 ps with its sink's stage.

Cause
-----

The loss sits in the resistance from the driver to the critical sink on nets with many sinks, and that
resistance is vias. We walked each path net's routed wires from the driver's pin to the stage's sink through the
database's segments and vias, and summed the set-up's R per layer and per cut. The walk agrees with the SPEF's
resistance to the sink within -1.2% (median, 5% to 95% from -2.1 to -0.5%). On the estimate's side, the via
resistors of the estimate's SPEF carry the set-up's via R exactly and are counted apart from the wire.

.. list-table:: Path nets, driver to the worst stage's sink, mean per net (ohm)
   :header-rows: 1

   * - fanout
     - nets
     - R est / routed
     - vias est / routed
     - via R est / routed
     - wire R est / routed
   * - 1
     - 315
     - 239 / 243
     - 2.7 / 5.9
     - 43 / 98
     - 196 / 145
   * - 2 to 7
     - 82
     - 518 / 580
     - 4.8 / 11.2
     - 76 / 183
     - 443 / 396
   * - 8 or more
     - 104
     - 783 / 983
     - 8.4 / 22.7
     - 134 / 372
     - 648 / 611

On nets of 8 sinks or more the routed wire R to the sink is 6% below the estimate's, and the 26% rise in R is
carried whole by 2.7 times the vias. The 1.25 ns database gives the same picture (8.9 against 22.4 vias, wire R
0.95, R 1.22). Of the 22.7 routed vias on such a path, about 4 are the pin stacks at both ends and 15 are bends
between runs of wire, a bend every 1.8 um of the 27 um path. Another 4 go down and back up between two runs on
one layer, and 0.4 go under an M5 strap pair, where the core grid's M2 to M5 stacks block M3 and M4. By cut they
are mostly V2 and V3 (9.8 and 7.3 per path, against 3.2 on V4), so the path jogs through M3 between M2 and M4.
The router's path to a sink is a staircase on unidirectional layers, while global route's tree turns far less
often. Length is not the cause, since the routed nets are 14 to 16% shorter than their guides. C is not the
cause either: the folded via C brings the estimate's C within 2% of the routed C on these nets and leaves
0.003 fF per via.

The input slew passes the loss of the heavy nets on to their single-sink loads (5.6 ps per path). Coupling
leads on single long nets such as ``net8031``. The clock lost nothing on balance.

Fix
---

**Via R in global route's estimate.** Global route's estimate places a via at each of its own layer changes and
pin stacks, and the router's path has 2.7 times as many on the nets that lose. Raising each estimate via's R
folds that via R into the estimate. It lands mostly on the nets with many sinks, since they hold 8.4 estimate
vias on the path to the sink against 2.7 on single-sink nets. This is the R counterpart of the via C fold. The
resistance to the sink on the nets of 8 sinks or more is matched at 2.3 (1.25 ns database) and 2.5 (this
pass) times the set-up's via R. We timed the 50 routed endpoints again under estimates made in a scratch session
from each database's guides. Error is the estimate's endpoint slack less the routed one:

.. list-table:: 1.176 ns, 50 endpoints, routed worst +16.9 and mean +34.9 ps
   :header-rows: 1

   * - estimate
     - worst slack
     - mean
     - mean error
     - rms error
     - most optimistic
     - ``rfr_tag[89]``
   * - global route's
     - +22.4
     - +47.3
     - +12.4
     - 14.3
     - +26.0
     - +33.9
   * - via R x 1.7
     - +17.7
     - +40.0
     - +5.1
     - 8.6
     - +18.4
     - +26.5
   * - via R x 2.0
     - +15.4
     - +36.3
     - +1.5
     - 7.0
     - +13.4
     - +22.5
   * - via R x 2.3
     - +13.3
     - +32.4
     - -2.5
     - 7.2
     - +9.9
     - +18.6
   * - via R x 2.6
     - +10.6
     - +28.2
     - -6.6
     - 9.4
     - +6.7
     - +13.2
   * - layer R x 1.25 on M2 to M7
     - +17.6
     - +36.2
     - +1.3
     - 7.4
     - +13.9
     - +25.2
   * - layer C x 1.03
     - +13.2
     - +38.6
     - +3.8
     - 8.1
     - +17.3
     - +24.8
   * - via R x 2.3 and layer C x 1.03
     - +4.0
     - +23.8
     - -11.1
     - 13.0
     - +1.1
     - +9.8

On the 1.25 ns database (routed worst +30.8, mean +45.9 ps), via R x 2.3 moves the estimate's worst slack from
+51.3 to +35.2 ps and its mean error from +20.9 to +4.1 ps (rms 22.3 to 8.8). A layer R of 1.25 times gives a
similar mean but is 20 ps pessimistic on some endpoints. It also raises single-sink nets, whose routed wire R
is already 26% below the estimate's. A C factor acts on every gate's load and would move the estimate for
reasons that are not in the data.

**Routing fixes, bounded.** With the estimate's parasitics on the 92 path nets of 8 sinks or more and the
extracted ones elsewhere, the routed worst slack would read +30.8 ps instead of +16.9, and the 50 endpoints would
gain 12.2 ps on average, nearly all of the 12.4 ps by which the estimate exceeds the routed slack. This bounds
what routing-side changes on those nets could gain, about 14 ps on the worst slack. The same on the clock nets
lowers the worst slack to +14.4 ps, so the routed tree helps. The data give the routing knobs
less to act on. The 92 nets run 56% of their wire on M4 and M5 (40% on the wakeup tag trees, 71% on the lossy
select nets). Keeping them above M3 would trade the V2 and V3 jogs for V4 and V5 ones, which the set-up gives
11.8 rather than 17.2 ohm, but the path would still turn at every bend. A wider rule lowers wire R, which did not
grow. ``global_route -critical_nets_percentage`` and the layer adjustments change global route's guides, not the
router's bends inside them. None of these was run.

**Recommendation.** We propose the via R at 2.3 times the set-up's in global route's estimate, in
``flow/global_route.tcl`` after ``flow/via_capacitance_fit.tcl`` is sourced (R in kohm, as in the set-up)::

    set_layer_rc -via V1 -resistance 0.03956
    set_layer_rc -via V2 -resistance 0.03956
    set_layer_rc -via V3 -resistance 0.03956
    set_layer_rc -via V4 -resistance 0.02714
    set_layer_rc -via V5 -resistance 0.02714
    set_layer_rc -via V6 -resistance 0.01886
    set_layer_rc -via V7 -resistance 0.01886
    set_layer_rc -via V8 -resistance 0.01449

Placement, the tree and the routed stages keep the set-up's values. Global route's repair then sees the loss on
the nets that take it. On the 50 worst paths its estimate comes from 12.4 ps optimistic on average (17.0 on the
routed worst endpoint, 1.8 with the raised via R) to 2.5 ps pessimistic, at most 9.9 ps optimistic. The expected gain is that routed setup
lands within that residual of the repair's own figure rather than 12 to 17 ps below it. We did not route a
pass with it, so the routed gain is not measured. ``SETUP_SLACK_MARGIN`` (55 ps) was sized to cover a routing
loss of 49 ps and can be set again from the first pass with the new estimate.

To see whether the repair can pay for the lost slack, we ran global route's setup repair again on a copy of this
pass's ``5_1_grt.odb`` in a scratch session with the SS libraries only (``repair_timing -setup -setup_margin 55
-repair_tns 100 -max_iterations 200``, the changed nets routed again incrementally):

.. list-table::
   :header-rows: 1

   * - estimate during repair
     - worst slack before
     - after
     - after, under global route's estimate
     - buffers
     - cells resized
     - area (um2)
   * - global route's
     - +22.4
     - +55.0
     - +55.0
     - 48
     - 55
     - 9,731
   * - via R x 2.3
     - +13.3
     - +53.9
     - +65.8
     - 112
     - 367 (305 Vt swaps)
     - 9,739

With the raised via R the repair closes 10.8 ps more of global route's own slack for 64 more buffers, 312 more
resized cells, one clone and 8 um2. Note that this single-corner repair reached the 55 ps target from global
route's own estimate with 48 buffers, which the flow's repair, timing both corners, did not. The test does not
reproduce the flow's repair, so it shows the cost and not the gain. We did not find why the flow's repair
stopped at +22.4 ps.

Not checked
-----------

- No pass was placed or routed with the raised via R, so its effect on the routed result is a projection from the
  estimate's error on two databases. The scratch repair is not the flow's.
- Only the 50 worst setup paths at SS in ``func``. Hold, the fast corner and mode ``shift`` were not timed under
  the raised via R. It overstates R on single-sink nets, which make most hold paths, so hold at global route
  may read slightly optimistic.
- The via count on the path to the sink is read from the routed wires and from the estimate's SPEF. The split of
  routed vias into pin stacks, bends, dives and strap crossings is a heuristic on the walked path (runs of wire
  of 0.1 um or more, hops under 0.6 um across a strap).
- The factor 2.3 was chosen on these two databases. It was not checked against a third.
- The routing-side bound replaces each net's parasitics whole. The changes that would reach it (rules, layers,
  critical nets) were not run, and the ECO round's database was not compared.
- The estimate's SPEF holds less node C than its ``*D_NET`` total (20.8 against 21.8 fF on ``net9200`` of the
  1.25 ns database, the one net checked), so the estimate's Elmore delays may be slightly low. The losses and
  the timed trials are the timer's.

The fix is in ``flow/via_resistance.tcl``, which global route sources after the via C. The script
now reads the same file as ``VIA_R_FILE`` (``none`` for databases routed before it), so that its
estimate stays the flow's; a missing file stops it with ``route_loss: ERROR: VIA_R_FILE: cannot
read``.
