Dorris-IQ flow
==============

Dorris-IQ is built flat in ASAP7 with OpenROAD-flow-scripts. The project's Makefile runs the
ORFS stages one by one with ``flow/config.mk`` and ``flow/backend.mk``, and our own scripts
come in through the ORFS hooks. Each stage reruns when the content of its inputs changes. A
script run at build time writes the technology set-up from the installed kit into
``build/tech``, and every stage reads its cell lists, layers and layer RC from there.

Runs are named by their records in ``runs/``, and setup figures are at the slow corner in mode
``func``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - ORFS steps
     - our scripts
   * - technology set-up
     - ``techsetup``
     -
     - ``scripts/techsetup.py``
   * - synthesis
     - ``synth``
     - Yosys with ``read_slang``, ``do-1_synth``
     -
   * - floorplan
     - ``floorplan``
     - floorplan, tap cells, supply grid
     - ``flow/pins.tcl``, ``flow/floorplan.tcl`` (scan swap, RAMs), ``flow/tapcell.tcl``, ``flow/pdn.tcl``
   * - placement
     - ``place``
     - global placement, resizing, detailed placement
     - ``flow/global_place.tcl`` (scan stitching, ``flow/spare_cells.tcl``), ``flow/detail_place.tcl``,
       ``flow/report_place.tcl``
   * - clock tree
     - ``cts``
     - clock tree synthesis
     - ``flow/cts.tcl``, ``flow/post_cts.tcl`` (RAM clocks, repair), ``flow/clock_trim.tcl``
   * - global route
     - ``grt``
     - global route and repair
     - ``flow/global_route.tcl``
   * - detailed route and fill
     - ``route``
     - detailed route, fill
     -
   * - finishing
     - ``final``
     - final report
     - ``flow/final.tcl``, ``flow/final_timing.tcl``
   * - ECO round and GDS
     - ``eco``
     - final report and GDS of variant ``eco``
     - ``flow/eco.tcl``
   * - sign-off
     - ``signoff``
     -
     - ``signoff run`` and the own checks

Synthesis maps to the SS libraries of all three flavours and keeps no hierarchy. Scan flops are
swapped in at the floorplan, stitched once after global placement and reordered after the tree. The routed variant ``base`` is
finished without a GDS. The ECO round reads its database and SPEF and writes the final database
and GDS in variant ``eco``, also when it has nothing to repair.

Technology set-up
-----------------

``scripts/techsetup.py`` reads the kit's ``config.mk``, the SS Liberty files, ``setRC.tcl`` and
``make_tracks.tcl``, and writes the lists and settings below. It stops when a dont-use pattern
matches no cell of the kit, when a chosen cell is also barred or missing from the kit's LEF, or
when a layer has no tracks or no RC.

.. list-table::
   :header-rows: 1

   * - item
     - set-up
     - kit or ORFS default
   * - Vt flavours
     - LVT, RVT, SLVT, with LVT primary (606 cells)
     - RVT alone
   * - dont-use
     - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``ICG*``, ``SDFL*``, ``DFFHQx4_*``, ``DFFLQ*``,
       ``DFFLQN*``, ``DFFASRHQN*``, ``DHL*``, ``DLL*`` (267 cells)
     - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*`` (243 cells)
   * - scan flops
     - ``SDFHx1`` to ``SDFHx4``, LVT
     - barred
   * - clock cells
     - ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f``, LVT (``CKINVDCx10`` and ``CKINVDCx20`` are
       listed but not given to the tree builder)
     - the builder's own choice
   * - hold buffer
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx2`` of the primary flavour
   * - tie cells
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - the same cells of the primary flavour
   * - fillers
     - ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10`` of each flavour; the flow
       overrides this with the fillers alone (below)
     - the same list
   * - tap cell
     - ``TAPCELL_ASAP7_75t_L``
     - the same cell of the primary flavour
   * - routing layers
     - signal M2 to M7, clock M4 to M7, adjustment 0.25 on M2 to M7; M8 and M9 carry supply only
     - the same
   * - tracks
     - the kit's ``make_tracks.tcl`` without its ``Pad`` line, with M7 at twice the kit's pitch
       (0.128 um)
     - the kit's file
   * - layer RC
     - M2 to M7 and placement's signal wire RC from ``flow/layer_rc_fit.tcl`` when it exists, else
       the kit's; M1 and vias from the kit; M8 and M9 resistance added; clock wires estimated on M5
     - the kit's ``setRC.tcl``

The dont-use list keeps every bar of the kit's stock list but one. The kit bars ``SDF*``, and the
set-up narrows that to ``SDFL*``, which frees the twelve ``SDFH`` scan flops (four drives in three
flavours). Every flop is swapped to ``SDFH`` and the repairs must be able to size it. The clock
gates stay barred, since they are instantiated only through the ``clock_gate`` wrapper. The
project's own bars add 36 cells: the ``DFFHQx4`` cells, which have no scan twin, falling-edge
flops, the flop with asynchronous set and reset, and latches.

The set-up is therefore not purely a removal of cells or a tightening of rules. It differs from
the kit in three ways:

- it frees the ``SDFH`` scan flops from the kit's stock dont-use list;
- it replaces the kit's RC estimate on M2 to M7, and placement's single signal wire RC, with the
  fit, and estimates clock wires on M5 in place of the kit's clock wire of 51.4 ohm/um;
- it gives M8 and M9 the resistance of the extraction rules, which the kit's RC file leaves out
  and the flow's own drop analysis needs.

The first is a flow default of the kit and the other two are estimates used inside the flow. None
of them touches the technology LEF, the DRC and LVS decks or the OpenRCX rules, so the
kit's decks apply unchanged. Global route later lowers the adjustment on M4 to M7 below the
set-up's 0.25 (below), which is also a flow setting and not a rule.

Settings by stage
-----------------

Each table lists what departs from the ORFS defaults or the kit's settings, with the reason and
the run that showed it. Where no run shows the reason, the table says so.

**Synthesis**

.. list-table::
   :header-rows: 1

   * - setting
     - value (default)
     - reason
     - run
   * - ``SYNTH_HDL_FRONTEND``
     - ``slang`` (Yosys reader)
     - the RTL is SystemVerilog with a package
     - every synthesis
   * - ``CORNER``
     - ``WC`` (``BC``)
     - map against the SS libraries at which the block closes
     - first synthesis
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc`` (kit adder map, none)
     - no run records the reason
     -
   * - ABC's buffers (``scripts/synthesis_buffers.py``)
     - taken out of ``1_2_yosys.v`` except at ports, then the netlist compared with ABC's pin by
       pin and bit by bit (kept in)
     - timing-driven global placement removes every buffer before it buffers with the wire known
       (RSZ-0026: 7,555 in release 1.1), so they never reached the placed design and only
       inflated the synthesized count
     - release 1.2 development pass: 6,861 of 58,040 cells taken out, 51,179 left
   * - scan swap (``scripts/scan_swap.tcl``)
     - every ``DFFHQN`` replaced by the ``SDFH`` of its drive and flavour as a new instance
     - ``scan_replace`` crashes on this kit; no run record holds the crash
     - first full pass: 6,266 of 6,266 flops on a chain

**Floorplan**

.. list-table::
   :header-rows: 1

   * - setting
     - value (default)
     - reason
     - run
   * - ``DIE_AREA``, ``CORE_AREA``
     - L polygons of a 159.84 um box, core margin 2.16 um (rectangles)
     - cell area plus RAMs at 46% of the L's core, the register file in the notch
     - release 1.2 development pass (7,266 um2 of logic without ABC's buffers); releases 1.0 and
       1.1 used 168.48 um from the first synthesis
   * - ``FOOTPRINT_TCL``
     - ``flow/pins.tcl`` (``place_pins``)
     - pins by edge from the plan, on M4 on vertical and M5 on horizontal edges, on track;
       ``place_pin -force_to_die_boundary`` would move a notch pin out to the bounding box
     - trial placement, placement 3; first full pass: 0 of 1,095 pins off their edge
   * - ``POST_FLOORPLAN_TCL``
     - scan swap, then ``flow/macros.tcl`` (macro placer)
     - each RAM next to its issue port's pins, found by tracing ``rdata_out[0]`` to
       ``iss_payload``; every RAM pin centred on its M4 and M5 tracks, or FLW-0915 stops the
       floorplan
     - first full pass: 608 lower RAM pins 12 nm off track (DRT-0419), 2,986 of 12,589
       router violations in their strip
   * - RAM orientation (``flow/plan.tcl``)
     - every RAM upright, pin edge west; the lower arm's four in a row 16.848 um apart
     - the RAM pins are 0.024 um squares 0.096 um apart on M4, and each needs about 0.083 um of
       M4 for the layer's minimum area, which a turned RAM's pins, sharing one track, cannot have
     - fourth full pass: 2,812 of 6,254 router markers after the second iteration on the turned
       RAMs' pin row, one at the upright RAMs
   * - ``MACRO_ROWS_HALO_X``, ``_Y``
     - 2.16 um (2 um)
     - the RAM channel equals the halo, so no sliver of row is left beside a RAM
     - no run record
   * - ``PDN_TCL``
     - ``flow/pdn.tcl`` (kit grid M1, M2, M5, M6)
     - M1 and M2 rails, M5 to M7 straps every 10.8 um, M8 and M9 mesh 2.0 um wide every
       6.48 um, each RAM with its own M6 and M7 straps every 3.84 um
     - grid study: 3.91% and 2.97% with the first pass's grid, 1.21% and 1.25% with this one

**Placement**

Timing- and routability-driven global placement are the ORFS defaults and are stated only for
clarity. Placement on 8 threads repeats to the byte (fifth full pass).

.. list-table::
   :header-rows: 1

   * - setting
     - value (default)
     - reason
     - run
   * - ``PLACE_DENSITY``
     - 0.52 (0.60)
     - near the core's mean cell density, so that the inside corner does not gather the cells
       and the router's end-of-line markers
     - route markers: 1,386 of 12,589 first-pass markers within 15 um of the corner; fifth
       pass: placement at -74.2 ps, repaired to +37.9 ps after the tree
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/global_place.tcl``: ``scripts/scan_stitch.tcl``, then ``flow/spare_cells.tcl``
     - 16 chains of equal length stitched by location, in bands of 10.8 um taken in alternate
       directions; no chain ends on a port register
     - first full pass: 16 of 16 chains shift on the routed netlist
   * - ``SPARE_GROUPS``
     - 36 (project variable)
     - groups of eleven tied spare cells for a metal-only fix, inserted after the stitch and shared
       out over the units by cell area (integration notes, section Spare cells)
     - spare cells at placement: 396 cells placed legally, placement +50.8 ps against +48.7 ps in
       release 1.1
   * - ``POST_DETAIL_PLACE_TCL``
     - ``flow/detail_place.tcl``
     - the ORFS detailed placement step reads the kit's ``setRC.tcl`` over the set-up's RC,
       which is read again here; then setup repair with ideal clocks, legalisation and the
       stage's report written again
     - no run record for the RC; the repair below
   * - ``PLACE_SETUP_MARGIN``
     - 10 ps (project variable; no repair at placement by default)
     - the tree's repair starts from a met design; the 10 ps leave room for the legaliser's moves
     - eighth pass -53.1 ps at placement without it (kit's RC); first release attempt +10.3 ps
       with it, after 4 resizes; release run +10.7 ps after 8
   * - placed-path report
     - ``flow/report_place.tcl``
     - timed as sign-off reads mode ``func``, with ``scan_en`` at 0; RAM address,
       ``rfr_*`` and wakeup tree sections
     - trial placement

**Clock tree**

.. list-table::
   :header-rows: 1

   * - setting
     - value (default)
     - reason
     - run
   * - clock wire RC (``flow/cts.tcl``)
     - M5 (kit clock wire 51.4 ohm/um)
     - the tree is routed on M4 to M7, and the kit's value against 19 ohm/um on M5 makes the
       builder insert far more delay than it needs
     - no run record
   * - RAM clock pins (``flow/cts.tcl``, ``flow/post_cts.tcl``)
     - taken off the net before the tree, each on its own copy of the nearest leaf buffer after it
     - the builder puts macros on a tree of their own, clocked well before the flops that
       launch into them
     - first full pass: RAM clock pins 13.9 to 37.7 ps before the flops' mean arrival at SS
   * - ``CTS_ARGS``
     - sink clustering within 25 um (50) and of at most 16 flops, clock net repair, balanced
       levels, ``-apply_ndr none``, the set-up's buffers
     - a diameter of 25 um brings the free flops within 6 ps of the gated ones; with clusters of
       up to 32 the H-tree stopped after three levels on a spread placement, and one level-3
       buffer drove 21 leaves over 95 um; the builder's own rule on the root nets can stop
       ``repair_timing`` with ODB-0445, and the tree routes with the default rule
     - clock tree study: skew 71.9 to 49.7 ps on the third pass's placement; fifth pass 84.0 ps
       with clusters of 32, sixth pass 39.0 ps with 16 (placement estimate)
   * - trunk flops (``flow/post_cts.tcl``)
     - a flop that the builder leaves on a net that also drives tree buffers hangs on the nearest
       leaf net
     - such a flop is clocked a level early: in the fifth pass two of them came 22 ps before
       every other flop
     - clock skew of the fifth pass; sixth pass: the same two flops moved 9 and 13 um
   * - scan reorder (``scripts/scan_reorder.tcl``)
     - each chain restitched after the tree, flops grouped by clock leaf and leaves by parent
     - links between flops of different leaves carried nearly all the hold buffers on shift paths
     - clock tree study: hold buffers 5,068 to 2,159, 530 of them on shift links (3,652)
   * - RAM clock feed (``flow/post_cts.tcl``)
     - the RAM clock buffers hang on a copy of the level-2 tree buffer above their leaf
     - hung on the tree buffer's own net, they lengthened it to 106 um and made its flops 20 ps late
     - clock tree study
   * - gate branch trim (``flow/clock_trim.tcl``)
     - each clock gate's branch moved a stage at a time, in four rounds, toward the free flops' mean
       arrival at SS plus 10 ps: a ``BUFx4`` of its own ahead of an early gate, a late gate hung on
       the input net of its driver
     - the builder balances gates only in whole delay buffers from its own estimate, and put 0 to
       4 ahead of each gate; the gates alone spread over 72 ps; routing delays the register
       tree's long trunk some 20 ps more than the gates' short branches
     - clock trim study: 71.9 to 48.5 ps on the via C pass's tree (placement estimate); release
       1.1: 52.2 ps routed, against 77.5 ps on the same placement without the trim
   * - ``SKIP_CTS_REPAIR_TIMING``
     - 1 (0)
     - repair runs in ``flow/post_cts.tcl``, after the SDC is read again against the built tree,
       since the port budgets count from its mean arrival
     - first full pass
   * - ``SETUP_SLACK_MARGIN``
     - 55 ps (0)
     - routing lost 31.7 ps against global route in the first pass and 23.8 ps in the eighth
       with the first fit (35 ps held then); with the refit, whose C on M2 and M3 is some 11%
       lower, it lost 49 ps, so the margin is that loss and 6 ps
     - first full pass; eighth pass; first release attempt: +34.6 ps at global route, -14.5 ps
       routed; release run: +55.4 ps at global route, -5.1 ps routed (the loss rose to 60.5 ps)
   * - ``SLEW_MARGIN``
     - 10% (0)
     - ``repair_design`` keeps 10% below each slew limit, since global route's estimate showed none
       of the routed slew violations
     - first release attempt: 4 slew violations on the routed database
   * - ``HOLD_SLACK_MARGIN``
     - 15 ps (0)
     - covers the hold that routing costs: in the first pass hold fell from +11.3 ps at global
       route to +2.5 ps routed, and sign-off read +5.4 ps; the ECO round repairs to 3 ps on the
       extracted parasitics; it holds in mode ``shift`` too
     - first full pass
   * - mode ``shift`` (``SHIFT_SDC_FILE``, ``flow/shift_hold.tcl``)
     - a hold pass of its own under ``constraints/shift.sdc`` after the hold repair in ``func``,
       with ``scan_en`` held at 1 on the scan flops' SE pins rather than at the port; func's
       constraints are read back after it
     - the repairs time ``func`` with ``scan_en`` at 0, as sign-off does, so the scan links'
       hold in ``shift`` needs a pass of its own (see "Scan enable and mode shift" below)
     - release 1.2 development pass
   * - ``SHIFT_HOLD_MARGIN``
     - 8 ps (project variable)
     - the shift pass cannot see func's paths, so each buffer it adds on a shared path costs
       func's setup; 8 ps is about the hold that routing cost in the first pass
     - release 1.2 development pass: at 15 ps the pass added 175 buffers after the tree, some on
       the dispatch inputs' paths, and func's setup fell from +58.5 to +35.2 ps
   * - ``SETUP_REPAIR_ITERATIONS``
     - 200 (project variable)
     - each setup move retimes the wakeup fan-out cones, some ten seconds a move
     - second full pass: 998 cells resized in 18 minutes

**Global route**

.. list-table::
   :header-rows: 1

   * - setting
     - value (default)
     - reason
     - run
   * - layer adjustment (``flow/global_route.tcl``)
     - 0.55 on M2, 0.40 on M3, 0.15 on M4 to M7 (0.25 everywhere)
     - 0.25 everywhere left M2 and M3 at 47% usage with M6 and M7 nearly empty, and the router's
       violations lay on M2 and M3; set after placement so that the placer does not read it
     - first full pass, global route trial: 39% less wire on M2 and 17% less on M3, no
       overflow; second pass: 30,520 violations after the router's first iteration against 38,204
   * - clock nets
     - the default rule (the stock tree gives its root nets double spacing)
     - a doubled width is off the kit's width tables and leaves non-rectangular joints at vias
       and pins; double spacing on the trunk made the router 1.8 to 2.3 times slower
     - route markers: with doubled width, 1,903 of the 2,390 one-rectangle markers lay on trunk
       nets; router time: a window of the sixth pass took 7.9 against 14.2 CPU minutes for two
       iterations without the spacing rule, with 10 violations left against 16
   * - ``GLOBAL_ROUTE_ARGS``
     - 50 congestion iterations, report every 10 (30, every 5)
     - no run records the reason
     -
   * - repair after global route
     - bounded setup repair, then full hold repair in ``func``; the changed nets routed, then the
       hold pass in ``shift``
     - the flow's single repair call is split so that setup stays bounded as after the tree; the
       shift pass estimates every net again from its route
     - first full pass: 231 cells resized, 10 nets left over the slew limit
   * - via C (``flow/via_capacitance_fit.tcl``, written by ``scripts/via_capacitance.py``)
     - each layer's C raised by the via C of its cuts per micron of wire, 6 to 21% (the set-up's
       wire C)
     - the estimate carries no via C, and ``set_layer_rc -via -capacitance`` changes nothing;
       vias hold 11.8% of a routed net's C, so routing lost about 60 ps on nets with many sinks
     - ``via_capacitance_pass``: on the same tree, +58.5 ps at global route and +36.1 ps routed,
       against +55.1 and -7.4 ps without it
   * - via R (``flow/via_resistance.tcl``)
     - each via at 2.3 times the set-up's resistance (V1 to V3 39.6, V4 and V5 27.1, V6 and V7
       18.9, V8 14.5 ohm)
     - the router bends nets of many sinks between M2 and M3 every 1.8 um or so, so their routed
       path to the critical sink crosses 22.7 vias against the estimate's 8.4, with 26% more R
     - ``route_loss_850``: on the first development pass at 1.176 ns the 50 worst endpoints lost
       12.4 ps on average after global route's repair; with the factor the estimate is within
       2.5 ps of the routed slack there, and 4.1 ps on release 1.2's database

**Detailed route and fill**

.. list-table::
   :header-rows: 1

   * - setting
     - value (default)
     - reason
     - run
   * - ``DETAILED_ROUTE_ARGS``
     - markers written after every iteration, no iteration bound (64)
     - ``scripts/route_markers.py`` maps each iteration's markers on the floorplan
     - first pass bounded to two iterations (12,589 left), second pass stalled at 9,284 after
       three; fourth pass 6,254 after two, stopped on the turned RAMs' markers
   * - ``ROUTE_CORES``
     - 14 threads for the router alone (the ECO round's router too)
     - the router's result depends on its thread count, so a rerun must use the same count, and
       two routers do not fit in the machine's memory together
     - first and second full pass: 22 to 27.2 GB at the peak on 8 and 14 threads; no run
       compares thread counts
   * - ``FILL_CELLS``
     - ``FILLERxp5`` and ``FILLER`` of all three flavours (the set-up's list with decaps)
     - each flavour's implant needs fillers of its own, and decaps placed after routing can break
       spacing to the routed wires
     - first full pass: DPL-0050 with the LVT fillers alone

**Finishing and ECO round**

.. list-table::
   :header-rows: 1

   * - setting
     - value (default)
     - reason
     - run
   * - ``PWR_NETS_VOLTAGES``, ``GND_NETS_VOLTAGES``
     - empty (the flow's drop analysis)
     - sign-off judges the static drop from the bump sites, and the flow's analysis would feed
       every top strap
     - grid study
   * - ``flow/final.tcl``
     - M8 and M9 resistance; the reserved obstructions over the notch kept
     - PSM-0021 without the resistance; the flow's clean-up before the DEF stopped with
       ODB-1111 on the 30 obstructions that OpenROAD draws over the notch
     - first full pass
   * - ``flow/final_timing.tcl``
     - the extracted SPEF read for each corner
     - the stock report reads it once; per corner it matches sign-off
     - first full pass: -31.6 ps here, -31.5 ps by sign-off
   * - ECO round (``flow/eco.tcl``)
     - repair on the routed database from variant ``base`` with its extracted parasitics, to
       12 ps of setup and 3 ps of hold, without pin swaps, buffer removal or gate cloning, with
       the hold pass in ``shift`` after the repair in ``func``; the routed database judged in
       both modes before the round decides whether there is anything to repair;
       unchanged cells locked; the wires of the changed nets destroyed and only those nets
       routed again; the round stops, naming the pin or net, if the router fails, a net is left
       unrouted or a violation is left, and never routes the whole design
     - routed wires must stay on the pins they reach, and a round that routes the whole design
       again (release 1.0) moves every wire and leaves no path for a later metal-only change
     - first release attempt: DRT-1231 in the incremental route, not seen again in five attempts
       to reproduce it (``eco_incremental``); release run: full reroute, +12.8 to +6.05 ps;
       first pass with the register copies: -7.4 ps, 23 cells and 74 nets, 0 violations after
       four iterations, +12.1 ps after the route and +12.1 ps by sign-off
   * - the ECO round's slew and capacitance judgement (``electrical_violators`` in
       ``flow/eco.tcl``) and ``ECO_CAP_MARGIN``
     - ``report_check_types -verbose`` in each corner, slow and fast, counting the corners that
       show a violation; ``repair_design -cap_margin 5`` with ``scan_en`` free
     - OpenSTA's ``sta::max_capacitance_violation_count`` and its slew twin read the slow corner
       alone, while sign-off holds the same 23.04 fF limit at TT and FF, where ASAP7's pin
       capacitance is some 4% higher; the margin keeps a repaired net below the limit in every
       corner
     - third release 1.2 development pass: one pin at 22.75 fF at SS, 23.12 at TT and 23.70 at
       FF, SIGNOFF FAIL; fourth pass: one corner seen, one cell changed, two nets routed again,
       SIGNOFF PASS (``area_pass_1_2_routed``)

**Sign-off**

``make signoff`` runs ``signoff run signoff/dorris_iq.toml`` on the final database of the ECO
round, then the project's own checks. Sign-off compares its figures with ``runs/signoff.csv``
within 2%. ``make record`` runs it with ``--record`` and writes that file instead, after a change
that moves the figures, so that a release run from a clean clone is compared with the development
run of the same design. ``-D variant=base`` judges the routed database before the
round. The RAM is judged with the kit's Liberty view without its internal power
(``scripts/ram_power_view.py``), because that view charged about 4.4 mW a RAM on top of the
stated 1.5 mW, and each RAM drew 5.94 mW in the first pass (grid study).

Scan enable and mode shift
--------------------------

Sign-off holds ``scan_en`` at 0 in mode ``func`` and at 1 in mode ``shift``, which it times at
100 MHz on ``scan_clk``. Up to release 1.1 the flow left ``scan_en`` free at the core clock, so that
one SDC gave the shift paths hold repair. Its repairs then built an 800 MHz tree for a pin that is
constant in both modes, and in release 1.1 global route's repair stopped on a clock gate's test
enable.

The flow now reads ``constraints/func.sdc`` as sign-off does, with ``scan_en`` at 0, in every repair.
After each hold repair in ``func`` (after the tree, at global route and in the ECO round),
``flow/shift_hold.tcl`` writes the constraints in force, reads ``constraints/shift.sdc``, repairs
hold, and reads the func constraints back. Each pass logs func's setup and hold before and after
it (FLW-0972), so a pass that moves func's timing shows in the stage's log.

Note that OpenSTA passes no rising edge through a clock gate whose SE is held at 1. With
``scan_en`` held at the port, every flop behind one of the 92 gates would go untimed in the pass,
while sign-off times it. The pass therefore holds the scan flops' SE pins at 1 and leaves the
gates' SE free. It stops the stage unless every gated flop's SI has a hold check, and
``scripts/test_checks.py`` (group ``shift``) shows it stop with ``scan_en`` held at the port.

With ``scan_en`` held at 0, ``buffer_ports`` and ``repair_design`` skip its net, and the first
release 1.2 development pass reached global route with the enable's 6,131 loads on the port and
45 ns of slew. ``flow/scan_enable.tcl`` therefore lifts the case analysis for ``repair_design``
alone and sets it again after it: at global placement, after the scan stitch and the spare cells,
it builds the tree with the flow's slew and capacitance margins, and global route and the ECO
round repair the tree again against their own parasitics. A tree built at placement without the
margins left 22 SE pins up to 4.8 ps over the 320 ps limit after detailed placement. The timing
repairs still see ``scan_en`` at 0.

The pass cannot see func's paths, so a buffer that it adds on a path func shares costs func's
setup. The SDFH flops keep an unconditional hold check on D, so the dispatch inputs' paths to D
are timed in shift too. At func's 15 ps margin the first pass after the tree added 175 buffers to
shift paths that already held +11.4 ps, some of them on those input paths, and func's setup fell
from +58.5 to +35.2 ps. The pass therefore repairs to its own margin of 8 ps
(``SHIFT_HOLD_MARGIN``), and the ECO round to 3 ps on the extracted parasitics.

Layer RC correlation
--------------------

``scripts/layer_rc.py`` extracts the routed database with OpenRCX and the kit's rules, fits each
layer's resistance and capacitance per micron over the signal nets (clock and non-default nets
left out), and judges against that fit the values that the stages read. The target is 5% on M2
to M7, in R and in C. The stages take their values from three places, and the check judges each:

- The set-up in force (``build/tech/layer_rc.tcl``, written from ``flow/layer_rc_fit.tcl``) is
  judged per layer. The clock tree reads M5 from it (``set_wire_rc -clock -layer M5``).
- Placement reads one ``set_wire_rc -signal`` for every layer. It is judged against the fit
  weighted by routed length on M2 to M7.
- Global route reads ``flow/via_capacitance_fit.tcl``, in which ``scripts/via_capacitance.py``
  adds each layer's share of the via C to the wire C. The file records the wire R and C that it
  was folded from. The check judges those and the R that the file sets, and shows the folded C
  without judging it, because the fit gives the vias' C terms of their own.

The fold must come from the set-up in force. The check fails when a recorded wire R or C differs
from the set-up on any layer, and when the fold file is missing or holds a line that it cannot
parse. After a refit of ``flow/layer_rc_fit.tcl`` the fold is therefore written again over the
per-net table of the routing that the refit came from, before the next run that is judged::

   python3 scripts/via_capacitance.py build/checks/layer_rc/nets.tsv --setup flow/layer_rc_fit.tcl \
     --source "ROUTED DATABASE" --write flow/via_capacitance_fit.tcl

The before-fit figures come from the first full pass (``base/6_final.odb``, 64,414 nets),
against the kit's values. The first fit came from that pass's routing and served the second to
eighth passes; on the eighth pass's routing it missed C by up to 12.3% (M2), since the extracted C
per micron moved with the routing (M2 from 0.1705 to 0.1518 fF/um). The fit in
``flow/layer_rc_fit.tcl`` now comes from the seventh and eighth passes' routing together
(commit e72d797), and ``--bootstrap 20`` over their nets moved each layer's C by 0.5 to 0.9% on M2
to M5, 1.8% on M6 and 3.0% on M7. The wire and before-fit columns are the first pass's. The
after-fit errors come from the release run (``eco/6_final.odb``, 60,850 nets), the first pass
routed with this fit, and from the first pass with the register copies, routed with M7 at its
neighbour share (below), and from release 1.1.

.. list-table::
   :header-rows: 1

   * - layer
     - wire, first pass (um)
     - R before (ohm/um)
     - R extracted (ohm/um)
     - R error before
     - C before (fF/um)
     - C extracted (fF/um)
     - C error before
     - error after the fit, release 1.0 run
     - error, copies pass
     - error, release 1.1
   * - M2
     - 107,272
     - 46.23
     - 29.73
     - 55.5%
     - 0.1845
     - 0.1705
     - 8.2%
     - R 0.0%, C -3.6%
     - R 0.0%, C -0.4%
     - R +0.1%, C -0.6%
   * - M3
     - 194,994
     - 36.33
     - 31.30
     - 16.1%
     - 0.1540
     - 0.1604
     - -4.0%
     - R 0.0%, C -1.1%
     - R 0.0%, C -2.0%
     - R 0.0%, C -1.6%
   * - M4
     - 113,202
     - 20.31
     - 18.00
     - 12.8%
     - 0.1894
     - 0.1829
     - 3.6%
     - R 0.0%, C +2.2%
     - R 0.0%, C -0.3%
     - R 0.0%, C -1.2%
   * - M5
     - 50,814
     - 19.30
     - 18.98
     - 1.7%
     - 0.1716
     - 0.1440
     - 19.1%
     - R 0.0%, C +1.5%
     - R 0.0%, C -0.2%
     - R 0.0%, C +1.2%
   * - M6
     - 16,214
     - 11.86
     - 11.86
     - 0.0%
     - 0.1761
     - 0.1744
     - 1.0%
     - R 0.0%, C +1.4%
     - R 0.0%, C +1.5%
     - R 0.0%, C +0.7%
   * - M7
     - 2,280
     - 12.53
     - 12.50
     - 0.3%
     - 0.1470
     - 0.1539
     - -4.5%
     - R 0.0%, C -8.3% (miss)
     - R +0.1%, C +14.9% (miss)
     - R 0.0%, C +4.6%

Before the fit M2 to M5 missed the target and M6 and M7 met it. With the pooled fit every layer
meets it in R, and M2 to M6 meet it in C, on the release run and on the first pass with the
register copies (``copies_pass``, within 2.0%). M7 does not. Its C per micron follows the share of
its wires that have another net's M7 on the adjacent track: on the release run's routing a lone
M7 wire had 0.154 fF/um and each micron of neighbour added 0.060 fF, while the M8 straps above
cover 62% of every M7 wire alike and move nothing (``layer_rc_m7``). The pooled fit also traded
M7's few microns against the V6 vias that end every M7 wire. M7 was therefore set at the release
routing's 0.473 neighbours per micron, 0.1750 fF/um, which read within 1.3% on both of that run's
routings. The copies pass, routed with that value, had 2,183 um of M7 at 0.339 neighbours per
micron, and M7 read 0.1522 fF/um pooled and 0.1569 at its share, so the set-up is 14.9% high. The
via C pass, routed again from the same tree, had 0.377 neighbours per micron and read +10.7%, and
the first release run of 1.1 repeated it. Release 1.1, with the clock trim, had 2,571 um of M7 at
0.500 neighbours per micron and read +4.6%, inside the target. M7 carries under 1% of the wire,
where the router places a few long vertical nets near the corner of the RAM row and column, and
how it bundles them sets the C. A value fitted at one share therefore meets the target only on
routings near that share: it passes in release 1.1 and would miss again at the development passes'
shares. Three more figures from the same check are worth knowing on the next block:

- Placement estimates every wire with a single signal RC. The kit's, 32.32 ohm/um and
  0.1733 fF/um, was 25.2% and 4.0% above extraction over all layers on the first pass; the fit
  now sets it (24.73 ohm/um and 0.1574 fF/um), and the release run extracted 24.81 ohm/um and
  0.1575 fF/um (-0.3% and -0.1%). The check judges this figure.
- The via resistances fit 1.7 to 4.9% above the kit's (V1 17.5, V2 17.7, V3 17.8, V4 12.3,
  V5 12.3 and V6 8.6 ohm). The set-up keeps the kit's.
- The estimate was pessimistic in R on M2 to M4, yet global route was 31.7 ps optimistic on the
  select loop in the first pass, and 60.5 ps in the release run with the layer values within
  3.6%. On the release run's worst path, 53 of the 67 ps that the data path lost lie in the wire
  delay of three buffers that drive 7 to 26 sinks of the wakeup tag fan-out (the release run's
  record). A net-by-net comparison of the estimate from the stored guides with the routed SPEF
  (``scripts/route_loss.tcl``, ``route_loss_release``) puts 45% of the loss in the resistance to
  the sink, 32% in routed C above the layer RC and 23% in input slew. Routed wires are 10 to 19%
  shorter than their guides but carry 1.4 to 2.5 times their vias. The vias hold 11.9% of the
  design's C (0.001 to 0.133 fF a via from V1 to V6), and the estimate carries none of it:
  ``set_layer_rc -via -capacitance`` leaves its parasitics unchanged (``via_capacitance``). So
  the per-micron values meet OpenRCX on the wire alone, and the estimate of a net with many
  sinks and vias is low in C and in R.

Release 1.2's outline
~~~~~~~~~~~~~~~~~~~~~

The 159.84 um L packs the same wires closer. On the second release 1.2 development pass
(runs/area_pass_1_2_routed.rst), the fit above missed C on two layers. M5 read +7.0%: it had
68,834 um of wire, extracted at 0.1505 fF/um against the set 0.1610. M7 read +18.4%: it had
4,340 um at 0.393 neighbours per micron, and its pooled fit gave 0.1478 fF/um against 0.1750.
R stayed within 0.1%, and C on the other layers within 1.7%. At this share M7's value would be
0.1570 fF/um, but the pooled fit that judges it reads 0.1478 on the same data, which is 6.2%
lower. Writing M7 at its share would therefore fail the check on the very routing it came from.
``flow/layer_rc_fit.tcl`` therefore takes M5 and M7 from that pass's routing, with M7 from the
pooled fit (``scripts/layer_rc.py --refit M5 M7 --m7 pooled``). The bootstrap over 40 draws of the
nets moves C by 0.9% on M5 and 3.4% on M7. Global route's via C
(``flow/via_capacitance_fit.tcl``, fitted by ``scripts/via_capacitance.py``) was fitted again from
the same routing over the new wire C. It puts 12.4% of the routed C on vias.

M7 was fitted again from the first 850 MHz development pass's routing (0.1478 to 0.1750 fF/um,
the value of the passes before release 1.2). With some 1,450 um of wire its fit moves between
routings.

On release 2.1's routing (runs/release_2_1.rst, the same figures as its development pass) both
layers miss again. M5 has 69,090 um of wire, extracted at 0.1600 fF/um against the set 0.1505
(-6.0%), so the value taken from the second release 1.2 development pass did not hold on the
next routing. M7 has 2,632 um at 0.304 neighbours per micron, extracted at 0.1512 against 0.1750
(+15.8%; its environment fit gives +9.5% at that share). R is within 0.2% on every layer and C
within 3.0% on M2, M3, M4 and M6. A refit from this routing changes the technology set-up and so
reruns every stage; it was not made for release 2.1. The sparse M7 tracks and the joint refit
below brought the set-up within the bound on release 2.2's routing.

Sparse M7 tracks and the joint refit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M5 value from the second release 1.2 development pass held within 3% on the routings of
release 1.2, both 850 MHz development passes and release 2.0. It missed only after the read-lane
repair, which added the arbiter's logic at the inside corner. M5's C per micron follows the share
of its wire that has another net's M5 on the adjacent track. On release 2.1's routing a lone M5
wire has 0.109 fF/um and each micron of neighbour adds 0.072 fF, at 0.718 neighbours per micron.
By region of the L:

.. list-table::
   :header-rows: 1

   * - region
     - M5 wire (um)
     - neighbours per micron
     - C (fF/um)
   * - inside corner
     - 27,740
     - 0.779
     - 0.1629
   * - left arm
     - 22,193
     - 0.704
     - 0.1596
   * - lower arm, RAM row
     - 19,157
     - 0.648
     - 0.1461

M5 therefore follows the design's content in the corner, and the next routings of this design are
judged against the value of release 2.1's routing (0.1600 fF/um, bootstrap spread 0.9% over 40
draws of the nets).

M7 was different. Its pooled C ranged from 0.1478 to 0.1757 fF/um over the routings listed above, at
0.30 to 0.50 neighbours per micron, and no single value lies within 5% of both ends. On release
2.1's routing 62% of its wire runs in the long vertical nets beside the RAM column (0.18 neighbours
per micron) and 30% in a bundle of dispatch input and hold buffer nets along the left edge (0.61
neighbours per micron). How many of the latter the router sends up to M7 sets the share. The set-up
generator therefore keeps every other M7 track (0.128 um pitch), so that no signal wire has a
neighbour at the kit's spacing, and M7 is set at a lone wire's C. A neighbour at twice the pitch
adds 0.0076 fF per micron. On a routing with the sparse tracks the check should show close to 0 M7
neighbours per micron, and a larger share means that the tracks did not take. Global route on
release 2.1's database with the sparse tracks halved M7's capacity (380,229 to 187,365) and moved
31% of its demand (4,547 to 3,138), mostly to M6, with no overflow on any layer and 0.02% less wire.
Global route's via C was fitted from the same routing over the wire C of that time.

The first routing with these tracks, the leading-port pass (runs/leading_port_pass.rst), had 3,030
um of M7 at 0.000 neighbours per micron, so the tracks took. Its lone-wire C read 0.1346 fF/um,
5.7% below the value then set (0.1422, the intercept of release 2.1's fit with its neighbour
term), and M2 read -4.5%. M2 to M4, M6 and M7 are now set from the two routings fitted together
(``scripts/layer_rc.py`` with both per-net tables, ``--refit M2 M3 M4 M6 M7 --m7 lone``, 125,093
nets). M7 takes the joint lone-wire intercept, 0.1381 fF/um (bootstrap spread 1.7%), which lies
+2.6% from the leading-port pass's lone value and -2.9% from release 2.1's; on the leading-port
pass's routing every layer then reads within 2.6%. M5 keeps release 2.1's value (0.1600 fF/um,
-0.7% on the leading-port pass), since it also sets the clock tree's wire estimate
(``set_wire_rc -clock -layer M5``), and set_wire_rc -signal is kept, so placement and the tree see
the same estimate as in that pass. The check's own tests hold a table of each routing's values: the
set-up must meet both, and release 2.1's M7 value alone must miss the leading-port pass's.

This refit reached no stage's estimate in the release 2.2 run. Placement read set_wire_rc -signal
and the tree M5, both kept, and global route read a fold written on release 2.1's routing over the
wire C of the set-up before the refit (M2 0.1510, M4 0.1755, M7 0.1422 fF/um). That run therefore
repeated the leading-port pass stage by stage: the same global route (639,822 um, setup +11.8 ps
after repair) and the same detailed route (515,614 um, 761,939 vias).

On that routing (runs/release_2_2.rst) the set-up reads within 2.6% in C and 0.1% in R on M2 to M7,
with M2 -1.1%, M3 -0.5%, M4 0.0%, M5 -0.7%, M6 +0.2% and M7 +2.6% (3,030 um at 0.000 neighbours
per micron). set_wire_rc -signal reads +0.8% in R and -2.0% in C. Global route's M7 was folded from 0.1422,
which is +5.7% against the 0.1346 extracted, so the target is not met in the values that the run
used, and it stands in ``signoff/pending``.

The fold is now written from the set-up in force over the release 2.2 run's per-net table (63,315
nets), where the vias hold 10.6% of the C. Its wire values then read as the set-up above, and
global route reads:

.. list-table::
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - wire C (fF/um)
     - C with via C (fF/um)
   * - M2
     - 29.74
     - 0.1563
     - 0.18525
   * - M3
     - 31.27
     - 0.1445
     - 0.16612
   * - M4
     - 18.01
     - 0.1809
     - 0.19454
   * - M5
     - 18.98
     - 0.1600
     - 0.17044
   * - M6
     - 11.86
     - 0.1680
     - 0.18917
   * - M7
     - 12.49
     - 0.1381
     - 0.15216

The release 2.3 run routed with this fold (runs/release_2_3.rst), and on its routing every
judged value is within 5%: the set-up and global route's wire values read M2 +0.8%, M3 -2.6%, M4
+1.4%, M5 -0.8%, M6 +0.4% and M7 -3.7% in C (4,160 um of M7 at 0.000 neighbours per micron) and
within 0.1% in R, and placement's set_wire_rc -signal reads +0.6% in R and -1.8% in C.

Setup margin per stage
----------------------

A stage's margin is its worst setup slack after its own repair. Its loss is that margin less the
next stage's worst slack before the next stage repairs anything, so what a repair wins back still
counts as lost. The clock tree and global route write their slack ahead of their repairs
(``4_cts_unrepaired.rpt``, ``5_1_grt_unrepaired.rpt``), detailed routing repairs nothing, and the
ECO round logs the routed slack it starts from. The margins held at placement, the clock tree and
global route must cover their losses. ``scripts/stage_margins.py`` makes the table from these
reports and sign-off's ``report.json``. Placement runs with ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS before repair (ps)
     - WNS after repair (ps)
     - loss to next (ps)
     - margin
   * - placement
     -
     - +10.1
     - 47.4
     - miss
   * - clock tree
     - -37.3
     - +25.5
     - 85.1
     - miss
   * - global route
     - -59.7
     - -23.7
     - -3.3
     - miss
   * - detailed route, extracted
     - -20.4
     - -20.4
     - 0.0
     - shown
   * - after the ECO round
     - -20.4
     - +6.9
     -
     - shown
   * - sign-off
     -
     - +6.9
     -
     -

The figures are those of the release 2.3 run (runs/release_2_3.rst); release 2.2's run held
+12.0, +38.0 and +11.8 ps at the first three stages and lost 58.2, 89.8 and 0.3 ps
(runs/release_2_2.rst). A negative loss is a gain. Placement's repair aims 10 ps above zero with
ideal clocks, and the built tree takes 47 ps from it: the clock arrives up to the skew late at
some captures, and the tree's buffers and the wire to the leaves enter the paths. The tree's
repair aims at 55 ps on placement parasitics and reached +25.5 ps, and global route's estimate
then reads 85 ps lower, because the estimate carries the vias' C and 2.3 times their resistance
on nets with many sinks, which the placement estimate has not. Global route's repair times both
corners and stopped at -23.7 ps, and the routed and extracted design read 3.3 ps better than that
estimate. The ECO round's repair on the routed database then took setup to +6.9 ps (287 cells new,
resized or moved, 782 nets routed again), and sign-off closes on the ECO round.

Three stages miss. The loss into the tree and the loss into global route each come from a change
of estimate between the stages rather than from the layout, and a larger margin before them only
shifts both figures unless the repair reaches it. Global route's own repair fell 23.7 ps short of
zero, and why it stalled there was not traced. The misses are listed in ``signoff/pending``.
On the next block we hold these margins:

.. list-table::
   :header-rows: 1

   * - stage
     - margin to hold (ps)
     - basis
   * - placement
     - 60, or the tree's own repair with placement at 10
     - The tree took 58 ps from placement's figure here. The tree's repair wins it back at the cost
       of its moves; a placement margin that covers it costs repair with ideal clocks.
   * - clock tree
     - 95, or global route's estimate moved into the tree's repair
     - The loss is the estimate's step from placement to global-route parasitics (90 ps here).
       Setting the tree's repair on global-route-like via C and R would measure it where it is
       repaired.
   * - global route
     - 10
     - Routing gained 16 ps against the estimate here, and lost 5.8 ps in release 2.0's pass.
   * - detailed route
     - 12 in the ECO round
     - The flow's per-corner extraction reads within 0.1 ps of sign-off.
