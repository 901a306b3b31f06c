Seventh full pass: clock nets on the default rule
=================================================

Run: ``make route`` and then ``make eco`` with the flow of commit 45f1d9f (router on 14 threads, the rest on 8),
in a build folder whose placement and clock tree were made with the same stage inputs as the sixth pass
(``3_place.odb`` MD5 ``0d86667b`` and ``4_cts.odb`` MD5 ``5bc38ea0``, equal to the sixth pass's to the byte). The
only change from the sixth pass is that the clock trunk nets no longer get the double-spacing rule before global
route (runs/router_time.rst).

The tree's database was kept across one edit of a comment in the clock tree section of ``flow/backend.mk``
(commit 45f1d9f), which changes that stage's key but not what the stage does; its date was renewed by hand so that
the stage was not run again.

Global route
------------

Setup +36.4 ps and hold +14.7 ps after repair (155 hold buffers added), no overflow, 662,135 um of wire, M2 and M3
at 59.8% and 57.2% after the layer adjustments.

Detailed route
--------------

The router ended at 0 violations after 7 iterations in 22 minutes 49 seconds (4.5 CPU hours), and ``make route``,
with global route and fill, took 44 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - time (14 threads)
     - violations
     - fifth pass (trunk rule)
   * - 0
     - 7 min 17 s
     - 16,511
     - 18,856 (47 min)
   * - 1
     - 7 min 44 s
     - 2,874
     - 3,309 (58 min)
   * - 2
     - 5 min 34 s
     - 2,448
     - 2,875 (40 min)
   * - 3
     - 1 min 50 s
     - 53
     -
   * - 4 to 6
     - 18 s
     - 1, 1, 0
     -

Peak memory was 13.3 GB against 28.5 GB. The routed block has 533,376 um of wire and 767,293 vias.

ECO round
---------

``make eco`` (18 minutes) finished the routed variant and ran ``flow/eco.tcl`` on it. With the flow's own
extraction at both corners the routed block read::

    [INFO FLW-0981] routed: setup WNS 14.3 TNS 0.0 ps, hold WNS 2.5 TNS 0.0 ps, 0 slew, 0 capacitance violations
    [INFO FLW-0982] nothing to repair, the routed database is kept as it is

so the final database and GDS are the routed ones, with fill.

Select loop
-----------

The worst setup path is still the select loop into ``issue_stage.rfr_tag[19]``, at +14.3 ps (flow's extraction,
slow corner). The wakeup tag register ``wake_tag[23]`` switches at 410.6 ps, and its buffer tree (a BUFx6f and two
BUFx3) brings the tag to the first comparator at 621.5 ps: 211 ps, as on the earlier passes. The loop closes with
the tree, so the RTL is left as frozen: a register copy per queue would take most of that tree off the loop, but
the routed path does not need it, and the change would cost the bench, mutant, coverage and equivalence reruns.

Sign-off
--------

``signoff run signoff/dorris_iq.toml -j 8 --record --out build/signoff/full`` (26 minutes) on the ECO variant::

    SIGNOFF FAIL dorris_iq (not signed off): 18 passed; failed: gatesim, equiv, rtl, routing, power, drc, lvs,
    slack, electrical, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=9108.2 wire_length_um=5.3338e+05 period_ns=1.25 setup_slack_ns=0.014269
    hold_slack_ns=0.002484 timed_endpoints=27458 exceptions=2 excepted_endpoints=0

Routing, drc, lvs, slack, electrical and record fail only on their pending rows ("nothing fails under the pending
row ...: remove the row"): the routed block has no router marker, the deck's judged rules pass on the 58 windows it
ran, the traced layout matches the netlist, setup is +14.3 ps and hold +2.5 ps, and no slew, capacitance or fanout
limit is broken. The run wrote runs/signoff.csv.

Gatesim, equiv and rtl fail on the function, and power and ir could not run, since the workload fails on the final
netlist: 173 to 175 registers of dispatch's integer class (``class_steering[0]``, the transport of queues 0 and 1,
``disp_ready``) differ from the synthesised netlist and from the RTL, and the bench reads ``iss_valid`` and
``disp_ready`` wrong from cycle 10.

Cause: the scan stitch moved functional loads. ``signoff run --only equiv`` on the stage databases (``-D flow`` on a
folder of links) passes ``1_synth.odb`` and fails from ``2_1_floorplan.odb`` on: the scan swap hangs each scan_out
port on the QN net of one of the first 16 flops by name, which are dispatch's integer-class registers. At global
placement the flow removes the synthesis buffers on those nets and buffers the ports again, and timing-driven
placement puts a buffer such as ``place15714`` on the QN net that feeds both the port buffer and 27 functional pins.
The stitch found each chain's tail by walking from scan_out through every buffer, so it rewired that shared
buffer's input to the chain's last flop, and the 27 pins followed. In ``3_3_place_gp.odb`` the QN net of
``dispatch.class_steering[0].buffer.count[0]`` has lost its functional load. From commit b0592a7 on, the
tail stops below the first buffer whose output feeds other pins (``scripts/scan_common.tcl``), and the walk still
finds the last flop through every buffer. The bench's earlier sign-off pass (first full pass) was on an older
synthesis whose first flops' nets were not buffered that way.

Own checks on the final database
--------------------------------

- ``scripts/scan_shift.py``: 16 of 16 chains shift, 6,266 flops. ``scripts/reset_xcheck.py``: PASS.
- ``scripts/clock_report.tcl`` (routed, extracted): skew 54.5 ps at SS (bound 62) and 39.7 ps at FF, mean arrival
  306.2 ps at SS, RAM clock pins 25.7 to 41.8 ps before the mean.
- ``scripts/vt_share.py``: SLVT 19.8% of cells. ``scripts/check_floorplan.py``: PASS.
- ``scripts/layer_rc.py``: FAIL. R is within 0.1% on every layer; C misses 5% on M2 (+13.5%), M3 (+11.7%), M5
  (-9.5%), M6 (+5.5%) and M7 (-7.4%) against OpenRCX on this database. The fit in the set-up came from the first
  pass's routing, whose wire neighbourhoods differ.
- ``scripts/stage_margins.py``: FAIL on placement only::

    placement       -74.2   -5252.8  -109.5  MISS     3_detailed_place.rpt
    clock tree       35.3       0.0    -1.1  covered  4_clock_tree.rpt
    global route     36.4       0.0    22.1  covered  5_global_route.rpt
    detailed route   14.3       0.0     0.0  shown    6_final_timing.rpt
    sign-off         14.3       n/a     n/a  shown    report.json

  Global route lost 22.1 ps to routing and held 36.4, so the 35 ps margin covered it. Placement is timed with ideal
  clocks before any setup repair and holds no margin.
- ``make views``: built from this database; the read-back passes (1,529 port arcs within 1.34 ps at SS and 1.01 ps
  at FF) and fails on a moved pin and on a cut arc.
