Routing loss per net: the release 1.0 run's routed database
===========================================================

We compared global route's estimate with the routed and extracted parasitics net by net on the release 1.0 run's
routed database, commit 8bcd5c9 (the base variant's ``6_final.odb`` with its SDC and SPEF), over the 50 worst
routed setup paths at SS, one per endpoint. ``scripts/route_loss.tcl`` took 6 minutes on 4 threads::

    ODB_FILE=$RESULTS/6_final.odb SDC_FILE=$RESULTS/6_final.sdc SPEF_FILE=$RESULTS/6_final.spef \
    LAYER_RC_FILE=build/tech/layer_rc.tcl OUT_DIR=route_loss PATH_COUNT=50 PYTHON_EXE=/opt/eda/bin/python3 \
    openroad -exit -no_splash -threads 4 scripts/route_loss.tcl

``$RESULTS`` is the run's ``build/flow/results/asap7/dorris_iq/base``. The script writes per-net and per-stage
tables (``net_loss.tsv``, ``stages.tsv``) and ``summary.txt``, from which the figures below are taken.

Method
------

- The estimate is made from the route guides that the database keeps, the global route that the flow's last
  estimate read, with ``estimate_parasitics -global_routing`` and the set-up's layer RC. It gives +55.4 ps, the
  flow's own figure at global route. Global route run again on a routed database routes no net (GRT-0014,
  0 nets), since every net already has wires. The one-path comparison in the release 1.0 run's record (section
  "Routing loss"), which gave the same +59.2 ps, therefore read these guides too.
- Each routed path is timed again under the estimate through the same pins and edges. A stage runs from a
  driver's input to the net's sink on the path, so it holds the driver's delay into its load and the wire delay.
  A path's stages add up to its change of arrival. The capture side is kept apart.
- Lengths, layers and vias come from ``report_wire_length`` (guides against routed wires). Detour is the routed
  length over the half-perimeter of the net's pins. Coupling is read from the SPEF's two-node capacitors, which
  OpenRCX writes in the ``*CAP`` sections. The SPEF has no separate coupling section. The timer takes these
  capacitors to ground.
- The resistance from the driver to the path's sink and its Elmore delay are computed from both parasitic networks.
  The estimate's network is written as a SPEF by ``estimate_parasitics``.
- Tag fan-out nets are found from the ``wk_tag*`` and ``kill_tag*`` ports, through buffers, inverters and one
  register stage (1,202 and 194 nets). Clock nets are those on the launch clock path. Other nets are split by
  whether a buffer or inverter drives them. No kill tag net lies on these 50 paths.

Result
------

From ``summary.txt``::

    worst slack, estimate 55.4 ps, routed -5.1 ps
    paths      50 worst routed setup paths, one per endpoint; 482 nets, 1575 stages
    mean slack, estimate 65.7 ps, routed 8.4 ps, loss 57.3 ps (arrival +72.6, required +15.4)
    worst routed path, wake_tag[5]$_DFF_P_/CLK to issue_stage.rfr_tag[78]$_DFF_P_/D: estimate 59.2 ps, routed -5.1 ps
    coupling   30695 coupling capacitors on these nets in the SPEF
    check      timer's routed wire C against SPEF total: 0 nets differ by more than 2%
    check      timer's estimated wire C against the estimate's SPEF: 0 nets differ by more than 2%

Top nets by the delay lost on their worst stage (length in um, wire C in fF, resistance to the sink in ohm):

.. list-table::
   :header-rows: 1

   * - net (driver)
     - class, fanout
     - loss (ps)
     - length est / routed
     - C est / routed
     - R to sink est / routed
     - vias est / routed
   * - ``net12767`` (``place12784``, BUFx6f)
     - wk_tag fan-out, 30
     - +21.0
     - 155.0 / 130.7
     - 20.2 / 22.9
     - 2,723 / 3,848
     - 80 / 166
   * - ``net10196`` (``place10213``, BUFx6f)
     - other buffer, 29
     - +20.2
     - 119.1 / 96.0
     - 15.6 / 17.6
     - 2,430 / 3,476
     - 83 / 150
   * - ``net12598`` (``place12615``, BUFx6f)
     - wk_tag fan-out, 26
     - +15.6
     - 161.3 / 133.6
     - 21.8 / 24.2
     - 2,051 / 2,596
     - 92 / 149
   * - ``net9899`` (``place9916``, BUFx3)
     - other buffer, 16
     - +15.3
     - 107.2 / 93.3
     - 14.9 / 19.6
     - 2,054 / 2,787
     - 78 / 110
   * - ``net9910`` (``place9927``, BUFx5)
     - other buffer, 16
     - +14.5
     - 131.1 / 117.5
     - 19.2 / 24.8
     - 2,418 / 3,050
     - 80 / 118
   * - ``net12211`` (``place12228``, BUFx6f)
     - wk_tag fan-out, 24
     - +13.1
     - 136.8 / 119.6
     - 19.0 / 22.9
     - 1,247 / 1,771
     - 73 / 151
   * - ``net10239`` (``place10256``, BUFx5)
     - other buffer, 26
     - +11.2
     - 82.1 / 69.7
     - 10.2 / 13.3
     - 796 / 1,407
     - 56 / 142
   * - ``_012182_`` (``_061067_``, XOR2x2)
     - other logic, 1
     - +8.8
     - 2.9 / 2.9
     - 0.4 / 0.6
     - 115 / 193
     - 2 / 6

The XOR's stage lost 8.8 ps on 0.1 ps of wire: its input slew, from ``net12767``, grew by 57 ps. ``net12767`` lies on
21 of the 50 paths.

By class, stage loss summed over the paths and divided by 50::

    class           nets  loss/path  share  C_est  dC_short  dC_route  dC_over_rc  L_ratio  C/um_ratio  cc_share  detour  via_ratio  R_ratio
    wk_tag fan-out  26    +22.0      30%    314    +33       -41       +37         0.86     1.29        0.58      1.62    1.77       1.29
    other logic     382   +19.1      26%    424    +37       -73       +55         0.74     1.35        0.52      1.04    1.61       1.17
    other buffer    61    +16.6      23%    570    +80       -87       +132        0.86     1.44        0.61      1.56    1.67       1.29
    clock           13    +15.0      21%    123    +10       -14       +15         0.91     1.26        0.60      1.08    1.11       1.01
    all             482   +72.6      100%   1431   +159      -215      +238        0.81     1.37        0.57      1.33    1.65       1.23

By each net's main cause::

    cause                              nets  loss/path  share  C_est  dC_short  dC_route  dC_over_rc  L_ratio  C/um_ratio  cc_share  detour  via_ratio  R_ratio
    R to the sink                      54    +32.4      45%    655    +87       -101      +100        0.86     1.36        0.59      1.64    1.78       1.35
    routed C above layer RC            39    +23.2      32%    436    +41       -45       +97         0.90     1.39        0.63      1.39    1.47       1.15
    input slew, own C gain under 1 fF  170   +17.1      23%    175    +18       -36       +22         0.67     1.37        0.49      1.03    1.63       1.18
    no wire C gain                     219   -0.1       0%     165    +12       -34       +20         0.90     1.35        0.62      1.04    1.64       1.16

A net's cause is "R to the sink" when its wire delay carries at least half of its stage loss and its resistance to
the sink grew more than its wire C. Otherwise a gain of wire C under 1 fF is put to the input slew, and a larger
gain is named by its largest part.

The wire C gain splits into ``dC_short`` (the estimate's own C below its guides' length at the layer RC),
``dC_route`` (routed length and layers against the guides) and ``dC_over_rc`` (routed C above the layer RC at the
routed length). The ratios are routed over estimate, weighted by each net's stage loss. Over the 482 nets the script
fits::

    dC_over_rc = 0.0164 fF per routed via + 0.0118 fF per routed um (R2 0.76, 482 nets)
    of its 238 fF, 155 fF on the 9464 routed vias and 84 fF on the 8607 um of routed wire
    routed C over the layer RC at the routed length: 1.173

Cause
-----

Length is not the cause. The router's wires on the lossy nets are 10 to 19% shorter than the guides. Their length
over the pins' half-perimeter is 1.4 to 2.1 on the buffer nets, and the guides are longer still. The estimate's C
is itself some 10% below its guides' length at the layer RC, so its effective length is close to the routed one.

Two causes carry three quarters of the loss, mostly on the buffer trees of 16 to 30 sinks in the wakeup tag
fan-out and the select logic:

- The resistance from the driver to the path's sink is 1.3 to 1.8 times the estimate's on the top nets, and the
  routed nets have 1.4 to 2.5 times the guides' vias. The router's tree reaches the critical sink through more
  resistance and more vias than the estimate's tree, though its whole length is shorter. On ``net10239`` the
  wire delay to the worst path's sink went from 11.2 to 22.6 ps. This is topology, which a per-micron value cannot hold.
- The routed C is 17% above the layer RC at the routed length, and two thirds of that excess goes with the vias.
  The layer RC file carries C per micron of wire only. A least-squares fit with the layer RC check's own terms
  (wire per layer, vias per cut layer) on the per-net table that the check extracted from the release 1.0 run's
  final database puts 10,205 of 88,184 fF (11.6%) on the vias. The 3.6% agreement holds for the wire terms, and
  the via C is dropped from the estimate.

Coupling is a smaller part. The lossy nets' coupling share is 0.58 to 0.63 against 0.55 for the design's nets, so
their surroundings are somewhat denser. The 0.012 fF per micron above the layer RC, which bounds it, is about 8% of
the wire's C. The input slew passes the loss of the heavy nets on to their single-fanout sinks (23%). The launch
clock lost 15.0 ps per path and the capture side gave back 15.4 ps, so the clock's share is close to zero.

A per-via C in the estimate, or a larger margin on nets that fan out to many sinks, would act on these causes.
Neither was tried.

Bad inputs
----------

The script stops with a non-zero exit and names what is missing:

.. list-table::
   :header-rows: 1

   * - input
     - exit status
     - message
   * - SPEF that does not exist
     - 1
     - ``route_loss: ERROR: SPEF_FILE: cannot read .../base/6_final_missing.spef``
   * - the tree's database (``4_cts.odb``)
     - 1
     - ``route_loss: ERROR: .../base/4_cts.odb has no detailed routing (no net has routed wires)``
   * - global route's database (``5_1_grt.odb``)
     - 1
     - ``route_loss: ERROR: .../base/5_1_grt.odb has no detailed routing (no net has routed wires)``
   * - the SPEF cut after 1,500,000 lines
     - 1
     - ``[ERROR STA-1670] .../truncated.spef line 1500001, syntax error``

Not checked
-----------

- Only the 50 worst setup paths at SS in ``func``. Hold, the other corners and the ECO round's database were not
  compared.
- A global route from scratch on the final netlist was not run, since it routes no net on a routed database. The
  estimate here is the flow's own, from its guides.
- Elmore delays use the net's mean pin C at each load, not the timer's reduction. They are shown to compare
  resistance, and the losses are the timer's.
- The split of the C above the layer RC between vias and wire is a fit over the path nets, not an extraction per
  via. The via count to the critical sink and the layer of each via were not measured, only each net's total.
- The design-wide via share comes from a fit done for this record, not by the layer RC check, which does not print
  its via terms.
- The script was not run on a database with per-queue copies of the tag registers. The tag classes are found from
  the ports and cross one register stage, so such copies fall in the same classes.
- A routed database without route guides was not at hand, so the script's stop on one (it does not route such a
  database again) was not seen to fail.
