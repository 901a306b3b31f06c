Layer RC on M7: neighbour coupling sets its C
=============================================

Run: OpenRCX extraction of the release 1.0 run's routed database, commit 8bcd5c9 (``eco/6_final.odb``), and of
the same run's database routed before the ECO round (``base/6_final.odb``), in a scratch folder on 4 threads.
The ECO round of 8bcd5c9 removes every signal wire and routes the design again on global route's guides, so the
two databases are two detailed routings of one placement. Only 170 of their 545 and 575 M7 RC segments are the
same.

The release run's ``scripts/layer_rc.py`` failed on M7 alone. The estimate's 0.1585 fF/um was 8.3% below the
pooled fit's 0.1727, on 3,919 um of M7 in 336 nets. We looked at the C of each M7 wire to find what moves it.

Commands
--------

- ``extract_parasitics -max_res 0`` with the kit's ``rcx_patterns.rules`` gives one RC segment per wire. A scratch
  script read each segment's C to ground and to other nets, and its box. It set each M7 wire against the supply
  grid's M6, M7 and M8 boxes, the RAMs' boxes and the M6 and M7 wires of other nets.
- ``python3 scripts/layer_rc.py <database> --estimate flow/layer_rc_fit.tcl --work <scratch>``, before and after
  the change, on both databases.
- ``python3 scripts/layer_rc.py --data <scratch>/nets.tsv --data-source "the release 1.0 run's routed database
  (eco/6_final.odb, commit 8bcd5c9)" --estimate flow/layer_rc_fit.tcl --refit M7 --write flow/layer_rc_fit.tcl``
- ``--bootstrap 40`` on the release table, and 500 draws of the same nets in a scratch script.

Where M7 runs
-------------

All 537 signal segments on M7 are vertical. Most of their length lies at the corner where the RAM row meets the
RAM column, in the two 21 um tiles with the most wire of the block.
The M8 straps cover 61.8% of M7's length on average, which is the grid's own 4.0 um of strap in every 6.48 um.
73.9% of M7's length lies between 60% and 65% cover, so the straps hardly differ from one wire to the next.

.. list-table:: M7 on the release 1.0 run's routed database
   :header-rows: 1

   * - region
     - M7 (um)
     - share
     - C (fF/um)
     - neighbours per um
   * - corner of the RAM row and column (x 63 to 105, y 63 to 84 um)
     - 2,252
     - 57.5%
     - 0.189
     - 0.56
   * - beside the RAM column (x 63 to 84, y above 84 um)
     - 1,025
     - 26.1%
     - 0.180
     - 0.45
   * - elsewhere
     - 643
     - 16.4%
     - 0.162
     - 0.21
   * - all
     - 3,919
     - 100%
     - 0.182
     - 0.47

A neighbour is another net's M7 wire on the adjacent track. It is counted on each side, so a wire with neighbours
on both sides over its whole length has 2 neighbours per micron.

Cause
-----

M7's C per micron follows its neighbours on M7. Fitted by length over the segments, a lone M7 wire has 0.154
fF/um and each micron of neighbour adds 0.060 fF. Coupling C is 0.019 fF/um on wires without neighbours and 0.166
fF/um on wires with more than one neighbour per micron. Added to the same fit, the M8 cover and the M6 wires
crossing below move C by less than 0.003 fF/um over the range that M7 wires have. Wires over a RAM read 0.009 fF/um
lower, on 9% of M7's length.

.. list-table:: C of M7 segments, release 1.0 run's routed database
   :header-rows: 1

   * - environment
     - share of M7
     - C (fF/um)
     - of which coupling
   * - no neighbour
     - 35.4%
     - 0.154
     - 0.019
   * - up to 0.5 neighbours per um
     - 24.2%
     - 0.167
     - 0.048
   * - 0.5 to 1 neighbours per um
     - 25.4%
     - 0.205
     - 0.107
   * - over 1 neighbour per um
     - 15.0%
     - 0.236
     - 0.166
   * - beside a supply strap on M7
     - 1.9%
     - 0.157
     - 0.031
   * - over a RAM
     - 9.1%
     - 0.181
     - 0.084
   * - M8 cover 60% to 65%, 50% to 60%, 65% to 80%
     - 73.9%, 13.1%, 8.9%
     - 0.181, 0.189, 0.179
     -

The share of neighbours is set by how the router bundles the few M7 nets at the RAM corner, so it moves from one
routing to the next. A change of 0.1 neighbours per micron moves M7's C by 3%.

The pooled fit adds a second error of its own. It gives each V6 via 0.090 fF, although the extraction puts no C on
vias. Every M7 wire ends on V6 vias, so the fit trades M7's few microns against them. Over 500 draws of the nets the
pooled M7 value moves by 3.2% and the V6 value by 27%, and the two are correlated at -0.56. M7's C per micron
summed over its segments moves by 1.3% over the same draws.

Fix
---

``scripts/layer_rc.py`` now measures, for each net, the length of M7 with another net's M7 beside it (column
``M7_neighbour_um`` of its table). Clock wires count as neighbours. It fits C once more with that length as a term
of its own and shows M7's value at the share of neighbours in the data. The pooled fit is still what judges M2 to
M7 against the 5% bound. The written set-up takes M7's C at that share, and ``--refit`` writes only the named
layers and keeps the rest of the estimate in force.

On the release 1.0 run's routed database, C is 0.1499 fF/um plus 0.0531 fF per micron of neighbour. At its 0.473
neighbours per micron, M7 reads 0.1750 fF/um. M2 to M6 and ``set_wire_rc -signal`` keep the values of the
seventh and eighth passes' fit, and the file names both sources. M7's R is refitted with its C and stays at 12.49
ohm/um.

.. list-table:: Estimate against the pooled fit on M7
   :header-rows: 1

   * - routed database
     - pooled fit (fF/um)
     - neighbours per um
     - 0.1585 (before)
     - 0.1750 (after)
   * - release 1.0 run, commit 8bcd5c9
     - 0.1727
     - 0.473
     - -8.3%, FAIL
     - +1.3%, pass
   * - same run before its ECO round
     - 0.1757
     - 0.492
     - -9.8%, FAIL
     - -0.4%, pass

From the check after the change, on the release 1.0 run's routed database::

    M7          3919       12.49       12.49      0.0     0.1750     0.1727      1.3  pass
    M7 environment: 0.473 neighbours per micron; C 0.1499 fF/um alone and +0.0531 per micron of neighbour, 0.1750 at this share (estimate +0.0%), shown and not judged
    C fit spread over 40 draws of the nets, shown and not judged: M2 1.4%, M3 0.7%, M4 0.7%, M5 1.1%, M6 2.4%, M7 2.8%, M7 at its neighbour share 2.1%
    LAYER RC PASS: every layer within 5%

M2 to M6 read as before on both databases, within 3.6%.

How it may hold
---------------

The value holds on another routing only if that routing has a similar share of M7 neighbours. By the split fit,
the pooled fit stays within 5% of 0.1750 for roughly 0.36 to 0.69 neighbours per micron. Even at the release run's
own share, the pooled fit of 17% of the 500 draws of its nets lies more than 5% from 0.1750 (12% on the routing
before the ECO round), since that fit moves by 3.2% on M7.

The pass records give the pooled M7 value of earlier flows as about 0.166 (seventh pass) and 0.149 (eighth pass),
if both were judged against the first pass's 0.1539. The new value would miss both, by +5.3% and +18%. Those
routings came before the changes of e72d797 and 8bcd5c9, and their tables no longer exist, so their share of
neighbours is not known. A pass routed with the new values is the test.

What was not checked
--------------------

- No pass was routed with the new values.
- Across routings we compared only the two routings of one placement. The seventh and eighth passes' values are
  derived from their records. The project's notes call the move between them 6%, where the two errors give
  about 11%.
- M7 supply straps were not counted as neighbours. They run beside 1.9% of M7's length.
- The pooled fit puts 11.6% of the fitted nets' C on via counts, and the estimate has no via C. Over wire length
  the estimate is 10.8% below the extracted C of those nets, and each layer's own C per micron in the extraction is
  5.5% (M7) to 14.0% (M3) above its pooled value. We only measured this. M2 to M6 were left as they are, and how
  placement and global route account for via C was not checked.
