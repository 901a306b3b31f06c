Throttle ECO: release 1.3 development pass
==========================================

Runs: ``make throttle-eco`` three times on release 1.2's database in the build folder of the
release 1.2 development passes (its GDS equal on all 42 layers to the release 1.2 run's), each
time with a new mapping, then ``make record``, ``make views``, the throttle's own checks and
``make throttle-report`` on the last. The first two ECO runs routed on 8 threads and the last on
14, as ``make`` does. The patched RTL was synthesized again for each RTL patch
(``make throttle-synth``). Sign-off's figures below are from ``make record``.

The change is the dispatch throttle of the interface specification (section Dispatch throttle):
configuration packet bits 27:26 set T, and each group taken holds ``disp_ready`` low for T
cycles. It is made in metal alone on release 1.2's routed database, on spare cells.

Mappings
--------

The first mapping let ABC map the throttle onto two-input NAND and NOR gates and inverters (59
cells, of them 4 flops) and took the group taken as the OR of the four slot clock gates' enables.
The design review timed it on the base database with estimated new wires, before it was routed:
seven gate levels after ``rst_n`` and ``disp_valid``, and about 124 um of new wire, missed setup at
``disp_ready``'s D by 12.6 ps and at the two wait registers by 57.5 and 40.4 ps (design review,
R25).

The second mapping was written by hand, with the group taken still from the enables and the wait
ANDed after release 1.2's next ``disp_ready``. Routed, it missed by 11.3 ps at ``disp_ready``'s D
(the flow's final report, from ``rst_n`` through the slot 3 enable's AND3). The NAND that gives the
group taken drove three pins, 14.1 fF, in 88.4 ps with a 182 ps slew, and two gates sat 30 um from
the register:

.. code-block:: text

   1102.72 ^ input766/Y (BUFx2_ASAP7_75t_L)                  rst_n after its input buffer
   1203.35 ^ _103130_/Y (AND3x1_ASAP7_75t_R)                 dispatch.slot[3].data_gate.enable
   1319.06 ^ spare_dispatch_4_nand2_1/Y (NAND2x1_ASAP7_75t_L)
   1446.04 v spare_dispatch_5_nor2_1/Y (NOR2x1_ASAP7_75t_L)
   1508.69 v dispatch.disp_ready$_SDFF_PP0_/D                 -11.3 slack (VIOLATED)

The third mapping, the one that landed (``eco/throttle/logic.v``), computes the group taken again
from the ``disp_valid`` input nets and lets ``rst_n`` in at the last gate but one. The wait joins
the OA211 that drives ``disp_ready``'s D at its input C, the inverted second reset stage, which
comes from a register, so release 1.2's paths through that gate keep their gates. The gates after
``disp_valid`` and ``rst_n`` are bound first, nearest the OA211. The RTL patch states the wait and
``disp_ready`` in the same form. It holds 60 cells: 23 NAND2, 25 NOR2, 8 inverters and 4 flops,
in 15 spare groups (the integration notes, section Spare cells, give the table and what is left).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (base)
     - throttle ECO
   * - sign-off verdict
     - SIGNOFF PASS, figures equal to release 1.2's record
     - SIGNOFF PASS in ``func`` and ``shift``, ``frozen``, ``equiv``, ``rtl`` and ``gatesim``
       passing on the patched bench
   * - setup at SS
     - +31.8 ps
     - +28.4 ps, on the same path
   * - hold at FF
     - +10.1 ps
     - +10.0 ps
   * - the new logic's worst path
     -
     - setup +109.8 ps (``rst_n`` to ``wait_0``'s D), hold +60.7 ps; ``disp_ready``'s D +42.3 ps
   * - power on the workload
     - 38.17 mW
     - 38.18 mW
   * - static drop
     - VDD 2.466%, VSS 2.060%
     - VDD 2.466%, VSS 2.060%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 102: 60 new, 35 whose pins the ECO moved, 7 neighbours that the router moved
   * - layers that differ from the base's GDS
     -
     - 13: M1 to M7 and V1 to V6; every base layer, V7, M8 and M9 unchanged
   * - synthesized cells of the RTL
     - 51,171
     - 50,603 (the patched RTL, which sign-off's ``equiv`` compares)
   * - timed endpoints
     - 26,546
     - 26,550
   * - clock skew at SS, own check
     - 46.0 ps
     - 46.3 ps (the four used spare flops counted apart)
   * - scan shift, reset, SLVT share, views
     - pass
     - pass: 16 chains, 6,038 flops; every control output known after reset; 24.5%; read-back of
       the ECO's views
   * - scan clear, own check
     -
     - ``SCAN CLEAR PASS``; its bad case, the clear's ``scan_en`` input tied low, fails with 4 of 4
       flops not 0 in shift

The bench's throttle run printed ``FIGURE throttle_0_upc 4.00``, ``throttle_1_upc 2.00``,
``throttle_2_upc 1.33`` and ``throttle_3_upc 1.00``, on the patched RTL and, in ``gatesim``, on the
synthesized and final netlists.

The base's worst path lost 3.4 ps. None of its nets was routed again. Along it, the clock input
grew 1.4 ps at launch and 1.3 ps at capture, ``_082183_`` 2.1 ps and ``place6582`` 1.1 ps, which
points at the new wires' coupling in extraction; this was not traced further. The one inverter
that carries ``rst_n`` inverted, ``_099578_``, now drives five pins and takes 115.6 ps, which is
part of why ``disp_ready``'s D fell from +54.2 to +42.3 ps.

The layer count is what the router chose: it was free on every routing layer, and a change held to
fewer masks would need the held nets made special before routing.

Not run
-------

- The floorplan check, which holds every spare to its tie cell, on the ECO database.
- The layer RC correlation and the stage margin table on the ECO database, which has no stages of
  its own before the ECO.
- Sign-off's ``lock`` check compared nothing in this build folder's clone, as in the release runs.
