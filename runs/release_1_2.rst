Release run: release 1.2
========================

Run: ``make signoff`` from a fresh clone of commit 0cca8af, in an empty build folder, with an empty HOME and
only PATH, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment: router and ECO round on 14 threads,
the rest on 8. It started at 22:57 and ended at 00:25 (88 minutes), alone on the machine. Sign-off gave
SIGNOFF PASS in ``func`` and ``shift``, with the record check comparing against ``runs/signoff.csv`` (the
fourth release 1.2 development pass, runs/area_pass_1_2_routed.rst). Every own check passed, and
``make signoff`` ended with exit status 0. Every figure here was read off this run's log, its ``report.json``
and the own checks' logs.

Commit 0cca8af differs from the fourth development pass's flow (commit 18406e6) only in records. The run gave
that pass's figures again, every one of sign-off's 92 figures equal but the RTL simulation's time.

Release 1.2 recovers area at release 1.1's function and timing targets: dispatch reworked, one stored triangle
of each age matrix, ABC's buffers taken out in synthesis, a 159.84 um L, 407 spare cells, and ``scan_en`` timed
in the repairs as sign-off times it (runs/area_breakdown.rst, runs/area_pass_1_2.rst,
runs/area_pass_1_2_routed.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 7
     - 51,171 standard cells and the 8 RAMs, after 6,861 of ABC's buffers are taken out
   * - floorplan and placement
     - 11
     - +34.5 ps at detailed placement
   * - clock tree
     - 8
     - setup repair to +53.0 ps (21 cells resized); 1,262 hold buffers; the shift pass added no hold buffer
   * - global route
     - 15
     - 10 buffers on 5 nets by the design repair; setup repair to +51.3 ps (638 cells resized, 130 buffers);
       619,490 um, no overflow; the shift pass added no hold buffer
   * - detailed route
     - 11
     - 0 violations after seven iterations (15,468, 2,554, 2,515, 71, 1, 1, 0)
   * - final report, ECO round, final report of the ECO variant, GDS
     - 20
     - routed +30.8 ps, hold +9.6 ps, capacitance violated in one corner (``FLW-0981``); 1 cell changed, 2 nets
       routed again with no violations; final +31.8 ps
   * - views, ``signoff run``, own checks
     - 16
     - below

``scripts/stage_margins.py``::

    stage           WNS ps  TNS ps  lost to next ps  margin   source
    placement       34.5    0.0     -18.4            covered  3_detailed_place.rpt
    clock tree      53.0    0.0     1.6              covered  4_clock_tree.rpt
    global route    51.3    0.0     20.6             covered  5_global_route.rpt
    detailed route  30.8    0.0     -1.0             shown    6_final_timing.rpt
    final           31.8    0.0     0.0              shown    6_final_timing.rpt
    sign-off        31.8    n/a     n/a              shown    report.json
    STAGE MARGINS PASS

Sign-off
--------

``signoff run signoff/dorris_iq.toml -j 8 --out build/signoff/full``::

    SIGNOFF PASS dorris_iq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check compares the project's locked files with their master copy, which does not lie beside a clone
under /var/cache, so it was not applicable in this run. ``signoff run signoff/dorris_iq.toml --only lock`` on a
clone of the same commit beside that copy passed (3 of 3), as it did in the development pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - setup slack, ``func`` at SS / TT / FF
     - +31.8 / +244.7 / +317.4 ps; SS from ``queue[2].issue_queue.entry[12].stored_tag[9]`` to
       ``issue_stage.rfr_tag[81]``
     - +38.6 / +249.9 / +317.5 ps; SS from ``wake_tag[126]`` to ``issue_stage.rfr_tag[16]``
   * - hold slack, ``func`` at SS / TT / FF
     - +33.4 / +20.3 / +10.1 ps
     - +9.6 / +11.6 / +7.5 ps
   * - setup slack, ``shift`` at SS
     - +4,354.9 ps
     - +4,433.2 ps
   * - port skew, clock slew (sign-off's own)
     - 20.2 ps at SS (bound 62.5), 28.9 ps
     - 24.3 ps, 41.2 ps
   * - slew, capacitance, fanout (worst pin, any corner)
     - 0.305 of 0.32 ns; 21.93 of 23.04 fF (FF); 32 of 32
     - no miss
   * - power on the workload, TT
     - 38.17 mW (RAMs 13.05 mW, clock 4.98 mW, leakage 1.24 mW)
     - 38.81 mW (RAMs 13.05 mW, clock 5.50 mW, leakage 1.22 mW)
   * - static drop
     - VDD 2.47% (17.3 mV), VSS 2.06% (14.4 mV), at most 3%
     - VDD 1.33%, VSS 1.42%
   * - router violations; deck
     - 0; 0 judged markers on 52 of 256 windows (29,065 markers in 15 rules that stock blocks break too, not
       judged)
     - 0; 0 judged markers
   * - mutants, control mutants; line and branch coverage
     - 29 of 30 caught, 20 of 20; 100%, 100%
     - 29 of 30, 20 of 20; 100%, 100%
   * - record
     - 18 of 18 figures within 2% of ``runs/signoff.csv`` (slack within 25 ps)
     -
   * - cells, cell area, wire, vias (sign-off's count, spares included)
     - 61,108 standard cells, 8,798.9 um2; 502,972 um, 730,738 vias
     - 61,587 standard cells, 9,090.9 um2; 524,054 um, 755,163 vias
   * - synthesized cells
     - 51,171
     - 59,749
   * - die, core
     - 25,548.8 um2 (L in a 159.84 um box), 24,186.5 um2
     - 28,385.5 um2 (168.48 um box), 26,948.5 um2

The setup slack is 6.8 ps below release 1.1's. The worst path in both is the select loop into the ``rfr_*``
registers; in 1.2 it starts at a queue entry's stored tag, in 1.1 at a wakeup port register. The mutant that
survived is the queues' kill at the allocation input stuck off for one source (queue 0, source 1), a known
weakness of the locked bench that the lockstep run against release 1.1 catches (design review, R20).

The static drop rose from release 1.1's 1.33% to 2.47% on VDD with the 159.84 um box and its bump map (7 VDD
and 7 VSS bumps), as it had in every release 1.2 development pass; its worst point is by an output buffer at
(67.1, 104.5) um, on the upper-left arm. The box holds fewer of the chip's bumps, which stand on a fixed 50 um
lattice: 7 VDD bumps (56 feed points in sign-off's configuration) against release 1.1's 10 (80), and 8 VSS bumps
(64 points) against 9 (72). That is the likely cause; no drop map was analysed. The drop stays under the 3% limit,
and leaves 0.53% of a 3% chip total to the levels above the block (doc/integration.rst, "Power").

Own checks and views
--------------------

- ``make views``: read back, 1,529 port arcs within 2 ps of the block's own timing (largest 1.48 ps at SS,
  1.40 ps at FF); fails on a moved pin and on a cut arc.
- ``scripts/scan_shift.py``: 16 of 16 chains shift, 6,038 flops, chains of 377 and 378; the 37 spare flops on no
  chain.
- ``scripts/reset_xcheck.py``: every control output known from cycle 2, with reset held low in cycles 0 to 3.
- ``scripts/clock_report.tcl`` (routed, extracted): PASS, skew 46.0 ps at SS and 35.7 ps at FF (bound 62), mean
  arrival 335.5 ps at SS and 186.8 ps at FF, port registers within 37.5 ps of the mean at SS, RAM clock pins
  32.3 to 37.5 ps before it.
- ``scripts/vt_share.py``: 60,701 standard cells and 8,759.5 um2 without taps, fill, RAMs and the 407 spare
  cells (39.4 um2); SLVT 24.5% of cells (limit 28%).
- ``scripts/check_floorplan.py`` on the final database: 56.9% on the L, 57.8%, 57.1% and 55.9% in the upper-left
  arm, the lower-right arm and the corner; chains of 377 to 378; 407 spare cells with tied inputs, on no chain.
- ``scripts/layer_rc.py``: PASS. R within 0.1% on every layer; C -2.7% (M2), +2.0% (M3), -0.3% (M4), -0.3% (M5),
  +1.6% (M6) and -2.7% (M7, 4,139 um, 0.379 neighbours per micron).
- ``scripts/stage_margins.py``: PASS, above.

The layout picture ``runs/pictures/units.png`` was drawn by ``scripts/unit_picture.py`` from this run's final
database.
