Via capacitance in the estimate
==============================

Run: the release 1.0 run's routed database, commit 8bcd5c9 (the base variant's ``6_final.odb`` with its SDC and
SPEF), at SS in ``func``, with scratch scripts on at most 4 threads. The estimate reads the route guides that the
database keeps, as in "Routing loss per net: the release 1.0 run's routed database".

That record found the routed nets 17% above the layer RC at their routed length, two thirds of it going with the
vias, while the set-up carries via R only. We asked whether a C per via in ``set_layer_rc`` reaches the estimate,
and how much of the 57 ps loss a via C recovers.

Via C in set_layer_rc
---------------------

``set_layer_rc -via`` takes ``-capacitance`` but the estimate ignores it. With 1 fF on every cut layer V1 to V8,
60 times the mean fitted value, ``estimate_parasitics -global_routing`` and ``-placement`` write SPEF files that are
the same as before byte for byte, apart from the date. The worst slack stays at +55.4 and +67.8 ps, and
``net12767`` keeps 20.20 fF. The command needs ``-resistance`` with ``-capacitance``
(``[ERROR EST-0208] no -resistance specified for via.``). OpenROAD's source is not installed, so we did not read
why. Raising M3's C to 0.3 fF/um in the same session moved the worst slack to -27.5 ps, so the set-up is read
again on each estimate.

Via C folded into the layer C
-----------------------------

We fitted a C per via for each cut layer on the per-net table of the release run's layer RC check (60,850 nets,
88,184 fF), on the C above the set-up's wire C, with the wire terms held at the release set-up's values (M7 at
0.1585 fF/um). From the fit::

    nets 60850, C 88184 fF, set-up wire C 78631 fF, above it 9553 fF (10.8%)
    via C total 10458 fF (11.9% of C); residual rms 0.302 fF; wire-only rms 0.526 fF
    one C for every via: 0.0167 fF

.. list-table:: C per via, fF
   :header-rows: 1

   * - V1
     - V2
     - V3
     - V4
     - V5
     - V6
   * - 0.0013
     - 0.0136
     - 0.0267
     - 0.0521
     - 0.1010
     - 0.1329

The vias carry 10,458 fF, 11.9% of the design's C, and the fit lowers the rms error per net from 0.53 to 0.30 fF.
Over 200 draws of the nets the values move by 4 to 5% on V2 and V3 and by 16% on V6. V1 is close to zero and
unsure. The table of the base variant's routing from "Layer RC on M7: neighbour coupling sets its C" gives V2 to
V6 within 3% and the folded layer C below within 0.0014 fF/um.

Each cut layer's via C was then spread over its wire. V1 goes to M2, since the guides of the 482 path nets hold no
M1 wire. Vias above go half to the layer below and half to the layer above. Each layer's C rose by its share over
its routed length. Placement reads ``set_wire_rc -signal``, which rose by the design's via C over all M2 to M7
wire. The clock's M5 layer was left at the set-up's value for placement.

.. list-table:: Layer C, fF/um
   :header-rows: 1

   * - layer
     - set-up
     - with via C
   * - M2
     - 0.1510
     - 0.1827
   * - M3
     - 0.1443
     - 0.1669
   * - M4
     - 0.1755
     - 0.1912
   * - M5
     - 0.1610
     - 0.1747
   * - M6
     - 0.1651
     - 0.1853
   * - M7
     - 0.1585
     - 0.1758
   * - ``set_wire_rc -signal``
     - 0.1574
     - 0.1784

Result
------

The 50 worst routed setup paths, one per endpoint, were timed again under each estimate through the same pins and
edges, with the procedures of ``scripts/route_loss.tcl``:

.. list-table:: Slack of the 50 paths (ps), routed worst -5.1, mean +8.4
   :header-rows: 1

   * - estimate
     - design WNS
     - worst of the 50
     - mean of the 50
     - mean loss
     - ``net12767`` C (fF)
   * - global route, set-up
     - +55.4
     - +56.7
     - +65.7
     - 57.3
     - 20.20
   * - global route, via C in set_layer_rc -via
     - +55.4
     - +56.7
     - +65.7
     - 57.3
     - 20.20
   * - global route, via C in the layer C
     - +18.6
     - +20.5
     - +31.5
     - 23.1
     - 23.63
   * - placement, set-up
     - +67.8
     - +76.0
     - +112.2
     - 103.7
     - 19.58
   * - placement, via C in set_wire_rc
     - +36.2
     - +46.5
     - +81.8
     - 73.3
     - 22.19

The second row was not timed. With 1 fF a via the estimate's SPEF did not change, and the fitted values were not
run. The routed ``net12767`` has 22.90 fF.

Folded into the layer C, the via C recovers 34 of the 57 ps mean loss (60%), and 36 of the 62 ps on the worst
of the 50 paths, which still reads 25.6 ps above the routed -5.1 ps. On ``net12767``, the top net of the earlier
record, the estimate's C is now 3% above the routed C. What remains is mostly the resistance to the sink on the
buffer trees, which the earlier record put at 45% of the loss. A per-micron C cannot hold that.

Set-up
------

The via C belongs in the layer C that ``techsetup.py`` writes, since ``set_layer_rc -via -capacitance`` has no
effect. Fitted against the present fit file, whose M7 is 0.1750 fF/um, the same fit gives V6 0.081 fF a via, M7
0.1855 fF/um, M6 0.1842 fF/um, and the other layers within 0.0002 fF/um of the table above. The layer RC check
compares each layer's C with the wire term of its own pooled fit and bounds it at 5%. These values lie 10 to 17%
above those terms on M2 to M6, so the check would fail them. It would have to judge the C of wire and vias per
micron instead.

Not checked
-----------

- The fold was measured with the routed via counts per micron of the whole design. The path nets have fewer vias
  per micron than the design, and the estimate's own via count was not used.
- Only the 50 worst setup paths at SS. Hold, the other corners and the ECO round's database were not timed.
- The flow was not run with the folded C, so its effect on repair, buffering and the routed result is unknown.
  A higher estimate C makes the resizer work harder on every net, not only on the lossy ones.
- Why the estimate ignores via C was not read in the source, which is not installed.
- The clock nets' C under placement kept the set-up's M5 value.
