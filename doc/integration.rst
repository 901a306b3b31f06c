Dorris-IQ integration notes
===========================

Dorris-IQ is a flat ASAP7 block on an L-shaped outline. The integer register file of the core
takes the missing upper-right quarter, and the block's issue ports, read requests and grants
face it across the two inside edges of the L. One copy sits in each of the chip's 128 cores.
The block has one clock port, one synchronous reset, 16 scan chains and a supply mesh on M8 and
M9 that the chip feeds from bumps. It closes at 850 MHz (``core_clk`` 1.176 ns) at SS, 0.63 V,
100 C.

These notes describe release 2.3 (commit 508ad0c): a new full-layer design of release 2.2's
function with the select's passing guard (interface specification, Issue queue and Read lanes),
on release 1.2's outline, pins, RAM places and supply grid. The figures below come from its
release run (``make signoff`` from a fresh clone: ``signoff run`` and the own checks on the run's
final database, record "Release 2.3 run"), unless another run is named. What changed at the
boundary since release 2.2 is listed at the end.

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
159.84 um. Nothing of the block enters it: no row, cell or signal wire (floorplan check of the
release 2.3 run) and no supply shape (third pass's database, the present grid). The block's
database carries 30 reserved obstructions over the notch on every layer, which OpenROAD draws for
a polygon die. Signals use M1 to M7 and the supply mesh M8 and M9 over the whole L, which leaves
no layer for chip signals over the block.

.. figure:: ../runs/pictures/units_2_3.png
   :width: 600

   Units of the release 2.3 run's final database (commit 508ad0c), drawn by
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
given, from the low coordinate up. Positions are those of the release 1.2 development pass's
floorplan, and ``flow/pins.tcl`` places them from the outline and the RAM lines, so they hold
while those stay. Releases 2.0 to 2.3 keep them.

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

``clk`` carries ``core_clk`` (1.176 ns) in mode ``func`` and ``scan_clk`` (10 ns) in mode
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
     - 323.8
     - 328.5 to 370.4
     - 41.8
     - 38.8
     - -38.8 to -28.6
   * - FF
     - 181.6
     - 179.5 to 213.5
     - 34.0
     - 21.8
     - -21.8 to -11.5

These are the routed and extracted figures of ``scripts/clock_report.tcl`` over the 6,110 flops
of the release 2.3 run. The mean arrival is taken midway between early and late arrival. The
project's own skew bound is 5% of the period, rounded down to whole ps, which is 58 ps at
1.176 ns. The skew stays within it because each clock gate's branch is trimmed toward the register
tree (record "Clock gate branches against the register tree"). Sign-off's ``clocks`` check reads
36.3 ps of clock skew and a worst clock slew of 35.6 ps at TT against its 60 ps.

Every port budget counts from the block's mean register arrival (``at_mean_arrival`` in both
SDCs), not from the clock pin. The chip must therefore clock the registers on the other side of
each port at that mean arrival, about 324 ps after the edge at ``clk`` at SS and 182 ps at FF. The
port registers lie within 38.8 ps of the mean at SS, inside the 58.8 ps (5% of the period) that
sign-off allows a register on a port path.

.. list-table::
   :header-rows: 1

   * - ports (mode ``func``)
     - external delay (ps)
     - left inside the block (ps)
   * - ``disp_*`` in
     - 527
     - 609
   * - ``wk_*``, ``dvn_*``, ``kill_*`` in
     - 640
     - 496
   * - ``rfg_*`` in
     - 470
     - 666
   * - ``iss_*``, ``rfr_*`` out
     - 414
     - 722
   * - ``disp_ready`` out, ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 588
     - 548

The external delays are the specification's, and the ports without a budget of their own take half
the period. In mode ``shift`` every port has 5,000 ps on each side. Minimum delays are zero, so
no input may change before the mean register arrival. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every port is loaded with 3 fF. The block limits transition to 320 ps
and fanout to 32.

Each queue and dispatch's snoop has its own copy of the wakeup and kill registers, so every
``wk_*`` and ``kill_*`` pin feeds five flops across the L through its input buffer and repair
buffers. Sign-off finds no slew, capacitance or fanout miss at any corner.

Reset
-----

``rst_n`` is synchronous and active low, and it must be held low for at least four cycles. The
block has no synchronizer on it, so the chip must deliver it timed to ``clk`` within the 588 ps
input budget. It passes through two registers. The first stage clears ``disp_ready`` and every
valid output, and the second clears the control state, the dispatch throttle and its wait
included. With ``rst_n`` low in cycles 0 to k-1, ``disp_ready`` is first high in cycle k+3. The
cycle-by-cycle rules, the 64-cycle calendar hold after a reset of the block alone, and what happens
to micro-ops in flight are in the Dorris-IQ interface specification, section Reset. On the
release 2.3 run's final netlist every control output is known two cycles after reset
(``scripts/reset_xcheck.py``).

Since the reset is synchronous and every flop is a scan flop, ``rst_n`` does not disturb shift.

Scan
----

The 16 chains run from ``scan_in[c]`` to ``scan_out[c]`` and shift on ``clk`` while ``scan_en``
is high. ``scan_en`` is also the test enable of every clock gate, so shift reaches all 6,110
flops. A capture cycle is a functional cycle with ``scan_en`` low, and no separate capture mode is
constrained.

.. list-table::
   :header-rows: 1

   * - mode
     - clock on ``clk``
     - ``scan_en``
   * - ``func``
     - ``core_clk``, 1.176 ns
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
output, so a chain inverts once per flop. The chains of 381 flops invert and those of 382 do
not. In the release 2.3 run they lay as below.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - ``scan_out`` against ``scan_in``
   * - 1 to 7 and 9 to 15
     - 382
     - true
   * - 0 and 8
     - 381
     - inverted

The four flops of the dispatch throttle (T and its wait, two bits each) are scan flops on the
chains like every other register. Shift loads them from ``scan_in``, and a capture starts from the
values shifted in, as the interface specification gives in section Scan. Patterns made for release
1.3, whose throttle flops were on no chain and cleared by every shift cycle, do not carry over.

On the final netlist all 16 chains shifted with no error, 6,110 flops, with the 36 spare flops on
no chain (``scripts/scan_shift.py``). The read-lane arbiter's registered demand takes 24 flops
and its leading ports 20 (the three class counters, the leader's rank and its bound demand), and
the passing guard's pass counts 24 (three for each port).

Spare cells
-----------

The layout carries 396 spare cells in 36 groups, 38.3 um2, so that a later functional fix can be
made in metal alone. Release 2.3 uses none of them. ``flow/spare_cells.tcl`` inserts groups of
eleven cells after the chains are stitched at global placement, and the flow's detailed placement
legalises them with the rest. Every cell is LVT, the flavour of the flops and tie cells.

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
     - 5.24
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 36
     - 13.13
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 36
     - 1.58
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 36
     - 1.58
   * - total
     - 11
     - 396
     - 38.33

The units have no fences, so each unit's region is taken from its placed cells after global
placement. A cell belongs to a unit as in the unit picture above, except that each queue's
calendar is a unit of its own. The groups are shared out in proportion to the units' cell area,
at least one a unit. ``SPARE_GROUPS`` in ``flow/config.mk`` asks for 36, and the rounded shares
come to 36 (37 in releases 1.2 and 2.0, before the arbiter grew). Within a unit the groups are
spread by cutting its cells into parts of equal area, one group in a dense spot of each part. The
shares of the release 2.3 run, from its placement log:

.. list-table::
   :header-rows: 1

   * - unit
     - cell area (um2)
     - groups
     - cells
   * - issue queue 0
     - 1,117.7
     - 4
     - 44
   * - issue queue 1
     - 1,096.8
     - 4
     - 44
   * - issue queue 2
     - 1,144.2
     - 5
     - 55
   * - issue queue 3
     - 1,121.1
     - 4
     - 44
   * - calendar of each queue
     - 64.1 to 74.3
     - 1 each
     - 11 each
   * - dispatch
     - 2,097.9
     - 9
     - 99
   * - read-lane arbiter
     - 599.3
     - 2
     - 22
   * - issue stage
     - 881.6
     - 3
     - 33
   * - port registers
     - 143.0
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
  fix already clocked from a balanced leaf.
- The spare flops are on no chain, so the 16 chains keep their 6,110 flops and lengths.
- Gates and tie cells are dont_touch, so no repair resizes or removes them. The flops are not,
  since a dont_touch sink stops the tree builder.

A metal-only fix uses them in this way:

- The nearest group of the unit that the fix touches is found in the final database by name.
- Each pin that the fix uses is taken off the group's ``TIELO`` net and put on the fix's net, and
  the output is joined to its loads. Pins that stay unused keep their tie. OpenROAD refuses to
  rewire a dont_touch cell (ODB-0370), so the fix clears the flag on the cells it uses.
- A spare that the fix takes into the logic keeps its name, since sign-off's ``frozen`` check
  would count a renamed cell as one removed and one added. The checks that count ``spare_*``
  cells apart therefore count the used ones apart too.
- A spare flop can join a chain by rewiring its ``SI`` and ``SE`` and its neighbours' links,
  which is metal too. It changes the chain report that the tester reads.
- Only the changed nets are routed again, as in the ECO round. Sign-off's ``frozen`` check holds
  the layout to the released one, with no exception.

On the final database the floorplan check finds every spare input on its tie cell, every spare
flop clock on a clock net, no spare output loaded and no spare on a chain. The spares take
0.41% of the 9,239.9 um2 of placed logic. How the spares were first placed and what
they cost is recorded in "Spare cells at placement".

Dispatch throttle ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (commit d4e4bf2) added the dispatch throttle (interface specification, section
Dispatch throttle) as a change in metal alone on release 1.2's database. It took 60 of the 407
spares in 15 groups, routed 102 nets again and changed 13 mask layers (M1 to M7 and V1 to V6). Its
four throttle flops were spare flops on no chain, cleared by every shift cycle. ``make signoff`` at
commit d4e4bf2 builds release 1.3, its base and its ECO, and the ECO's patches, scripts and spare
mapping are kept in that commit. Release 2.0 builds the throttle from the RTL with the rest of
dispatch, so its flops are on the chains and every spare is unused.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. Its grid has M1 and M2
rails, straps on M5 to M7 every 10.8 um, and a mesh on M8 and M9 of 2.0 um straps every 6.48 um
(``VDD`` at x = 7.20 um plus multiples of 6.48, ``VSS`` at x = 3.96 um plus multiples of 6.48 on
M9). Each RAM has M5 straps across it and its own M6 and M7 straps up to the mesh. The grid is
release 1.2's.

The chip feeds the mesh from bumps on a 50 um lattice for each rail. Rows lie at y = 10, 60, 110
and 160 um, with ``VDD`` at x = 26, 76 and 126 um and ``VSS`` at x = 51, 101 and 151 um, wherever a
16 um pad fits inside the L. That gives 7 ``VDD`` and 7 ``VSS`` bumps on the 159.84 um box. A pad
lands on every M9 strap of its rail that it covers, and sign-off takes each bump as points 4 um
apart along those straps, 56 for ``VDD`` and 64 for ``VSS``. ``scripts/feed_points.py`` writes
sign-off's points from the box, and the floorplan check fails when they differ.

Sign-off puts the release 2.3 run at 41.29 mW on the testbench's workload at TT: 15.79 mW of
internal, 11.46 mW of switching and 1.24 mW of leakage power, plus the RAMs' stated 12.8 mW. By
group the RAMs take 13.85 mW, each the specification's 1.6 mW at 850 MHz plus its Liberty leakage,
and the clock 5.53 mW. The RAM share rests on the stated power and the RAM's typical-only view, so
the total is an estimate.

Static drop is judged by sign-off at TT, 0.7 V, on the same activity, with the same RAM power.

.. list-table::
   :header-rows: 1

   * - run
     - stated RAM power (mW)
     - VDD drop
     - VSS drop
   * - release 2.3 run
     - 1.6
     - 2.38% (16.6 mV)
     - 1.95% (13.6 mV)
   * - release 2.2 run
     - 1.6
     - 2.07% (14.5 mV)
     - 2.26% (15.8 mV)
   * - release 2.1 run
     - 1.6
     - 2.04% (14.3 mV)
     - 2.23% (15.6 mV)
   * - release 2.0 development pass
     - 1.6
     - 2.36% (16.5 mV)
     - 2.17% (15.2 mV)
   * - release 1.2 run, also release 1.3's base and ECO
     - 1.5
     - 2.47% (17.3 mV)
     - 2.06% (14.4 mV)
   * - release 1.1 run, 168.48 um box
     - 1.5
     - 1.33%
     - 1.42%

Each figure is taken on the run's own routed database and rests on the RAM's typical-only view,
so every figure in the table is an estimate. The grid and the bump rule come from the record
"Static drop: supply grid and bump map for the 3% limit".

The 3% limit is counted from the block's M9 feed points, so it covers only the block. In a chip
hierarchy the chip's grid, bumps and package add their own drop to the block's, and the 3% must
be shared between the levels. Release 2.3 takes 2.38% on ``VDD``, its worse rail, which
leaves 0.62% for the levels above it if the chip holds the total at 3%.

The drop map of the first 850 MHz development pass, on the same grid, is in
the record "Static drop map of the first development pass at 1.176 ns". Both worst points lie in
the upper-left arm on rails loaded by the clock buffers of queue 2's upper RAMs (``clkbuf_ram_8``
to ``clkbuf_ram_11``), the ``VSS`` one at the rail's end by the output buffer ``output926``
(66.88, 156.06) um, in the 10 um strip between the last core M5 strap (x = 59.05 um) and the
halo of the RAM column (from x = 69.05 um). The next core M5 strap would fall inside the halo and
is cut, so the M1 and M2 rails of the strip are fed from one side only. Release 2.0's
development pass put the ``VDD`` worst at ``clkbuf_ram_11`` (64.96, 139.05) um. Sign-off puts
release 2.3's worst points in the same strip, ``VDD`` at the arbiter's flop ``rf_arbiter.lane[90]``
(65.64, 103.41) um and ``VSS`` at the issue stage's flop ``issue_stage.iss_lane[78]`` (66.18,
121.50) um; the map was not drawn again. The rest of the drop,
about 10 mV, is common to the upper arm, whose one bump of each rail lies some 45 um away.

OpenROAD's analysis on a copy of that database shows what a grid change would gain. The copies
were not routed again, and no DRC or timing was run on them.

- One more M5 strap pair in the strip reads 1.78% on ``VDD`` and 1.68% on ``VSS``, which would
  leave the chip 1.22%. It crosses or crowds 72 routed M5 segments on 60 nets.
- No unused lattice site lies wholly inside the L, so an extra bump needs a pad across the
  block's edge. A ``VDD`` pad at (76, 110) um would read 1.89%.
- M8 and M9 are already at the deck's maximum width of 2.0 um.

Release 2.3 keeps the grid unchanged.

Views
-----

The hand-off views are written by ``make views`` from the final database into ``build/views``,
one OpenROAD session a corner. In the release 2.3 run the read-back placed the LEF and Liberty in
a small top, matched the LEF's 1,097 pins to the netlist's ports, and matched 1,529 port arcs to
the block's own timing within 1.44 ps at SS and 1.23 ps at FF (tolerance 2 ps; release 2.2 read
1.67 and 1.35 ps). Any table below that names an earlier release keeps that release's figures. It
fails on a moved pin and on a cut arc. The timing models have no OCV, and one clock-to-output arc
serves hold as well as setup.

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
  (218 ps typical plus 10%), against 722 ps inside the block;
- the RAM's 50 ps setup on the select cycle's read address;
- the RAM arcs in both Liberty views;
- the RAM power and the drop near the RAMs above.

Sign-off and own checks
-----------------------

Sign-off (``signoff run`` in ``make signoff``) passes 28 checks on the release 2.3 run's final database:
setup in ``func`` (+6.9 ps at SS, +216.1 ps at TT), hold (+8.9 ps at FF), the function against
the RTL and the synthesised netlist, routing, the deck, the layout trace, 41.29 mW on the workload
and 2.38% of static drop. The block synthesises to 53,722 cells, and sign-off counts 64,882 placed
cells and 9,278.2 um2 of cell area. The project's own checks pass on it for scan shift, reset,
clock skew and insertion, SLVT share (21.6% of cells), layer RC (R and C within 3.7% on M2 to M7
in the values that global route and placement read) and utilization on the L. The stage margins
miss at placement, the tree and global route. ``signoff/pending`` holds that item, dispatch's cell
count against its target and the synthesized cell count against the 52,500 that the project
reads as about 50,000.

The figures that rest on the payload RAM's typical-only model (its timing, its power and the drop
near it) are estimates.

Since release 2.2
-----------------

Release 2.3 differs from release 2.2 (commit 0982480) at the boundary in these ways:

- Each issue port has a passing guard (interface specification, Issue queue): after four grants
  past a ready but masked entry the port keeps to age order until it grants. The oldest ready
  micro-op of a port therefore issues after at most four younger ones on its port, each next grant
  coming within 64 cycles and the lane bound (Read lanes), so younger divides whose notices take
  its writeback slot can no longer keep it waiting for good. In traffic that masks ready entries
  ``iss_*`` and ``rfr_*`` can carry another order than release 2.2. Peak issue (8), sustained
  throughput (4.0), D0+5 for a lone micro-op with five or more lanes offered, the 7-cycle bound and
  the lane bound are unchanged.
- The mean register arrival is 323.8 ps at SS and 181.6 ps at FF (334.9 and 188.3 ps in release
  2.2). The chip's registers across each port follow it.
- The block has 6,110 chain flops instead of 6,086: chains 0 and 8 hold 381 and the others 382,
  and the tester takes the order and parity from the new chain report. The 36 spare groups are
  shared out differently among the units.
- The block draws 41.29 mW on the workload (41.44 mW in release 2.2), and the static drop reads
  2.38% on ``VDD`` and 1.95% on ``VSS`` instead of 2.07% and 2.26%.
- The outline, pins, RAM places, supply grid, bump map and clock are unchanged.
