# Dorris-IQ

Dorris-IQ is the complex-integer and floating-point scheduler of our server core. It takes four
renamed micro-ops a cycle from rename, holds them in four issue queues of 16 entries (two integer
multiply/divide, two FP) until their sources are ready and their unit and writeback slot are free,
and issues up to eight a cycle. It is built flat in ASAP7 on an L-shaped outline with eight
32x46 two-port payload RAMs, for 800 MHz at SS, 0.63 V, 100 C.

![Dorris-IQ units on the L outline: the four queues, dispatch, the issue stage and arbiter, the RAMs and the pin edges (fifth full pass, global route)](runs/pictures/units.png)

**Status: not signed off.** The RTL is frozen at commit 958e139, and any later RTL change needs a
reason from a report, a review finding or a failing test. The full-size design has been routed
once to a GDS (first full pass, two router iterations, 12,589 violations left), and `signoff run`
judged it SIGNOFF FAIL in modes `func` and `shift`, on setup (-31.5 ps), slew, the router's and
the deck's markers, shorts and the static drop. Every miss stands in `signoff/pending`.

The router did not converge in any pass so far. The map of its markers
(`scripts/route_markers.py`, runs/route_markers.rst) found two systematic causes of markers: the
clock trunk rule doubled the wire width off the kit's width tables (3,171 markers in the first
pass), and the turned RAMs of the lower arm had pins that cannot be reached cleanly (2,812 of the
fourth pass's 6,254 markers after two iterations). The trunk rule was cut to double spacing and
every RAM stands upright. The fifth pass carries both fixes; its router's first three iterations
left 18,856, 3,309 and 2,875 violations, at 47, 58 and 40 minutes an iteration on 14 threads.
A profile and trials on a 25 x 25 um window of the block (runs/router_time.rst) then found the
cause of that time: the trunk's spacing rule made the router 1.8 to 2.3 times slower and left
more violations, so the clock nets now take the default rule. The clock tree now builds leaves
of at most 16 flops and takes the flops that the builder left on its trunk onto leaves, which
brings skew from 84.0 to 39.0 ps at SS on the same placement (sixth pass). Routing to zero, the
ECO round and the sign-off run are the open work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.25 ns at SS, 0.63 V, 100 C | first pass, routed, by sign-off: setup -31.5 ps (TNS -1.49 ns), hold +5.4 ps; fifth pass at global route +35.8 ps on estimated parasitics (5% OCV, 40/8 ps uncertainty), not routed yet | first and fifth full pass |
| sustained throughput | 4.0 micro-ops a cycle | 4.0 | bench `test=workload` |
| peak issue | 8 a cycle | 8 | bench `test=peak`, `test=burst` |
| writeback collisions | 0 | 0 in every run | bench |
| dispatch to issue | at most 7 cycles | 5 | bench `test=latency` |
| cells | about 50,000 (ceiling 100,000) | 59,761 synthesized from the frozen RTL | first full pass |
| starting utilization | 46% | 45.4% at the outline (box 168.48 um) from the frozen RTL's 8,198 um2; 52.7% over the L when routed | first full pass, `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | 18.1% on the first pass's routed database; 19.5% at the fifth pass's global route | first and fifth full pass, `scripts/vt_share.py` |
| clock skew | own bound 62 ps | 76.2 ps at SS routed and extracted, insertion 281.6 ps mean; the fifth pass's tree 84.0 ps on the placement estimate; the sixth pass's tree (leaves of 16, trunk flops on leaves) 39.0 ps at SS and 28.1 ps at FF on the placement estimate, not routed yet | first, fifth and sixth full pass (commit 468898a), `scripts/clock_report.tcl` |
| scan | 16 chains shift | 16 of 16 chains shift with no error on the routed netlist; 16 of 16 after the reorder by clock leaf, at the fifth pass's global route | first and fifth full pass, `scripts/scan_shift.py` |
| reset | no control output unknown after reset | every control output known two cycles after reset on the routed netlist | first full pass, `scripts/reset_xcheck.py` |
| uncertainty, OCV, port budgets | 40/8 ps, 5%, as specified | in the SDC; `sdc`, `constrained`, `exceptions` pass | sign-off run of the first full pass |
| static IR drop | at most 3% per rail | 3.91% on VDD and 2.97% on VSS with the first pass's grid and the RAMs at their stated power; 1.21% and 1.25% with the new grid on the same database | grid study |
| layer RC against OpenRCX | within 5% on M2 to M7 | M6 and M7 within 5%; M2 to M5 off by up to 55.5% in R and 19.1% in C before the fit; the fit is in the set-up from the second pass on | first full pass, `scripts/layer_rc.py` |
| setup margin per stage | covers the next stage's loss | first pass: placement -27.8, clock tree +0.16, global route +0.13, detailed route -31.6 ps; fifth pass: -74.2, +34.0, +35.8 ps, not routed yet | first and fifth full pass, `scripts/stage_margins.py` |

Setup figures are at the slow corner in mode `func`. Bench figures come from `signoff run --only bench`.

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
changes. On 8 threads the flow takes about 40 minutes to placement, about 80 to global route, and
some four hours to the GDS, most of it in the router. `signoff run signoff/dorris_iq.toml -D variant=base`
judges the routed database before the ECO round.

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
  bench's test list.
- Synthesis counts 59,761 cells at N = 16, 20% over the 50,000 target, with N already at the
  bottom of its range. Dispatch (about 16,400 cells against 9,000 planned) and the flow's 7,600
  buffers outgrew the plan. Storing one triangle of the age matrix would save 480 flops.
- The select loop to the `rfr_*` registers is the worst path at every stage. One wakeup register
  drives the comparators of all four queues and dispatch, and its buffer tree takes about 200 ps.
  Global route's estimate was 32 ps optimistic on it in the first pass, mostly the wire delay of
  the kill and wakeup tag fan-out, so the repairs before routing now aim 35 ps above zero. That
  margin costs about 900 Vt swaps after the tree, and whether it covers routing is not measured.
- Detailed routing is the long pole: an iteration took 40 to 58 minutes on 14 threads in the
  fifth pass, and no pass has yet routed to zero violations. The fifth pass left 3,309 after two
  iterations and 2,875 after three, most of them end-of-line keep-outs on M2. Some 20% of the
  router's time went to spacing lookups, and the clock trunk's spacing rule made it 1.8 to 2.3
  times slower on a window of the block; why a rule on 239 nets costs every worker that much was
  not traced into the router's code. The supply shapes cost 5 to 20% each in the same trials.
- The end-of-line markers on M2 and M3 gather near the inside corner and beside the M2 to M5
  via stacks under the M5 straps (338 after the fifth pass's second iteration), whose M3 and
  M4 pads lie between the M3 tracks. The spread placement of the fifth pass did not thin the
  corner group, and the via stacks are unchanged.
- Placement at density 0.52 reads -74.2 ps on the select loop (-33.7 ps at 0.60), and the repair
  after the tree takes it to +37.9 ps with 845 Vt swaps. Placement repeats to the byte on the
  same inputs and thread count.
- Clock skew at the slow corner missed the project's own bound of 62 ps on the first pass's
  routed database (76.2 ps) and on the fifth pass's tree (84.0 ps), where one level-3 buffer
  drove 21 leaves over 95 um and two flops hung on the trunk. The sixth pass's tree reads 39.0 ps
  on the placement estimate; routed skew with it is not measured yet.
- The new supply grid adds M6 and M7 straps over the RAMs. Its straps have not been checked
  against the deck on a routed database, and its drop figures come from the first pass's
  database with the grid rebuilt and the signal wires left as they were.
- Sign-off adds the stated RAM power to the power in the RAM's Liberty view. The kit's view
  charges some 4.4 mW a RAM, so the level uses a view without internal power
  (`scripts/ram_power_view.py`), and the RAM's own dynamic power is then only the stated 1.5 mW.
- The ECO round has not yet run to its end on any database. Its repair alone, on the first
  pass's routed database, took setup from -31.5 to +0.007 ps and left 1,060 nets to route again.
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
