# Dorris-IQ

Dorris-IQ is the complex-integer and floating-point scheduler of our server core. It takes four
renamed micro-ops a cycle from rename, holds them in four issue queues of 16 entries (two integer
multiply/divide, two FP) until their sources are ready and their unit and writeback slot are free,
and issues up to eight a cycle. It is built flat in ASAP7 on an L-shaped outline with eight
32x46 two-port payload RAMs, for 800 MHz at SS, 0.63 V, 100 C.

![Routed Dorris-IQ on its L outline (first full pass, two router iterations)](runs/pictures/first_full_pass.png)

**Status: not signed off.** The RTL is frozen at commit 958e139, and any later RTL change needs a
reason from a report, a review finding or a failing test. The full-size design is
synthesized, scanned, placed on the L, and routed at 1.25 ns in a first full pass. Global route met
setup and hold on estimated parasitics. The router was bounded to two iterations and left 12,589
violations, and the extracted routed database misses setup by 31.6 ps. The ECO round, the GDS and
the sign-off run were not reached, so no figure below comes from sign-off, and every open item
stands in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.25 ns at SS, 0.63 V, 100 C | routed and extracted: setup -31.6 ps (TNS -1,490 ps), hold +2.5 ps; global route +0.13 ps on estimated parasitics (5% OCV, 40/8 ps uncertainty) | first full pass |
| sustained throughput | 4.0 micro-ops a cycle | 4.0 | bench `test=workload` |
| peak issue | 8 a cycle | 8 | bench `test=peak`, `test=burst` |
| writeback collisions | 0 | 0 in every run | bench |
| dispatch to issue | at most 7 cycles | 5 | bench `test=latency` |
| cells | about 50,000 (ceiling 100,000) | 59,761 synthesized from the frozen RTL | first full pass |
| starting utilization | 46% | 45.4% at the outline (box 168.48 um) from the frozen RTL's 8,198 um2 | first full pass |
| SLVT share | at most 28% of cells | 17.9% after the clock tree | first full pass, `scripts/vt_share.py` |
| clock skew | own bound 62 ps | 73.9 ps at SS, insertion 298.6 ps mean | first full pass, `scripts/clock_report.tcl` |
| scan | 16 chains shift | 16 of 16 chains shift with no error on the global route's netlist | first full pass, `scripts/scan_shift.py` |
| uncertainty, OCV, port budgets | 40/8 ps, 5%, as specified | in the SDC; `sdc`, `constrained`, `exceptions` pass | early sign-off run on placement 3 |
| static IR drop | at most 3% per rail | not measured yet | |
| layer RC against OpenRCX | within 5% on M2 to M7 | M6 and M7 within 5%; M2 to M5 off by up to 55.5% in R and 19.1% in C | first full pass, `scripts/layer_rc.py` |
| setup margin per stage | covers the next stage's loss | placement -27.8, clock tree +0.16, global route +0.13, detailed route -31.6 ps; global route's margin misses the 31.7 ps that routing costs | first full pass, `scripts/stage_margins.py` |

Setup figures are at the slow corner in mode `func`. Bench figures come from `signoff run --only bench`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants, the model self-check and its trace, the project's own check scripts on good and bad inputs, the flow through placement, the early sign-off run and the floorplan check |
| `make place` | synthesis, scan swap, L floorplan, pins, RAMs, grid and placement into `build/flow` |
| `make eco` | the clock tree, global and detailed routing, fill, the finished database, and the ECO round that writes the final database and GDS |
| `make signoff` | everything above, then `signoff run` on the level and the project's own checks on the final database |
| `make own-checks` | the project's own checks alone: scan shift through every chain, the four-state reset check, clock skew and insertion, SLVT share, layer RC against OpenRCX, the per-stage margin table, and utilization on the L and per region |

`build/` may be a link to a folder elsewhere. Every stage reruns when the content of its inputs
changes. On 8 threads the flow takes about 40 minutes to placement and about two hours to the GDS.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts.

## Known weaknesses

- One mutant survives the bench: bit 4 of the queue's count of waiting entries bound to port 1.
  That bit is set only when all 16 entries wait on port 1, so the queue is full and no allocation
  reads the count. The bench still catches the required share of mutants.
- Synthesis counts 60,921 cells at N = 16, 22% over the 50,000 target, with N already at the
  bottom of its range. Storing one triangle of the age matrix would save 480 flops.
- The select loop to the `rfr_*` registers is the worst path at every stage. One wakeup register
  drives the comparators of all four queues and dispatch, and its buffer tree takes about 200 ps.
  Repair after the tree and after global route closes it with 0.1 ps to spare.
- Detailed routing is the long pole. Its initial iteration takes 45 to 55 minutes on 8 or 14
  threads and leaves about 38,000 violations, mostly end-of-line keep-outs and shorts on M2 and
  M3, and one more iteration takes 64 minutes and leaves 12,589. The flow bounds the router to
  these two iterations for now. A global route trial with more adjustment on M2 and M3 moves 39%
  of M2's wire upward, and is the next change to the route.
- Global route's parasitic estimate is about 32 ps optimistic on the select loop, so the repairs
  before routing leave no margin for it.
- Clock skew at the slow corner is 73.9 ps, over the project's own bound of 62 ps.
- The configuration keeps the 8,350 um2 of an earlier synthesis as the cell area that sizes the
  outline. The frozen RTL's 8,198 um2 gives the same box on the 2.16 um grid.
- CI keeps its build folder under /var/cache and reuses a stage only when the content of its inputs
  is unchanged. A run that is stopped part-way through a stage can leave that stage's output newer
  than its key, so such a folder must be removed by hand.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and cycle rules
- `doc/design_review.rst`: the plan review's findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure and cause
