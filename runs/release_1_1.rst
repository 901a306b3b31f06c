Release run: release 1.1
========================

Run: ``make signoff`` from a fresh clone of commit 562e883, in an empty build folder, with an empty HOME: router
and ECO round on 14 threads, the rest on 8. It started at 01:22 and ended at 04:51 (208 minutes); until 03:51 the
first release run of 1.1 (runs/release_1_1_first_run.rst, commit ed11f0c) shared the machine with it. Sign-off
gave SIGNOFF PASS in ``func`` and ``shift``, with the record check comparing against ``runs/signoff.csv`` (the
via C pass). Every own check passed, and ``make signoff`` ended with exit status 0. Every figure here was read
off this run's log, its ``report.json`` and the own checks' logs.

Commit 562e883 differs from ed11f0c only in the clock tree stage: each clock gate's branch is trimmed toward the
free flops' mean arrival (``flow/clock_trim.tcl``, runs/clock_trim.rst). Synthesis, placement and the scan
order before the tree are the same to the figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 11
     - 59,749 cells
   * - floorplan and placement
     - 23
     - +48.7 ps at detailed placement
   * - clock tree
     - 24
     - 1,114 leaf changes along the chains after the reorder (4,606 before); the gate trim added 96 buffers and
       moved 14 gate clock pins up a stage; setup repair to +54.9 ps (84 cells resized, 3 buffers); 901 hold
       buffers
   * - global route
     - 44
     - setup repair to +44.3 ps (1,475 cells resized, 86 buffers), short of its 55 ps target on the test enable of
       one clock gate, which sign-off does not time in ``func``; 82 hold buffers; 651,016 um, no overflow
   * - detailed route
     - 38
     - 0 violations after five iterations (16,318, 2,665, 2,072, 64, 0), 13.3 GB
   * - final report, ECO round, final report of the ECO variant
     - 22
     - routed +38.6 ps, hold +10.2 ps, 1 slew violation; 1 cell buffered, 2 nets routed again (37, 1 and then 0
       violations), 0 antenna violations; final +38.6 ps

``scripts/stage_margins.py``::

    stage           WNS ps  TNS ps  lost to next ps  margin   source
    placement       48.7    0.0     -5.8             covered  3_detailed_place.rpt
    clock tree      54.5    0.0     10.2             covered  4_clock_tree.rpt
    global route    44.3    0.0     5.7              covered  5_global_route.rpt
    detailed route  38.6    0.0     0.0              shown    6_final_timing.rpt
    final           38.6    0.0     0.0              shown    6_final_timing.rpt
    sign-off        38.6    n/a     n/a              shown    report.json
    STAGE MARGINS PASS

Global route's WNS is the flow's, which times ``scan_en`` free (so that shift paths get hold repair) and so
includes the clock gates' test enables; on the ``func`` paths that sign-off times, routing lost 5.7 ps or less.

Sign-off
--------

``signoff run signoff/dorris_iq.toml -j 8 --out build/signoff/full``::

    SIGNOFF PASS dorris_iq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS / TT / FF
     - +38.6 / +249.9 / +317.5 ps; SS from ``wake_tag[126]`` to ``issue_stage.rfr_tag[16]``, equal to the ECO
       round's own +38.6 ps
   * - hold slack, ``func`` at SS / TT / FF
     - +9.6 / +11.6 / +7.5 ps, from ``wk_tag[33]`` into its port register ``wake_tag[81]``
   * - setup slack, ``shift`` at SS
     - +4,433.2 ps
   * - port skew, clock slew (sign-off's own)
     - 24.3 ps at SS (bound 62.5), 41.2 ps
   * - power on the workload, TT
     - 38.81 mW (RAMs 13.05 mW, clock 5.50 mW, leakage 1.22 mW)
   * - static drop
     - VDD 1.33% (9.29 mV), VSS 1.42% (9.94 mV), at most 3%
   * - router violations; deck
     - 0; 0 judged markers on 58 of 289 windows (31,527 markers in 15 rules that stock blocks break too, not
       judged)
   * - mutants, control mutants; line and branch coverage
     - 29 of 30 caught, 20 of 20; 100%, 100%
   * - record
     - 18 of 18 figures within 2% of ``runs/signoff.csv`` (slack within 25 ps)
   * - cells, cell area, wire, vias
     - 61,587 standard cells, 9,090.9 um2; 524,054 um, 755,163 vias
   * - synthesised cells
     - 59,749

The mutant that survived is the one of the README's known weaknesses, whose proof of equivalence was cut off
with the other release run on the machine.

After the run, ``make record`` in the same clone and build folder ran sign-off again on this final database
(SIGNOFF PASS, 28 passed, record not applicable) and wrote ``runs/signoff.csv``, which now holds this run's
figures for the next release run to compare against.

Own checks and views
--------------------

- ``make views``: read back, 1,529 port arcs within 2 ps of the block's own timing (largest 1.39 ps at SS, 1.25 ps
  at FF); fails on a moved pin and on a cut arc.
- ``scripts/scan_shift.py``: 16 of 16 chains shift, 6,518 flops, chains of 407 and 408.
- ``scripts/reset_xcheck.py``: every control output known two cycles after reset.
- ``scripts/clock_report.tcl`` (routed, extracted): PASS, skew 52.2 ps at SS and 41.4 ps at FF (bound 62), mean
  arrival 334.7 ps at SS and 191.5 ps at FF, port registers within 29.8 ps of the mean, RAM clock pins 16.1 to
  29.8 ps before it.
- ``scripts/vt_share.py``: SLVT 20.5% of cells (limit 28%).
- ``scripts/check_floorplan.py`` on the final database: 52.3% on the L, 52.5%, 52.7% and 51.9% in the upper-left
  arm, the lower-right arm and the corner; chains of 407 to 408.
- ``scripts/layer_rc.py``: PASS. R within 0.1% on every layer; C -0.6% (M2), -1.6% (M3), -1.2% (M4), +1.2% (M5),
  +0.7% (M6) and +4.6% (M7, 2,571 um, 0.5% of the wire). M7's wires have 0.500 neighbours per micron here, near
  the release 1.0 routing's 0.473 at which its C was fitted; the first release run of 1.1, on the same
  placement without the trim, had 0.377 and read +10.7%.
- ``scripts/stage_margins.py``: PASS, above.
