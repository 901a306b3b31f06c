Dorris-IQ integration notes
===========================

Dorris-IQ is a flat ASAP7 block on an L-shaped outline. The integer register file of the core
takes the missing upper-right quarter, and the block's issue ports, read requests and grants
face it across the two inside edges of the L. One copy sits in each of the chip's 128 cores.
The block has one clock port, one synchronous reset, 16 scan chains and a supply mesh on M8 and
M9 that the chip feeds from bumps.

These notes describe release 1.1 (commit 562e883). The block is signed off (SIGNOFF PASS) on the
release run, ``make signoff`` from a fresh clone of that commit, finished by the ECO round
(``release_1_1``), and the figures below come from it unless another run is named. Runs are named
by their records in ``runs/``. What changed at the boundary since release 1.0 is listed at the
end.

Outline and abutment
--------------------

The die is the 159.84 um square less its upper-right quarter, 19,162 um2, with its origin at the
lower-left corner. The core is inset by 2.16 um on every edge.

.. list-table::
   :header-rows: 1

   * - corner
     - x (um)
     - y (um)
   * - lower left
     - 0
     - 0
   * - lower right
     - 159.84
     - 0
   * - notch, lower
     - 159.84
     - 79.92
   * - inside corner
     - 79.92
     - 79.92
   * - notch, upper
     - 79.92
     - 159.84
   * - upper left
     - 0
     - 159.84

The register file abuts the block in the notch, from x = 79.92 to 159.84 um and y = 79.92 to
159.84 um. Nothing of the block enters it: no row, cell, signal wire (floorplan check on the first
pass's routed database) and no supply shape (third pass's database, the present grid). The block's
database carries 30 reserved obstructions over the notch on every layer, which OpenROAD draws for
a polygon die. Signals use M1 to M7 and the supply mesh M8 and M9 over the whole L, which leaves
no layer for chip signals over the block.

.. figure:: ../runs/pictures/units.png
   :width: 600

   Units of the release 1.2 run's final database (commit 0cca8af), drawn by
   ``scripts/unit_picture.py`` with the supply grid hidden.

Legend of the picture:

- blue, green, purple and cyan: issue queues 0 to 3 (INT0, INT1, FP0, FP1)
- red: the four resource calendars
- orange: dispatch
- pink: read-lane arbiter
- olive: issue stage
- brown: the port registers of the wakeups, notices, kill and reset
- light grey: logic that drives several units at once (wakeup, kill and scan enable fan-out)
- dark grey: clock tree
- dark slate: the eight payload RAMs
- black: pins, drawn 3 um long so that they show

A register, clock gate or RAM takes its unit from its instance name. Synthesis gives the logic
between registers numbered names, so a logic cell is coloured by the registers it drives first.
Logic whose nearest registers are the issue stage's (``iss_lane`` and ``rfr_*``) is therefore
olive even where it sits inside a queue.

Pins
----

Every signal pin is 0.24 um deep and 0.024 um wide, centred on a track of its layer (pitch
0.048 um, offset 0.012 um), and reaches into the die from its edge. Pins on vertical edges are on
M4 and pins on horizontal edges on M5. Within each group the pins are spread evenly in the order
given, from the low coordinate up. Positions are those of the release 1.2 development pass's floorplan, and ``flow/pins.tcl`` places them from the outline and the RAM lines, so
they hold while those stay.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - ``disp_valid[i]`` and ``disp_uop`` slot i, slots 0 to 3, then ``disp_ready``
     - left, x = 0
     - M4
     - y 2.12 to 75.80
   * - ``rst_n``, ``clk``
     - left
     - M4
     - y 77.44 and 78.44
   * - ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` for chains 0 to 15
     - left
     - M4
     - y 82.14 to 97.50
   * - ``dvn_*`` of queues 0 and 1, ``wk_*`` 0 to 2, ``kill_*``, ``wk_*`` 3 to 5, ``dvn_*`` of
       queues 2 and 3
     - bottom, y = 0
     - M5
     - x 71.29 to 88.57
   * - read lanes 0 to 7 (``rfg_avail``, ``rfr_valid``, ``rfr_tag`` of each lane)
     - vertical notch edge, x = 79.92
     - M4
     - y 82.00 to 91.45
   * - issue ports 1, 0, 5, 4 (``iss_valid``, ``iss_payload``, ``iss_lane`` of each)
     - vertical notch edge
     - M4
     - y 92.60 to 105.28, 106.00 to 122.51, 123.28 to 139.79, 140.56 to 157.07
   * - read lanes 8 to 15
     - horizontal notch edge, y = 79.92
     - M5
     - x 82.00 to 91.45
   * - issue ports 3, 2, 7, 6
     - horizontal notch edge
     - M5
     - x 92.65 to 107.00, 107.29 to 123.80, 124.14 to 140.65, 140.99 to 157.50

Each issue port lies along its own RAM, which stands upright with its pin edge west, about 4.3 um
behind the vertical notch edge in the upper arm and 4.8 um behind the horizontal one in the lower
arm. In the lower arm a port's pins span its RAM and the 10.8 um gap west of it. The read lanes
start 2 um from the inside corner on both edges and take at least 0.12 um a pin, so on this outline
they reach along the RAM nearest the corner, and the port of that RAM (1 in the upper arm, 3 in the
lower) starts 1 um beyond them. ``VDD`` and ``VSS`` are pins on their M9 straps.

Clocking
--------

``clk`` carries ``core_clk`` (1.25 ns) in mode ``func`` and ``scan_clk`` (10 ns) in mode
``shift``. There is one clock domain and no crossing. The block's tree drives every flop, clock
gate and RAM clock pin from ``clk``, and the RAM clocks hang on the register tree.

.. list-table::
   :header-rows: 1

   * - corner
     - mean register arrival (ps)
     - earliest and latest late arrival (ps)
     - skew over the flops (ps)
     - port registers off the mean (ps)
     - RAM clock pins off the mean (ps)
   * - SS
     - 334.7
     - 333.2 to 385.4
     - 52.2
     - 29.8
     - -29.8 to -16.1
   * - FF
     - 191.5
     - 188.6 to 230.0
     - 41.4
     - 19.6
     - -19.6 to -7.9

These are the release run's routed and extracted figures from ``scripts/clock_report.tcl``. The
mean arrival is taken midway between early and late arrival. The skew is within the project's own
bound of 62 ps once each clock gate's branch is trimmed toward the register tree; the same
placement without the trim read 77.5 ps at SS (``release_1_1_first_run``, ``clock_trim``).

Every port budget counts from the block's mean register arrival (``at_mean_arrival`` in both
SDCs), not from the clock pin. The chip must therefore clock the registers on the other side of
each port at that mean arrival, about 335 ps after the edge at ``clk`` at SS and 192 ps at FF
(317 and 177 ps in release 1.0). The port registers lie within 29.8 ps of the mean, inside the 62.5 ps (5% of the period) that
sign-off allows a register on a port path.

.. list-table::
   :header-rows: 1

   * - ports (mode ``func``)
     - external delay (ps)
     - left inside the block (ps)
   * - ``disp_*`` in
     - 560
     - 650
   * - ``wk_*``, ``dvn_*``, ``kill_*`` in
     - 680
     - 530
   * - ``rfg_*`` in
     - 500
     - 710
   * - ``iss_*``, ``rfr_*`` out
     - 440
     - 770
   * - ``disp_ready`` out, ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 625
     - 585

In mode ``shift`` every port has 5,000 ps on each side. Minimum delays are zero. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every port is loaded with 3 fF. The block limits transition
to 320 ps and fanout to 32.

Reset
-----

``rst_n`` is synchronous and active low, and it must be held low for at least four cycles. The
block has no synchronizer on it, so the chip must deliver it timed to ``clk`` within the 625 ps
input budget. It passes through two registers. The first stage clears ``disp_ready`` and every
valid output, and the second clears the control state. With ``rst_n`` low in cycles 0 to k-1,
``disp_ready`` is first high in cycle k+3. The cycle-by-cycle rules, the 64-cycle calendar hold
after a reset of the block alone, and what happens to micro-ops in flight are in the Dorris-IQ
interface specification, section Reset. On the release run's final netlist every control output
is known two cycles after reset (``scripts/reset_xcheck.py``).

Since the reset is synchronous and every flop is a scan flop, ``rst_n`` does not disturb shift.

Scan
----

The 16 chains run from ``scan_in[c]`` to ``scan_out[c]`` and shift on ``clk`` while ``scan_en``
is high. ``scan_en`` is also the test enable of every clock gate, so shift reaches all 6,038
flops. A capture cycle is a functional cycle with ``scan_en`` low, and no separate capture mode is
constrained.

.. list-table::
   :header-rows: 1

   * - mode
     - clock on ``clk``
     - ``scan_en``
   * - ``func``
     - ``core_clk``, 1.25 ns
     - 0, held by case analysis
   * - ``shift``
     - ``scan_clk``, 10 ns
     - 1, held by case analysis

``scan_en`` is therefore timed only in shift. Its change before an at-speed capture is not
timed.

The chains are stitched after global placement by location, in bands of 10.8 um taken in
alternate directions, and cut into 16 parts of equal length. No chain ends on a port register.
The order inside each chain changes with every placement, so the tester must take it from the
chain report of the delivered build (``scan_chains.txt`` and ``scan_chain_<c>.txt`` in the flow's
reports). The lengths follow from the flop count alone. The scan flops have only an inverted
output, so a chain inverts once per flop. The chains of 407 flops invert and those of 408 do
not.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 4, 6, 8, 9, 11, 12, 14
     - 407
     - inverted
   * - 2, 5, 7, 10, 13, 15
     - 408
     - true

On the release run's final netlist all 16 chains shifted with no error, 6,518 flops
(``scripts/scan_shift.py``).

Spare cells
-----------

Since release 1.1 the base layout carries spare cells, so that a later functional fix can be made
in metal alone. Release 1.1 itself has none. The cell table below comes from a placement on release
1.1's outline (``make place``, then ``make check`` and the early sign-off run on ``3_place.odb``).
On the 159.84 um L of the release 1.2 development pass the shares by cell area gave 37 groups, 407
cells and 39.4 um2, as in the unit table. That pass's floorplan check found every spare input on
its tie cell, every spare output open and no spare flop on a chain.

``flow/spare_cells.tcl`` inserts 36 groups of eleven cells after the chains are stitched at global
placement, and the flow's detailed placement legalises them with the rest. Every cell is LVT, the
flavour of the flops and tie cells.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - in the block
     - area (um2)
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 72
     - 6.30
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 72
     - 6.30
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 72
     - 4.20
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 72
     - 5.25
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 36
     - 13.12
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 36
     - 1.57
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 36
     - 1.57
   * - total
     - 11
     - 396
     - 38.32

The units have no fences, so each unit's region is taken from its placed cells after global
placement. A cell belongs to a unit as in the unit picture above, except that each queue's
calendar is a unit of its own. The groups are shared out in proportion to the units' cell area,
at least one a unit (``SPARE_GROUPS`` in ``flow/config.mk`` asks for 36). The development pass on
the 159.84 um L placed 37, and why the rounded shares came to one more was not traced. Within a unit they
are spread by cutting its cells into parts of equal area, one group in a dense spot of each part.

.. list-table::
   :header-rows: 1

   * - unit
     - cell area (um2)
     - groups
     - cells
   * - issue queue 0
     - 1,101.9
     - 5
     - 55
   * - issue queue 1
     - 1,114.3
     - 5
     - 55
   * - issue queue 2
     - 1,076.9
     - 4
     - 44
   * - issue queue 3
     - 1,123.9
     - 5
     - 55
   * - calendar of each queue
     - 65.1 to 70.0
     - 1 each
     - 11 each
   * - dispatch
     - 2,099.8
     - 9
     - 99
   * - read-lane arbiter
     - 129.8
     - 1
     - 11
   * - issue stage
     - 854.1
     - 3
     - 33
   * - port registers
     - 139.5
     - 1
     - 11

Naming and counting:

- Every spare is named ``spare_<unit>_<group>_<cell>``, with a copy number where a group has two,
  for example ``spare_queue2_3_nand2_1`` or ``spare_dispatch_7_flop``. The group's tie net is
  ``spare_<unit>_<group>_low``.
- The project's checks count cells named ``spare_*`` apart from the logic and say so: the scan
  shift (the 36 spare flops must be on no chain), the SLVT share (spares neither dilute nor add
  to it), clock skew and insertion (a spare flop must be clocked but counts in no figure), the
  floorplan check and the unit picture.

Tying:

- The gates' inputs and the flop's ``D``, ``SI`` and ``SE`` are on the group's ``TIELO``. Every
  output is open. The ``TIEHI`` drives nothing and gives a fix a constant one.
- The spare flop's ``CLK`` is on the clock net, so the tree takes it as a sink and it reaches a
  fix already clocked from a balanced leaf. A flop with its clock tied also passed the early
  run, but a fix would then need a new clock wire from a leaf.
- The spare flops are on no chain, so the 16 chains keep their 6,038 flops and lengths.
- Gates and tie cells are dont_touch, so no repair resizes or removes them. The flops are not,
  since a dont_touch sink stops the tree builder.

A metal-only fix uses them in this way:

- The nearest group of the unit that the fix touches is found in the final database by name.
- Each pin that the fix uses is taken off the group's ``TIELO`` net and put on the fix's net, and
  the output is joined to its loads. Pins that stay unused keep their tie. OpenROAD refuses to
  rewire a dont_touch cell (ODB-0370), so the fix clears the flag on the cells it uses.
- A spare that the fix takes into the logic keeps its name, since sign-off's ``frozen`` check
  would count a renamed cell as one removed and one added. The checks that count ``spare_*``
  cells apart therefore count the used ones apart too (see the throttle ECO below).
- A spare flop can join a chain by rewiring its ``SI`` and ``SE`` and its neighbours' links,
  which is metal too. The throttle ECO leaves its flops off the chains.
- Only the changed nets are routed again, as in the ECO round. Sign-off's ``frozen`` check holds
  the layout to the released one, with no exception.

On the placed database every spare is placed legally, and detailed placement moved none more than
1.9 um from where it was put, so each group lies within 5.3 by 1.4 um. The floorplan check finds
every input on its tie cell, every flop clock on the clock net, no output loaded and no spare on a
chain. The spares take 38.3 um2, 0.45% of the logic's placed cell area. Placement held +50.8 ps
with ideal clocks (+48.7 ps in release 1.1). The early sign-off run gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed. It timed 28,466 endpoints, as many as release
1.1's record, so the spare flops add none. The run is recorded in ``spare_cells``.

Dispatch throttle ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the dispatch throttle of the interface specification (section Dispatch throttle)
as a change in metal alone on release 1.2's database. Release 1.2's RTL, scripts and database stay
as they are, and ``make`` still builds them. The RTL, the reference model and the testbench change
only as the patches in ``eco/throttle``, which ``make throttle-sources`` applies to copies in
``build/throttle/src``. Rename must send configuration packet bits 27:26 as 0 wherever release
1.2's behaviour is wanted, since release 1.2 ignored them.

The change adds two registers of two bits to dispatch, the throttle T and the wait, and one more
term in ``disp_ready``'s next state:

- T loads bits 27:26 of the highest configuration packet in the D1 group, as the policy and the
  limits do.
- The wait loads T when a group is taken, else counts down to 0. A group is taken only while the
  wait is 0, so the RTL ORs the load into the count-down.
- ``disp_ready``'s register takes release 1.2's next state AND the wait's end: the wait is below 2
  and no group is taken under a T above 0.
- The second reset stage and every cycle with ``scan_en`` high clear T and the wait.

The ECO works on the ECO round's final database in three steps:

- ``eco/throttle/logic.v`` gives the new logic as spare cells: 23 NAND2, 25 NOR2, 8 inverters and
  4 scan flops. Its inputs are nets of the base: the ``disp_valid`` and ``rst_n`` ports, the
  ``group_config`` and ``group_payload`` registers of D1, ``disp_ready``'s register, the second
  reset stage and ``scan_en``.
- ``eco/throttle/map_spares.py`` finds those nets by the ports' and registers' names. For each one
  it may tap the port's or register's own net or any net that buffers and inverters drive from
  it, and takes the one of the polarity that the logic needs whose driver lies nearest the gate
  that drives ``disp_ready``'s D. Each gate is then bound to the nearest free spare of its kind:
  first the gates after ``disp_valid`` and ``rst_n``, nearest that gate, and then the rest,
  nearest their pins, by relaxation with the gates already bound held in place.
- ``eco/throttle/route.tcl`` moves each used pin from its group's tie net onto the new net. It
  then destroys the wires of every net whose pins changed and routes those nets alone. It fails if
  any cell changed master, place or orientation, or if a violation or an unrouted net is left.

Timing. The dispatch inputs arrive 560 ps into the cycle and ``rst_n`` 625 ps, so the paths from
them are the ones at risk:

- ``disp_ready``'s D comes from an OA211 whose inputs B and C are the two inverted reset stages,
  both from registers. The new logic takes the place of C with NOT ``rst_d`` AND the wait's end,
  so release 1.2's paths through the gate's other inputs keep their gates, and the wait joins at
  an input with time to spare.
- The group taken is worked out again from the ``disp_valid`` input nets, and ``rst_n`` enters
  at the last gate but one, three gates before the OA211 and four before a wait register.
- T's next state is a chain of four muxes from the D1 registers, a whole cycle from register to
  register, and is bound last.

Reset and scan. T and the wait take their reset from the second reset stage, as the RTL's
registers do, tapped from the stage's buffer tree, and ``scan_en`` clears them too. The scan flops
have no reset pin, so the clear is an AND in front of each D. The four registers are spare scan
flops, already on the clock tree, and join no chain, so every chain keeps its length, order and
inversion and the tester's chain report stays valid. Their ``SI`` and ``SE`` stay on the tie net.
Every shift cycle clears them, so a capture starts with T and the wait at 0 and ``disp_ready``
captures release 1.2's next state (``make check-scan-clear``). The new logic itself is not
observable through scan beyond ``disp_ready``.

Used spares keep their names. The scan, clock and Vt checks therefore count the four flops and
the 56 gates apart, as spares, and the floorplan check, which holds every spare to its tie cell,
is not run on the ECO database.

The mapping, as ``eco/throttle/map_spares.py`` wrote it on the release 1.3 development pass
(``build/throttle/map/spare_map.tsv``, with every spare and its nets), took 60 of the 407 spares in
15 groups. The gate names are those of ``eco/throttle/logic.v``.

.. list-table::
   :header-rows: 1

   * - groups
     - function
   * - ``spare_dispatch_1``, ``_4``, ``_5``, ``_7``
     - the late paths: any valid slot, group offered and taken, the OR of the wait's end into
       ``disp_ready``'s reset term, the wait's load (19 cells and the wait register ``wait_0``)
   * - ``spare_dispatch_0``, ``_2``, ``_6``, ``_8``, ``spare_queue0_0`` to ``_4``,
       ``spare_issue_stage_1``
     - the throttle's two mux chains and clear, the wait's count-down, and the registers
       ``wait_1``, ``throttle_0`` and ``throttle_1``

.. list-table::
   :header-rows: 1

   * - unit
     - NAND2 used / left
     - NOR2 used / left
     - INV used / left
     - flop used / left
   * - dispatch (9 groups)
     - 15 / 3
     - 14 / 4
     - 7 / 11
     - 1 / 8
   * - issue queue 0 (5 groups)
     - 6 / 4
     - 9 / 1
     - 1 / 9
     - 2 / 3
   * - issue stage (3 groups)
     - 2 / 4
     - 2 / 4
     - 0 / 6
     - 1 / 2
   * - every other unit (20 groups)
     - 0 / 40
     - 0 / 40
     - 0 / 40
     - 0 / 20

The buffers, ``TIEHI`` and ``TIELO`` cells were not needed. A second fix in dispatch would now
reach into queue 0's or the issue stage's groups for most of its gates.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. Its grid has M1 and M2
rails, straps on M5 to M7 every 10.8 um, and a mesh on M8 and M9 of 2.0 um straps every 6.48 um
(``VDD`` at x = 7.20 um plus multiples of 6.48, ``VSS`` at x = 3.96 um plus multiples of 6.48 on
M9). Each RAM has its own M6 and M7 straps up to the mesh.

The chip feeds the mesh from bumps on a 50 um lattice for each rail. Rows lie at y = 10, 60, 110
and 160 um, with ``VDD`` at x = 26, 76 and 126 um and ``VSS`` at x = 51, 101 and 151 um, wherever a
16 um pad fits inside the L: 7 ``VDD`` and 7 ``VSS`` bumps on the 159.84 um box (10 and 8 on release 1.1's 168.48 um box). ``scripts/feed_points.py`` writes sign-off's points from the box, and the floorplan check fails when they differ. A pad lands on every M9 strap of its
rail that it covers. Sign-off takes each bump as points 4 um apart along those straps.

Static drop is judged by sign-off at TT, 0.7 V, on the activity of the testbench's workload, with
each RAM at the specification's 1.5 mW plus its 0.129 mW of Liberty leakage.

.. list-table::
   :header-rows: 1

   * - grid
     - RAM power (mW)
     - VDD drop
     - VSS drop
     - run
   * - first pass grid
     - 5.94 (the kit's view)
     - 12.17%
     - 9.75%
     - first full pass, sign-off; grid study, ``run_0``
   * - first pass grid
     - 1.63
     - 3.91%
     - 2.97%
     - grid study, ``run_2``
   * - present grid and bump map
     - 1.63
     - 1.21%
     - 1.25%
     - grid study, ``run_4``
   * - present grid and bump map
     - 1.63
     - 1.16%
     - 1.19%
     - release 1.0 run, sign-off
   * - present grid and bump map
     - 1.63
     - 1.33%
     - 1.42%
     - release 1.1 run, sign-off
   * - present grid, release 1.2's 159.84 um box and its bump map
     - 1.63
     - 2.47%
     - 2.06%
     - release 1.2 run, sign-off

The grid study's figures come from the first pass's database with the grid rebuilt and the signal
wires left as they were; the release runs' from their own routed databases. The RAM power rests on
the RAM's typical-only view, so every figure in this table is an estimate.

The 3% limit is counted from the block's M9 feed points, so it covers only the block. In a chip
hierarchy the chip's grid, bumps and package add their own drop to the block's, and the 3% must
be shared between the levels. In the release 1.2 run the block takes 2.47% and 2.06%, which leaves
0.53% on the worse rail for the levels above it if the chip holds the total at 3% (release 1.1:
1.33% and 1.42%, leaving 1.58%). The smaller box holds 7 VDD and 8 VSS bumps of the chip's 50 um
lattice against release 1.1's 10 and 9, which is the likely cause of the rise; no drop map was
analysed.

Sign-off put the release run at 38.81 mW on the workload at TT: 13.05 mW in the RAMs, 5.50 mW in
the clock and 1.22 mW of leakage. The RAM share rests on the specification's 1.5 mW a RAM and the
RAM's typical-only view, so the total is an estimate. The first pass, with the kit's RAM view, read
73.1 mW, 47.5 mW of it in the RAMs.

Views
-----

The hand-off views are written by ``make views`` from the final database into ``build/views``,
one OpenROAD session a corner. The release run built them from its final database, the
signed-off one. The read-back placed the LEF and Liberty in a small top, matched the LEF's 1,097
pins to the netlist's ports, and matched 1,529 port arcs to the block's own timing within 1.39 ps
at SS and 1.25 ps at FF (tolerance 2 ps); it fails on a moved pin and on a cut arc. The timing models have no OCV, and
one clock-to-output arc serves hold as well as setup.

.. list-table::
   :header-rows: 1

   * - view
     - corner or mode
   * - LEF abstract
     -
   * - Liberty, slow
     - SS, 0.63 V, 100 C, mode ``func``
   * - Liberty, fast
     - FF, 0.77 V, 25 C, mode ``func``
   * - Verilog netlists
     -
   * - SPEF
     - slow and fast
   * - SDC
     - ``func`` and ``shift``
   * - GDS
     -

OpenRCX writes one SPEF a corner from the kit's single set of rules. The mode SDCs
(``constraints/func.sdc`` and ``constraints/shift.sdc``) source the sign-off command's
``sdc.tcl`` for ``at_mean_arrival``, so they read only where that command is installed.

The payload RAM has a typical view only. Both corners time it from that view with twice the
derate (0.90 and 1.10), so these figures are estimates:

- ``iss_payload`` comes from the RAM's own output register, about 240 ps after its clock
  (218 ps typical plus 10%), against 770 ps inside the block;
- the RAM's 50 ps setup on the select cycle's read address;
- the RAM arcs in both Liberty views;
- the RAM power and the drop near the RAMs above.

Sign-off and own checks
-----------------------

Sign-off passes every check on the release run's final database: setup +38.6 ps at SS and hold
+7.5 ps at FF in ``func``, the function against the RTL and the synthesised netlist, routing, the
deck, the layout trace, 38.81 mW on the workload and 1.42% of static drop. Every one of the
project's own checks passes on it (scan shift, reset, clock skew and insertion, SLVT share, layer
RC, per-stage margins, utilization on the L), and ``signoff/pending`` is empty.

The figures that rest on the payload RAM's typical-only model (its timing, its power and the drop
near it) are estimates.

Since release 1.0
-----------------

Release 1.1 differs from 1.0 (commit 8bcd5c9, ``release_run``) at the boundary in these ways:

- Each queue and dispatch has its own copy of the wakeup and kill registers, so every ``wk_*`` and
  ``kill_*`` pin feeds five flops across the L through its input buffer and its repair buffers.
  Sign-off found no slew, capacitance or fanout miss at any corner. The block's worst hold path at
  FF (+7.5 ps, +9.0 ps in 1.0) runs from ``wk_tag[33]`` into the wakeup register ``wake_tag[81]``, so the chip's
  minimum delay on the wakeup inputs must stay at the budget's zero or above.
- The block has 6,038 flops since the age triangle (6,518 in 1.1, 6,266 in 1.0), so the 16 chains hold
  377 or 378 flops (floorplan check of the release 1.2 development pass).
- The mean register arrival is 334.7 ps at SS and 191.5 ps at FF (317.0 and 177.3 ps in 1.0),
  since the clock trim brings the gated flops up to the register tree's arrival. The chip's
  registers across each port follow it. Sign-off's port skew is 24.3 ps at SS (bound 62.5).
- The pins, the outline, the supply grid and the views' contents are unchanged.
