Release run: release 1.3
========================

Run: ``make signoff`` from a fresh clone of commit d4e4bf2, in an empty build folder, with an empty HOME and
only PATH, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment: router, ECO round and the
throttle ECO's route on 14 threads, the rest on 8. It started at 03:34 and ended at 06:01 (147 minutes; release 1.2's run took 88 without the ECO), alone on the
machine. It built release 1.2's design from its unchanged scripts, the patched RTL's netlist and the throttle
ECO on the base's final database, and judged both configurations and the own checks on both databases.
Every figure here was read off this run's log, its two ``report.json`` files and the own checks' logs.

Release 1.3 adds the dispatch throttle of the interface specification (section Dispatch throttle) as a change
in metal alone on release 1.2's database, and the bench's test of the queues' kill at the allocation input.
``git diff 0cca8af d4e4bf2`` is empty on ``rtl/``, ``macros/``, ``constraints/``, ``flow/`` and every script that
the base's stages run; of ``scripts/`` only ``lockstep.py`` changed, which no stage runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dorris_iq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dorris_iq-throttle: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   [INFO FLW-1001] new logic: worst setup slack 109.8 ps at the slow corner, worst hold slack 60.7 ps at the
                   fast corner; disp_ready's D 42.3 ps, the new flops' D 109.8 ps

Both record checks compared with ``runs/signoff.csv`` and passed: the base's figures equal release 1.2's, and
the ECO's equal the development pass's (runs/throttle_eco_pass.rst). ``lock`` compared nothing, since the clone
does not stand beside the lock's master copy, as in the earlier release runs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.2's design)
     - throttle ECO
   * - setup at SS
     - +31.8 ps
     - +28.4 ps, same path (queue 2's entry 12 stored tag to ``rfr_tag[81]``)
   * - hold at FF
     - +10.1 ps
     - +10.0 ps
   * - the new logic's worst path
     -
     - setup +109.8 ps, ``rst_n`` to the wait register ``wait_0``; hold +60.7 ps; ``disp_ready``'s D +42.3 ps
   * - power on the workload
     - 38.17 mW
     - 38.18 mW
   * - static drop
     - VDD 2.466%, VSS 2.060%
     - VDD 2.466%, VSS 2.060%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (``frozen``: placement, base layers, clock tree, ports, pins, pin order, outline unchanged)
   * - nets routed again
     -
     - 102
   * - layers that differ from the base's GDS
     -
     - 13: M1 to M7 and V1 to V6 (``eco/throttle/layer_diff.py``); every base layer, V7, M8 and M9 unchanged
   * - synthesized cells
     - 51,171
     - 50,603, the patched RTL
   * - routed standard-cell area
     - 8,798.9 um2 (spares included)
     - 8,798.9 um2
   * - timed endpoints
     - 26,546
     - 26,550
   * - bench
     - 14 of 14, 11 runs
     - 15 of 15, 12 runs; ``FIGURE throttle_0_upc`` to ``throttle_3_upc`` 4.00, 2.00, 1.33 and 1.00
   * - ``gatesim``
     - 22 of 22
     - 24 of 24, the throttle run included, on the patched netlist and the ECO's final netlist
   * - ``equiv``, ``rtl``
     - pass
     - pass, against the patched RTL and its netlist

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - throttle ECO
   * - scan shift
     - PASS, 16 chains, 6,038 flops, 37 spare flops on no chain
     - PASS, the same
   * - four-state reset
     - PASS
     - PASS
   * - clock skew at SS
     - 46.0 ps
     - 46.3 ps (the four used spare flops counted apart)
   * - SLVT share
     - 24.5%
     - 24.5%
   * - scan clear
     -
     - PASS, the four throttle flops at 0 after shift and known after a capture
   * - views read back
     - PASS
     - PASS
   * - layer RC, stage margins, floorplan check
     - PASS
     - not run on the ECO database (integration notes, section Dispatch throttle ECO)

The spare table is in the integration notes, section Spare cells: 60 of the 407 spares in 15 groups.

What failed or went unchecked
-----------------------------

Nothing failed, and ``make signoff`` ended with exit status 0. The sign-off lock check was not applicable in the clone. The own checks that hold every spare
to its tie cell, the layer RC fit and the stage margins were not run on the ECO database. The scan, clock and Vt
checks count the four used spare flops and their gates apart, as spares.
