Release 1.1, first release run: commit ed11f0c
===============================================

Run: ``make signoff`` from a fresh clone of commit ed11f0c, in an empty build folder, with an empty HOME:
router and ECO round on 14 threads, the rest on 8. It started at 00:32 and ended at 03:51 (199 minutes). From
01:22 a second release run (runs/release_1_1.rst) shared the machine with it. Sign-off gave SIGNOFF PASS in
``func`` and ``shift``, with the record check comparing against ``runs/signoff.csv``. Two of the project's own
checks missed, so ``make signoff`` ended with exit status 2: clock skew and C on M7. Every figure here was read
off this run's log, its ``report.json`` and the own checks' logs.

Release 1.1 is the second run's commit, 562e883, which adds the clock gate trim that this run's skew miss asked
for; this run stands as the record of the candidate before it.

The run repeated the via C pass (runs/via_capacitance_pass.rst, the development pass of the same design) to the
figure: the same placement, tree and scan order, +36.1 ps routed, +36.2 ps after the ECO round and at sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 8
     - 59,749 cells
   * - floorplan and placement
     - 24
     - +48.7 ps at detailed placement
   * - clock tree
     - 16
     - 1,114 leaf changes along the chains after the reorder (4,606 before); repair to +55.3 ps
   * - global route
     - 46
     - repair to +60.0 ps; 650,719 um, no overflow
   * - detailed route
     - 25
     - 0 violations after five iterations
   * - final report, ECO round, final report of the ECO variant
     - 26
     - routed +36.1 ps, hold +8.5 ps, 1 slew violation; 1 cell buffered, 2 nets routed again (17 and then 0
       violations), 0 antenna violations; final +36.2 ps

``scripts/stage_margins.py``::

    stage           WNS ps  TNS ps  lost to next ps  margin
    placement       48.7    0.0     -6.2             covered
    clock tree      54.9    0.0     -3.6             covered
    global route    58.5    0.0     22.3             covered
    detailed route  36.1    0.0     -0.1             shown
    final           36.2    0.0     -0.0             shown
    sign-off        36.2    n/a     n/a              shown
    STAGE MARGINS PASS

Sign-off
--------

``signoff run signoff/dorris_iq.toml -j 8 --out build/signoff/full``::

    SIGNOFF PASS dorris_iq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS / TT / FF
     - +36.2 / +236.5 / +313.1 ps
   * - hold slack, ``func`` at SS / TT / FF
     - +18.4 / +17.3 / +8.5 ps
   * - setup slack, ``shift`` at SS
     - +4,424.7 ps
   * - port skew, clock slew (sign-off's own)
     - 35.5 ps at SS (bound 62.5), 37.9 ps
   * - power on the workload, TT
     - 38.68 mW (RAMs 13.05 mW, clock 5.35 mW, leakage 1.22 mW)
   * - static drop
     - 1.41% (9.89 mV), at most 3%
   * - router violations; deck
     - 0; 0 judged markers on 58 of 289 windows (31,443 markers in 15 rules that stock blocks break too, not
       judged)
   * - mutants, control mutants; line and branch coverage
     - 29 of 30 caught, 20 of 20; 100%, 100%
   * - record
     - 18 of 18 figures within 2% of ``runs/signoff.csv`` (slack within 25 ps)
   * - cells, cell area, wire, vias
     - 61,576 standard cells, 9,089.0 um2; 524,335 um, 754,374 vias
   * - synthesised cells
     - 59,749

The mutant that survived is the one of the README's known weaknesses, whose proof of equivalence was cut off
with the second run on the machine.

Own checks and views
--------------------

- ``make views``: read back, 1,529 port arcs within 2 ps of the block's own timing (largest 1.23 ps at SS, 0.98 ps
  at FF); fails on a moved pin and on a cut arc.
- ``scripts/scan_shift.py``: 16 of 16 chains shift, 6,518 flops, chains of 407 and 408.
- ``scripts/reset_xcheck.py``: every control output known two cycles after reset.
- ``scripts/clock_report.tcl`` (routed, extracted): FAIL, skew 77.5 ps at SS (bound 62) and 47.2 ps at FF; mean
  arrival 316.2 ps at SS, port registers within 35.5 ps of it, RAM clock pins 12.0 ps before to 1.1 ps after
  it. The cause and the fix are in runs/clock_trim.rst.
- ``scripts/vt_share.py``: SLVT 20.1% of cells (limit 28%).
- ``scripts/check_floorplan.py`` on the final database: 52.3% on the L, 52.6%, 52.8% and 51.7% in the upper-left
  arm, the lower-right arm and the corner; chains of 407 to 408.
- ``scripts/layer_rc.py``: FAIL on M7 alone. R within 0.1% on every layer; C -0.4% (M2), -2.0% (M3), +0.2%
  (M4), -0.4% (M5), +0.4% (M6) and +10.7% (M7, 2,297 um, 0.4% of the wire).
- ``scripts/stage_margins.py``: PASS, above.
