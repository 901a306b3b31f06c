# Dorris-IQ

Dorris-IQ is the complex-integer and floating-point scheduler of our server core. It takes four
renamed micro-ops a cycle from rename, holds them in four issue queues of 16 entries (two integer
multiply/divide, two FP) until their sources are ready and their unit and writeback slot are free,
and issues up to eight a cycle. It is built flat in ASAP7 on an L-shaped outline with eight
32x46 two-port payload RAMs, for 800 MHz at SS, 0.63 V, 100 C.

![Dorris-IQ units on the L outline: the four queues, dispatch, the issue stage and arbiter, the RAMs and the pin edges (release run, final database, commit 8bcd5c9)](runs/pictures/units.png)

**Status: release 1.0, SIGNOFF PASS.** The release run is `make signoff` from a fresh clone of
commit 8bcd5c9, tagged `v1.0`, in an empty build folder (record runs/release_run.rst, figures in
runs/signoff.csv). Sign-off passed in `func` and `shift`: setup +6.1 ps at SS and hold +9.0 ps at
FF in `func`, no electrical, router, deck or layout-to-netlist miss, the function equal to the
RTL and the synthesised netlist, 38.4 mW on the workload and 1.19% of static drop. The RTL is
frozen at commit 958e139. Scan shift, the reset check, skew, the SLVT share, utilisation and the
views' read-back pass on the release database. Two of the project's own checks miss, so the
release run's `make signoff` ended with status 2, and both stand in `signoff/pending`: layer C on
M7 (8.3% off, on 0.7% of the wire; M2 to M6 within 3.6%) and the margin held at global route
(55.4 ps held, 60.5 ps lost to routing). Routing's loss lies on the wires of the wakeup tag
fan-out, and the ECO round closes setup on the routed database.

The seventh pass had failed on its function: the scan stitch rewired a placement buffer shared
by a scan port and 27 functional pins, and sign-off's equivalence and gate-level runs caught it.
The stitch now stops a chain's tail below any buffer shared with the function.

The router had not converged in any earlier pass. The map of its markers
(`scripts/route_markers.py`, runs/route_markers.rst) found two systematic causes of markers: the
clock trunk rule doubled the wire width off the kit's width tables, and the turned RAMs of the
lower arm had pins that cannot be reached cleanly. A profile and trials on a 25 x 25 um window of
the block (runs/router_time.rst) then found the cause of the router's time: the trunk's spacing
rule made it 1.8 to 2.3 times slower on the window, and on the whole block an iteration fell from
47 to 7 minutes once the clock nets took the default rule. The clock tree now builds leaves of at
most 16 flops and takes the flops that the builder left on its trunk onto leaves (84.0 to 39.0 ps
of skew at the tree, sixth pass).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.25 ns at SS, 0.63 V, 100 C | by sign-off, routed: setup +6.1 ps at SS, hold +9.0 ps at FF, no slew, capacitance or fanout miss (5% OCV, 40/8 ps uncertainty) | release run, commit 8bcd5c9 |
| sustained throughput | 4.0 micro-ops a cycle | 4.0 | bench `test=workload` |
| peak issue | 8 a cycle | 8 | bench `test=peak`, `test=burst` |
| writeback collisions | 0 | 0 in every run | bench |
| dispatch to issue | at most 7 cycles | 5 | bench `test=latency` |
| cells | about 50,000 (ceiling 100,000) | 59,753 synthesized from the frozen RTL; 61,370 standard cells routed | release run, commit 8bcd5c9 |
| starting utilization | 46% | 45.4% at the outline (box 168.48 um) from the frozen RTL's 8,198 um2; 51.7% over the L when routed | release run, commit 8bcd5c9, `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | 19.9% on the final database | release run, commit 8bcd5c9, `scripts/vt_share.py` |
| clock skew | own bound 62 ps | 47.7 ps at SS and 39.3 ps at FF, routed and extracted, mean arrival 317.0 ps at SS (sign-off's port skew 19.6 ps) | release run, commit 8bcd5c9, `scripts/clock_report.tcl` |
| scan | 16 chains shift | 16 of 16 chains shift, 6,266 flops, on the final netlist | release run, commit 8bcd5c9, `scripts/scan_shift.py` |
| reset | no control output unknown after reset | every control output known two cycles after reset on the final netlist | release run, commit 8bcd5c9, `scripts/reset_xcheck.py` |
| uncertainty, OCV, port budgets | 40/8 ps, 5%, as specified | in the SDC; `sdc`, `constrained`, `exceptions`, `clocks` pass | release run, sign-off |
| static IR drop | at most 3% per rail | VDD 1.16%, VSS 1.19% (8.36 mV) with 1.5 mW per RAM at the bump sites (an estimate: the RAM's power rests on its typical-only model) | release run, sign-off |
| layer RC against OpenRCX | within 5% on M2 to M7 | **missed on M7**: R within 0.1% on every layer; C within 3.6% on M2 to M6, M7 -8.3% (0.7% of the wire) | release run, commit 8bcd5c9, `scripts/layer_rc.py` |
| setup margin per stage | covers the next stage's loss | **missed at global route**: placement +10.7, clock tree +52.0, global route +55.4, routed -5.1, after the ECO round +6.0, sign-off +6.1 ps; routing lost 60.5 ps | release run, commit 8bcd5c9, `scripts/stage_margins.py` |

Setup figures are at the slow corner in mode `func`. Bench figures come from the release run's sign-off (its `bench` check, commit 8bcd5c9), recorded in runs/signoff.csv.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants, the model self-check and its trace, the project's own check scripts on good and bad inputs, the flow through placement, the early sign-off run and the floorplan check |
| `make place` | synthesis, scan swap, L floorplan, pins, RAMs, grid and placement into `build/flow` |
| `make eco` | the clock tree, global and detailed routing, fill, the finished database, and the ECO round that writes the final database and GDS |
| `make signoff` | everything above, then the hand-off views, `signoff run` on the level and the project's own checks on the final database |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, Liberty for mode `func` at SS and FF, netlists, SPEF per corner, both SDCs) into `build/views`, read back against the layout and the block's own timing |
| `make own-checks` | the project's own checks alone: scan shift through every chain, the four-state reset check, clock skew and insertion, SLVT share, layer RC against OpenRCX, the per-stage margin table, and utilization on the L and per region |

`build/` may be a link to a folder elsewhere. Every stage reruns when the content of its inputs
changes. Run the targets of one build folder one at a time: `make views` depends on the
ECO round's GDS, and a second make started while the round is still
writing its report runs that report twice over the same files. On 8 threads (the router on 14),
`make signoff` from an empty build folder took 201 minutes in the release run: 49 to placement,
45 more to global route, 36 to the routed and reported database, 34 for the ECO round with its
full reroute and the GDS, and 37 for the views, `signoff run` (26) and the own checks.
`signoff run signoff/dorris_iq.toml -D variant=base` judges the routed database before the ECO
round.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts.

## Known weaknesses

- The mutants check can report a survivor that no input can expose: bit 4 of pin A of an adder
  in a queue's count of waiting entries bound to port 1 (`waiting_second` in the issue queue),
  stuck at 0. The count loop gives each entry its own adder, and pin A of entry e's adder holds
  the count over entries 0 to e-1, at most 15, so the bit is 0 in every state. When the check's
  own proof of this finishes in time, it draws a lane hand-out mutant in its place, which
  `test=latency` catches by offering lane 15 alone. When the proof is cut off under load, the
  mutant stands as a survivor and the bench catches 29 of 30. The argument stands beside the
  bench's test list. In the release run the proof finished and the bench caught 30 of 30.
- Synthesis counts 59,761 cells at N = 16 (59,753 in the release run), 20% over the 50,000 target, with N already at the
  bottom of its range. Dispatch (about 16,400 cells against 9,000 planned) and the flow's 7,600
  buffers outgrew the plan. Storing one triangle of the age matrix would save 480 flops.
- The select loop to the `rfr_*` registers is the worst path at every stage. One wakeup register
  drives the comparators of all four queues and dispatch, and its buffer tree took 211 ps on the
  routed seventh pass. The loop closes there (+14.3 ps; +12.2 ps on the eighth pass; +6.1 ps in
  the release run, after the ECO round), so the RTL stays as frozen; a register copy per queue
  would take most of the tree off the loop. Global route's estimate misses the wire delay of that
  fan-out: in the release run routing lost 60.5 ps against the 55.4 ps held, 53 ps of the worst
  path's loss on the wires of three fan-out buffers, and the routed database read -5.1 ps before
  the ECO round. Raising the margin from 35 to 55 ps bought 9.4 ps routed.
- Some 20% of the router's time went to spacing lookups, and the clock trunk's spacing rule made
  it 1.8 to 2.3 times slower on a window of the block and about six times slower on the whole
  block; why a rule on 239 nets costs every worker that much was not traced into the router's
  code. The supply shapes cost 5 to 20% each in the window trials and were left as they are.
- Placement at density 0.52 reads -74.2 ps on the select loop (-33.7 ps at 0.60), and the repair
  after the tree takes it to +37.9 ps with 845 Vt swaps. Placement repeats to the byte on the
  same inputs and thread count.
- Clock skew met the project's own bound on the seventh and eighth passes and the release run
  (54.5, 55.4 and 47.7 ps at SS), with leaves of 16 flops; it missed on the first pass (76.2 ps) and the fifth pass's tree (84.0 ps).
- The new supply grid adds M6 and M7 straps over the RAMs. In the release run the deck passed and
  the static drop read 1.19%, with the RAMs at their stated 1.5 mW, which is an estimate.
- Sign-off adds the stated RAM power to the power in the RAM's Liberty view. The kit's view
  charges some 4.4 mW a RAM, so the level uses a view without internal power
  (`scripts/ram_power_view.py`), and the RAM's own dynamic power is then only the stated 1.5 mW.
- The ECO round's incremental route of only the changed nets stopped with DRT-1231 (a pin
  without an access point, on a flop the repair had not touched) in the first release attempt,
  and the cause was not found. The round now destroys every signal wire after its repair and
  routes the whole design again on global route's guides: in the release run that took 8 router
  iterations to 0 violations and moved setup from the repair's +12.8 ps to +6.05 ps. The round
  therefore costs a full detailed route whenever it repairs anything. The incremental round, run
  again on the release run's routed database, routed clean in 4 iterations, so the error was not
  reproduced.
- The scan stitch walked from each scan port through every buffer to find a chain's tail, and
  rewired a placement buffer that also fed 27 functional pins. Sign-off's equivalence and
  gate-level runs caught it. `make test-scripts` now stitches a small netlist whose chain tail
  runs through a buffer shared with an output, and traces every functional pin to its source
  before and after the stitch and the reorder; the stitch as it was before the fix fails it
  (three loads moved), and so does the test's own broken case.
- Layer C from the fit (seventh and eighth passes' routing together) misses OpenRCX by 8.3% on M7
  in the release run, which carries 0.7% of the wire; M2 to M6 are within 3.6% and R within 0.1%.
  M7's C moved 6% between two routings and 3.0% over redrawn nets, so its few microns do not
  carry a fit from one routing to the next.
- The configuration keeps the 8,350 um2 of an earlier synthesis as the cell area that sizes the
  outline. The frozen RTL's 8,198 um2 gives the same box on the 2.16 um grid.
- CI keeps its build folder under /var/cache and reuses a stage only when the content of its inputs
  is unchanged. A run that is stopped part-way through a stage can leave that stage's output newer
  than its key, so such a folder must be removed by hand.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and cycle rules
- `doc/flow.rst`: the flow by stage, its settings and reasons, the layer RC correlation and the
  per-stage setup margins, for the next block
- `doc/integration.rst`: outline, pins, clocking, reset, scan, power and views for chip integration
- `doc/design_review.rst`: the plan review's findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure and cause
