First pass with the wakeup register copies
==========================================

Run: the full flow of commit 31d40ef and its successors up to 99564cf (the wakeup and kill register copies of
b4bf2c2, M7's C at its neighbour share, the incremental ECO round), in a development build folder, on 8
threads with the router on 14. Synthesis and placement ran in ``build``, and the tree, global and detailed
routing and the routed report in a second checkout of the same commits, since the layer RC file changed
between the first placement and the tree (M7 only). The tree's database of both checkouts was the same to the
byte (MD5 bf2b1c59), so the stages after it were run once and copied into ``build``. Other runs shared the
machine (load up to 25 on 15 cores), so the stage times are long.

Copies in the netlist and the placement
---------------------------------------

Synthesis keeps every copy: 240 ``wake_tag``, 30 ``wake_valid``, 40 ``registered_kill_tag`` and 5
``registered_kill_valid`` registers, five times the 63 of release 1.0. The block has 6,518 flops (+252) and
59,757 cells (59,753 in release 1.0), since synthesis adds fewer buffers to the smaller trees. The 16 chains
hold 407 or 408 flops.

The placement report lists each copy's register, its buffers, its loads and its distance from their centre.
Its tag registers read:

.. list-table::
   :header-rows: 1

   * - copy
     - loads a bit
     - buffers a bit
     - register (x, y um)
     - centre of loads
     - distance, mean and worst (um)
   * - queue 0 (INT0)
     - 52
     - 3.0
     - 46.3, 94.1
     - 49.8, 93.4
     - 9.1, 26.2
   * - queue 1 (INT1)
     - 52
     - 3.3
     - 72.7, 34.8
     - 87.2, 28.9
     - 19.2, 25.0
   * - queue 2 (FP0)
     - 52
     - 3.5
     - 45.4, 132.8
     - 33.8, 138.3
     - 13.9, 25.4
   * - queue 3 (FP1)
     - 52
     - 4.0
     - 112.6, 42.1
     - 133.2, 43.1
     - 21.2, 27.0
   * - dispatch
     - 73
     - 4.0
     - 43.9, 34.4
     - 37.5, 27.9
     - 11.0, 26.7

The load count includes the next flop's scan input. In release 1.0 one register per bit drove 276 compare inputs
across the L. The placer keeps each copy within 27 um of its loads without any bound, so none is placed by hand.

Worst paths
-----------

.. list-table:: Worst setup path at each stage, SS, mode ``func``
   :header-rows: 1

   * - stage
     - release 1.0 run (commit 8bcd5c9)
     - this pass
   * - placement (ideal clocks)
     - +10.7 ps after repair to 10 ps, ``wake_tag[3]`` to ``rfr_tag[44]``
     - +48.7 ps with no repair, ``queue[0]`` entry state to ``rfr_tag[126]``; from the wakeup registers
       +51.3 ps, one buffer after the register
   * - clock tree, after repair to 55 ps
     - +52.0 ps, 782 cells resized and 30 buffers
     - +54.9 ps, 61 cells resized and 3 buffers (151 endpoints)
   * - global route, after repair to 55 ps
     - +55.4 ps, ``wake_tag[16]`` to ``rfr_tag[58]``
     - +55.1 ps, ``wake_tag[180]`` (queue 3's copy) to ``rfr_tag[10]``
   * - routed and extracted
     - -5.1 ps, ``wake_tag[5]`` to ``rfr_tag[78]``
     - -7.4 ps, ``wake_tag[22]`` (queue 0's copy) to ``rfr_tag[71]``
   * - after the ECO round
     - +6.05 ps (full reroute)
     - +12.1 ps, ``queue[0]`` stored tag to ``rfr_tag[8]`` (incremental route)

Placement needs no repair with the copies, where release 1.0 needed one to reach +10.7 ps, and the tree's
repair is about ten times smaller, but routing loses as much as before: 62.5 ps against global route's 55.1, where release 1.0 lost 60.5. The routed
worst path still starts at a copy. Queue 0's copy drives a BUFx10 with 31 sinks and 61.5 fF, since one queue's
entries span some 100 um.

Routing loss
------------

``scripts/route_loss.tcl`` on this pass's routed database, 50 worst paths (runs/route_loss_release.rst has the
same study of release 1.0)::

    worst slack, estimate 55.1 ps, routed -7.4 ps
    mean slack, estimate 75.7 ps, routed 13.8 ps, loss 61.9 ps (arrival +63.8, required +1.9)

.. list-table::
   :header-rows: 1

   * - net class
     - loss per path, release 1.0 (ps)
     - loss per path, this pass (ps)
   * - wakeup and kill tag fan-out
     - 22.0
     - 13.5
   * - other buffers
     - 16.6
     - 14.7
   * - other logic
     - 19.1
     - 29.7
   * - clock
     - 15.0
     - 6.0

The tag fan-out's share fell from 30% to 21%, and the rest of the loss moved to the select logic's own
multi-sink nets. By cause the split is the same as in release 1.0: resistance to the sink 43%, routed C above
the layer RC 33%, input slew 23%. Routed wires are 18% shorter than their guides, but carry 1.39 times the C
per micron and 1.67 times the vias. The estimate has no via C at all (runs/via_capacitance.rst), so the loss
lies on every net with many sinks and vias, and a copy per queue cannot remove it.

ECO round
---------

The round of commit 99564cf, on 14 threads::

    [INFO FLW-0981] routed: setup WNS -7.4 TNS -14.9 ps, hold WNS 8.6 TNS 0.0 ps, 1 slew, 0 capacitance violations
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0045] Inserted 2 buffers, 2 to split loads.
    [INFO RSZ-0051] Resized 20 instances: 4 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0983] 23 cells new, resized or moved, 74 nets lose their wires and are routed again
    [INFO FLW-0989] 74 nets routed again, no violations and no unrouted nets left

The router left 572, 17, 1 and 0 violations in four iterations, with no DRT-1231. The final report of the ECO
variant reads setup +12.1 ps and hold +8.7 ps, so the 74 new wires did not move the slack against the repair's
12 ps target.

Sign-off and own checks
-----------------------

``make views`` read back 1,529 port arcs within 1.40 ps at SS and 1.13 ps at FF. ``make record``::

    SIGNOFF PASS dorris_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +12.1 ps at SS (``queue[0]`` stored tag to ``rfr_tag[8]``), hold +8.7 ps at FF, 38.57 mW, 1.33% and
1.41% of static drop, port skew 24.4 ps at SS, and mutants 29 of 30 with the unreachable survivor of the README
standing, since its proof was cut off under load. Its figures were the record until the via C pass replaced them.

.. list-table:: Own checks on the final database
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.py``, ``scripts/reset_xcheck.py``
     - pass: 16 of 16 chains, 6,518 flops; every control output known after reset
   * - ``scripts/vt_share.py``
     - pass: SLVT 18.6% of cells
   * - ``scripts/check_floorplan.py``
     - pass: 52.2% on the L
   * - ``scripts/clock_report.tcl``
     - FAIL: 72.3 ps of skew at SS against 62 (42.6 ps at FF); the latest flops sit behind dispatch's queue 3
       transport clock gate, whose branch has three delay buffers ahead of the gate and two buffer levels
       after it (393.9 ps against a mean of 327.8)
   * - ``scripts/layer_rc.py``
     - FAIL on M7 alone: C within 2.0% on M2 to M6, M7 +14.9% on 2,183 um at 0.339 neighbours per micron
       (0.1569 fF/um at that share against the set-up's 0.1750, which came from 0.473 on release 1.0's routing)
   * - ``scripts/stage_margins.py``
     - FAIL at global route: 55.1 ps held, 62.5 ps lost

The routing loss led to the via C pass (``via_capacitance_pass``), which starts from this pass's tree.
