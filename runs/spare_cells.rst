Spare cells at placement
========================

Runs: ``make place NUM_CORES=4`` from the release 1.1 floorplan with ``flow/spare_cells.tcl`` sourced
after the scan stitch, then ``make check``, ``make check-bad-case`` and
``signoff run signoff/dorris_iq.toml --early`` on ``3_place.odb``. Two placements were made. The first
put each group at the cell nearest the centre of its part of the unit, the second in a dense bin of
that part, as the script does now. The tree, routing and sign-off were not run.

Cells and places
----------------

Both placements inserted the same 36 groups of eleven LVT cells, 396 cells and 38.3 um2, shared out
over the units by cell area: 4, 4, 4 and 5 groups in queues 0 to 3, one in each calendar, 10 in
dispatch, one in the read-lane arbiter, 3 in the issue stage and one among the port registers. The
integration notes, section Spare cells, give the table by cell and by unit.

Each group's surroundings were counted as the cells whose centres lie within 3 um of the group's
centre in x and in y, by the units of the unit picture with each calendar apart. In the first
placement 10 of the 36 groups sat where another unit's cells were the majority. The calendars, the
issue stage and the port registers lie in islands, so the centre of a part fell between them, and
the cell nearest it could be an outlier in another unit's region. Around the calendars' four groups
only 1 or 2 of 69 to 140 cells belonged to their calendar. In the second placement every group but
one had its own unit's cells as the majority:

.. list-table::
   :header-rows: 1

   * - groups
     - own unit's cells within 3 um, first placement
     - second placement
   * - calendars 0 to 3
     - 1 to 2 of 69 to 140
     - 93 to 115 of 109 to 118
   * - issue stage, 3 groups
     - 1 of 134, 2 of 107 and 112 of 112
     - 104 to 142 of 105 to 142
   * - port registers
     - 3 of 131
     - 26 of 88
   * - queues, dispatch and arbiter, 29 groups
     - 43 to 153, the majority in 26
     - 75 to 148, the majority in every group

The port registers are single flops beside each queue, so no 3 um window holds a majority of them.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - second placement
     - release 1.1
   * - worst setup slack, ideal clocks (ps)
     - +50.8
     - +48.7
   * - spare cells moved by legalisation (um)
     - at most 1.86, mean 0.79
     -
   * - largest group after legalisation (um)
     - 5.24 by 1.35
     -
   * - placement violations (``check_placement -verbose``)
     - none
     -
   * - utilization on the L
     - 49.7%
     -
   * - floorplan check
     - passed, with the spare section
     -
   * - early sign-off run
     - SIGNOFF PARTIAL: lock, placement, exceptions, constrained and sdc passed; 28,466 timed
       endpoints
     - 28,466 timed endpoints (``runs/signoff.csv``)

The first placement held +47.9 ps and moved no spare more than 2.07 um. The check's bad case, a copy
of the second placement with pin A of ``spare_dispatch_8_nand2_0`` moved from its tie cell onto a
scan flop's output, failed with ``MISS spare inputs on their tie cells``. The NAND2's dont_touch flag
had to be cleared first, since OpenROAD refuses to rewire a dont_touch instance (ODB-0370).

``scripts/scan_shift.py`` on the second placement's database shifted all 16 chains with 6,518 flops
and counted the 36 spare flops apart, none on a chain. ``scripts/vt_share.py`` read 19.3% SLVT over
the logic's 57,537 cells and counted the 396 spares apart, all LVT. ``scripts/reset_xcheck.py`` on
the same netlist found every control output known after reset.

Spare flop clocks
-----------------

The spare flops' ``CLK`` is on the clock net. On a copy of a trial placement with every spare flop's
clock on its group's ``TIELO`` instead, the early run also passed (constrained 19 of 19, 28,466 timed
endpoints). The clock net was kept, because a flop on the tree reaches a fix already clocked from a
balanced leaf, while a tied one would need a new clock wire from a leaf in metal.

Not shown here
--------------

- The tree, routing, the ECO round and sign-off were not run with the spares, so their effect on the
  tree, hold repair, routing, power and the sign-off checks after the early run is not measured.
- The counts of own-unit cells around each group and the tied-clock trial came from session scripts
  that are not kept in the repository. The other figures come from the flow's logs and reports and
  the project's own scripts.
