Release run: release 1.0
========================

Run: ``make signoff`` from a fresh clone of commit 8bcd5c9, in an empty build folder on a machine
with no earlier build, with an empty HOME: router and ECO round on 14 threads, the rest on 8. It started at 12:21
and ended at 15:42 (201 minutes, 18.4 CPU hours). Sign-off gave SIGNOFF PASS in ``func`` and ``shift``. Of the
project's own checks, two missed, so ``make signoff`` ended with exit status 2: layer RC on M7 and the margin held
at global route (below). Every figure here was read off this run's logs, its ``report.json`` and the own checks'
logs.

Stages
------

``scripts/stage_margins.py`` on this run's reports::

    stage           WNS ps  TNS ps  lost to next ps  margin
    placement       10.7    0.0     -41.4            covered
    clock tree      52.0    0.0     -3.4             covered
    global route    55.4    0.0     60.5             MISS
    detailed route  -5.1    -8.4    -11.1            shown
    final           6.0     0.0     -0.0             shown
    sign-off        6.1     n/a     n/a              shown
    miss: global route: margin 55.4 ps, next stage loses 60.5 ps
    STAGE MARGINS FAIL (1 misses)

.. list-table::
   :header-rows: 1

   * - stage
     - what the flow did
   * - detailed placement
     - setup repair to 10 ps with ideal clocks: 48 endpoints, 8 cells resized (3 up, 5 Vt); the legaliser
       moved cells by at most 0.5 um
   * - clock tree
     - 1,055 leaf changes along the chains after the reorder (4,351 before); setup repair to +55.1 ps with
       782 cells resized (95 up, 687 Vt) and 30 buffers in 604 s; hold repair to +15.0 ps
   * - global route
     - setup repair to +55.4 ps with 167 cells resized and 5 buffers; 62 hold buffers for 68 endpoints;
       651,199 um, no overflow
   * - detailed route
     - 0 violations after 7 iterations (16,530, 2,923, 2,197, 43, 3, 3, 0) in 27 minutes 57 seconds, 13.2 GB;
       flow's extraction: setup -5.1 ps (TNS -8.4), hold +8.9 ps, 0 slew and 0 capacitance violations
   * - ECO round
     - setup repair from -5.1 to +12.8 ps: 39 cells resized (4 up, 35 Vt), 4 buffers splitting loads; no hold
       repair needed; 40 cells changed and 101 nets; 61,651 signal wires destroyed and the design routed again:
       0 violations after 8 iterations (16,444, 2,710, 2,304, 79, 8, 4, 4, 0); final database setup +6.05 ps,
       hold +8.8 ps

The round's full reroute moved the setup slack by 6.7 ps against the repair's estimate on the old wires (+12.8
to +6.05 ps), within the 12 ps that the round aims at.

Routing loss
------------

Routing lost 60.5 ps against global route's estimate; the repair to 55 ps bought 9.4 ps against the first release
attempt (-14.5 to -5.1 ps routed), so the loss grows with the margin. One path was timed both ways on the routed
variant's database (``base/6_final.odb``): ``estimate_parasitics -global_routing`` on the route guides that the
database keeps (global route run again on a routed database routes no net, GRT-0014), then the routed SPEF. The
path from ``wake_tag[5]`` through the wakeup tag fan-out and the select logic to ``issue_stage.rfr_tag[78]``, the
routed worst, read +59.2 ps on the estimate and -5.1 ps extracted, a loss of 64.3 ps:

.. list-table::
   :header-rows: 1

   * - part of the path
     - estimate (ps)
     - extracted (ps)
     - difference (ps)
   * - launch clock to the flop's clock pin
     - 319.0
     - 331.7
     - +12.7
   * - ``place12206`` (BUFx5) after the tag buffer ``place12210`` (fanout 7, 34 fF)
     - 101.4
     - 115.5
     - +14.0
   * - ``_080644_`` (AO221x1) after ``place10256`` (BUFx5, fanout 26, 23 to 26 fF)
     - 74.8
     - 93.4
     - +18.6
   * - ``_110252_`` (AO32x1) after ``place9916`` (BUFx3, fanout 16, 22 to 26 fF)
     - 75.0
     - 95.5
     - +20.5
   * - the other 24 stages of the data path
     -
     -
     - +13.7
   * - capture clock (later, in the path's favour) and pessimism removal
     -
     -
     - -15.3

Each stage's delay includes the wire from the driver before it. 53 of the 67 ps that the data path lost lie on
the wires of three buffers that drive 7 to 26 sinks of the wakeup tag fan-out and the select logic. The layer RC
of the estimate agrees with OpenRCX within 3.6% on M2 to M6 (below), so the loss is not in the per-micron values:
the estimate misses the length and the topology that the detailed router gives those nets, or their coupling.
The repairs at the tree and at global route speed up what the estimate shows as critical, so a higher margin
there does not carry over in full. A register copy of each wakeup tag per queue and for dispatch, which would
take the fan-out tree off the loop, is the fix at the cause; the RTL is frozen, and the ECO round closes the
loop on the routed database instead.

Sign-off
--------

``signoff run signoff/dorris_iq.toml -j 8 --record --out build/signoff/full`` (26 minutes)::

    SIGNOFF PASS dorris_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS / TT / FF
     - +6.1 / +228.8 / +324.2 ps; SS from ``wake_tag[4]`` to ``issue_stage.rfr_tag[107]``
   * - hold slack, ``func`` at SS / TT / FF
     - +17.0 / +11.4 / +9.0 ps, from ``wk_tag[39]`` and ``wk_tag[29]`` into their port registers
   * - setup slack, ``shift`` at SS
     - +4,363.8 ps
   * - port skew, clock slew (sign-off's own)
     - 19.6 ps at SS (bound 62.5), 35.2 ps at TT (bound 60)
   * - power on the workload, TT
     - 38.37 mW (RAMs 13.05 mW, clock 5.06 mW, leakage 1.21 mW)
   * - static drop
     - VDD 1.16% (8.15 mV), VSS 1.19% (8.36 mV), at most 3%
   * - router violations, opens, shorts; deck
     - 0, 0 of 61,768, 0; 0 judged markers on 58 of 289 windows (32,276 markers in 15 rules that stock blocks
       break too, not judged)
   * - mutants, control mutants; line and branch coverage
     - 30 of 30 caught (1 proved equivalent), 20 of 20; 100%, 100%
   * - cells, cell area, wire, vias
     - 61,370 standard cells, 8,973.5 um2; 523,850 um, 755,205 vias
   * - synthesised cells
     - 59,753

Own checks and views
--------------------

- ``make views``: read back, 1,097 LEF pins against the netlist's ports, 1,529 port arcs within 2 ps of the
  block's own timing at SS and FF (largest 1.26 ps at SS, 0.97 ps at FF); fails on a moved pin and on a cut arc.
- ``scripts/scan_shift.py``: 16 of 16 chains shift, 6,266 flops, chains of 391 and 392.
- ``scripts/reset_xcheck.py``: every control output known two cycles after reset.
- ``scripts/clock_report.tcl`` (routed, extracted): skew 47.7 ps at SS and 39.3 ps at FF (bound 62), mean arrival
  317.0 ps at SS and 177.3 ps at FF, port registers within 33.3 ps of the mean, RAM clock pins 18.6 to 33.3 ps
  before it.
- ``scripts/vt_share.py``: SLVT 19.9% of cells (limit 28%).
- ``scripts/check_floorplan.py`` on the final database: utilisation 51.7% on the L, 52.6%, 50.3% and 52.2% in the
  upper-left arm, the lower-right arm and the corner; 0 pins off their edge; chains of 391 to 392.
- ``scripts/layer_rc.py``: FAIL on M7 alone. R within 0.1% on every layer; C of the fit against OpenRCX -3.6% (M2),
  -1.1% (M3), +2.2% (M4), +1.5% (M5), +1.4% (M6) and -8.3% (M7, 3,919 um, 0.7% of the wire). The fitted signal
  wire RC of placement agrees within 0.3%.
- ``scripts/stage_margins.py``: FAIL at global route (55.4 ps held, 60.5 ps lost), above.
