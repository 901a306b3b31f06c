# Dorris-IQ

Dorris-IQ is the complex-integer and floating-point scheduler of our server core. It takes four
renamed micro-ops a cycle from rename, holds them in four issue queues of 16 entries (two integer
multiply/divide, two FP) until their sources are ready and their unit and writeback slot are free,
and issues up to eight a cycle. It is built flat in ASAP7 on an L-shaped outline with eight
32x46 two-port payload RAMs, for 850 MHz at SS, 0.63 V, 100 C (800 MHz up to release 1.3).

![Dorris-IQ units on the L outline, coloured by unit as named in the legend in the notch: the four queues, their calendars, dispatch, the read-lane arbiter, the issue stage, the port registers, shared fan-out, the spare cells, the clock tree, the RAMs and the pins (release 2.3 run, final database, commit 508ad0c)](runs/pictures/units_2_3.png)

**Status: release 2.3 (commit 508ad0c, runs/release_2_3.rst) is the latest release.** It mends
the select of release 2.2, in which younger divides could keep the oldest ready micro-op of their
port from issuing for good by taking its writeback slot in each select where it had its lanes:
each port now has a passing guard, so that micro-op issues after at most four younger ones, each
next grant coming within 64 cycles and the lane bound (interface specification, Issue queue and
Read lanes). Global route's layer C is folded again from the set-up in force, and the layer RC
check judges the values that global route and placement read. Its release run gives SIGNOFF PASS in
`func` and `shift` at 1.176 ns with setup +6.9 ps at SS and hold +8.9 ps at FF, 41.29 mW on
the workload and a static drop of 2.38%; layer R and C are within 5% on M2 to M7 in the values that global route and placement read (C within 3.7%, M7 -3.7%). The bench passes with the new scenario of
an FMADD behind a stream of FDIVs, the mutants check catches 28 of 30 (the known `waiting_second` survivor, and a wrong slot check at latency 6 on queue 0's port 1, which the bench test added after the release commit catches), and the lockstep run
against release 1.3's function with the same repairs finds no difference. `make signoff` ends
with status 2 on the stage margins (global route's repair stopped at -23.7 ps, and the ECO round's repair on the routed database took setup to +6.9 ps), in `signoff/pending` with dispatch's cell count and the
synthesized cell count (53,722 against the 52,500 that the project reads as about 50,000).

Release 2.2 (commit 0982480, runs/release_2_2.rst) mended the read-lane hand-out of release 2.1:
each offer class has a leading port that takes its bound sources first, so a waiting k-source
micro-op gets its lanes within 7(4-k)+1 hand-outs with at least k lanes.
Release 2.1 (commit a29d743, runs/release_2_1.rst) repaired two faults of release 2.0's function
at the same clock: a wakeup sent in its tag's kill cycle stands, and the read lanes go only to
source positions that a port demands.
Release 2.0 (commit 356a464, runs/release_2_0.rst) is the 850 MHz grade of release 1.3's
function, with the dispatch throttle built from the RTL.
Release 1.3 (commit d4e4bf2, runs/release_1_3.rst) is the 800 MHz design with the throttle made in
metal on release 1.2's database (60 of 407 spares, 102 nets, 13 mask layers). `make signoff` at
that commit builds its base and its ECO; the ECO's patches and scripts (`eco/throttle`) and its
sign-off configuration live in that commit only.
Release 1.2 (commit 0cca8af, runs/release_1_2.rst) recovered area at release 1.1's function and
timing targets: dispatch reworked, one stored triangle of each age matrix, ABC's buffers taken out
in synthesis, a 159.84 um L, 407 spare cells and `scan_en` timed in the repairs.
Release 1.1 (commit 562e883, runs/release_1_1.rst) gave each queue and dispatch's snoop its own
copy of the wakeup and kill registers, the via C in global route's estimate, an ECO round that
routes only the nets it changes, and the clock gates' branch trim. Release 1.0 is commit 8bcd5c9
(runs/release_run.rst).

## Releases

| release | commit | run record | verdict | open |
|---|---|---|---|---|
| 1.0 | 8bcd5c9 | runs/release_run.rst | SIGNOFF PASS in `func` and `shift`; `make signoff` exit 2 | layer C on M7 (-8.3%), margin at global route (55.4 ps held, 60.5 ps lost), ECO round reroutes the whole design |
| 1.1 | 562e883 | runs/release_1_1.rst | SIGNOFF PASS in `func` and `shift`; every own check passes; `make signoff` exit 0 | nothing in `signoff/pending`; M7's C passes at this routing's neighbour share and missed at another (known weaknesses) |
| 1.2 | 0cca8af | runs/release_1_2.rst | SIGNOFF PASS in `func` and `shift`; every own check passes; `make signoff` exit 0 | dispatch 12,698 cells against its 10,000 target (`signoff/pending`); static drop 2.47% leaves 0.53% to the chip; the bench's allocation-kill survivor (known weaknesses) |
| 1.3 | d4e4bf2 | runs/release_1_3.rst | SIGNOFF PASS in `func` and `shift` for the base and for the throttle ECO; every own check on both passes; `make signoff` exit 0 | dispatch cells (`signoff/pending`); the ECO's 13 mask layers and 3.4 ps of base setup; used spares counted apart by the own checks (known weaknesses) |
| 2.0 | 356a464 | runs/release_2_0.rst | SIGNOFF PASS in `func` and `shift` at 1.176 ns; every own check passes; `make signoff` exit 0 | dispatch 12,717 cells against its 10,000 target (`signoff/pending`); global route's via resistance did not gain (known weaknesses) |
| 2.1 | a29d743 | runs/release_2_1.rst | SIGNOFF PASS in `func` and `shift` at 1.176 ns; own checks pass but for layer RC and stage margins; `make signoff` exit 2 | stage margins at placement (11.5 ps held, 58.2 lost) and the tree (54.5 held, 92.0 lost); layer C on M5 (-6.0%) and M7 (+15.8%); dispatch 12,777 cells against its 10,000 target (all `signoff/pending`); review weaknesses R43 and R44 and the `waiting_second` mutant survivor (known weaknesses) |
| 2.2 | 0982480 | runs/release_2_2.rst | SIGNOFF PASS in `func` and `shift` at 1.176 ns; own checks pass but for stage margins; `make signoff` exit 2 | stage margins at placement (12.0 ps held, 58.2 lost) and the tree (38.0 held, 89.8 lost); dispatch 12,777 cells against its 10,000 target (both `signoff/pending`); review weaknesses R43 and R46, the `waiting_second` mutant survivor, global route's via C fit over the earlier wire C (known weaknesses) |
| 2.3 | 508ad0c | runs/release_2_3.rst | SIGNOFF PASS in `func` and `shift` at 1.176 ns with `record` passing; own checks pass but for stage margins; `make signoff` exit 2 | stage margins at placement (10.1 ps held, 47.4 lost), the tree (25.5 held, 85.1 lost) and global route (-23.7 after repair); dispatch 12,777 cells against its 10,000 target; 53,722 synthesized cells against the 52,500 band (all `signoff/pending`); review weakness R43, the `waiting_second` mutant survivor, the latency-6 slot mutant that the bench of commit 20fbe35 catches (known weaknesses) |

The landed history carries commits, not tags. A release's design builds again from its commit.

## Targets and results

| target | specification | release 2.3 (commit 508ad0c) | release 2.2 (commit 0982480) |
|---|---|---|---|
| core clock | 1.176 ns at SS, 0.63 V, 100 C (1.25 ns to release 1.3) | by sign-off, routed: setup +6.9 ps at SS, hold +8.9 ps at FF, no slew, capacitance or fanout miss | by sign-off, routed: setup +11.5 ps at SS, hold +10.4 ps at FF, no slew, capacitance or fanout miss |
| sustained throughput | 4.0 micro-ops a cycle | 4.0; with the throttle at 1, 2 and 3: 2.00, 1.33 and 1.00 | 4.0; with the throttle at 1, 2 and 3: 2.00, 1.33 and 1.00 |
| peak issue | 8 a cycle | 8 | 8 |
| writeback collisions | 0 | 0 in every run | 0 in every run |
| dispatch to issue | at most 7 cycles | 5; a lone three-source micro-op with every lane offered in every rotation phase: 5; a waiting k-source micro-op gets its lanes within 7(4-k)+1 hand-outs with at least k lanes, and the oldest ready micro-op of a port issues after at most four younger ones (the bench's lane scenarios and FMADD-behind-divides scenario, run in `test=latency`) | 5; a lone three-source micro-op with every lane offered in every rotation phase: 5; a waiting k-source micro-op gets its lanes within 7(4-k)+1 hand-outs with at least k lanes (the bench's lane scenarios, run in `test=latency`) |
| wakeup in its tag's kill cycle | stands (interface specification, Issue queue, Ready) | stands: the returned entry issues again in W+5 (`test=wakeup`) | stands: the returned entry issues again in W+5 (`test=wakeup`) |
| cells | about 50,000 (ceiling 100,000) | miss: 53,722 synthesized, above the 52,500 read as about 50,000 (`signoff/pending`); 64,882 placed cells and 9,278.2 um2 by sign-off, with 396 spare cells (38.3 um2), none used | 53,337 synthesized; 64,306 placed cells and 9,201.0 um2 by sign-off, with 396 spare cells (38.3 um2), none used |
| starting utilization | 46% | release 1.2's outline (159.84 um box); 59.7% over the L when routed (arms 58.7% and 60.4%, corner 60.0%) | release 1.2's outline (159.84 um box); 59.3% over the L when routed (arms 58.7% and 60.0%, corner 59.2%) |
| SLVT share | at most 28% of cells | 21.6% | 21.7% |
| clock skew | own bound 5% of the period: 58 ps | 41.8 ps at SS, 34.0 ps at FF | 46.4 ps at SS, 41.5 ps at FF |
| scan | 16 chains shift | 16 of 16, 6,110 flops, chains of 381 or 382; spare flops on no chain | 16 of 16, 6,086 flops, chains of 380 or 381; spare flops on no chain |
| reset | no control output unknown after reset | every control output known after reset | every control output known after reset |
| uncertainty, OCV, port budgets | 40/8 ps, 5%; disp 527, wk/dvn/kill 640, rfg 470, iss/rfr 414 ps | in the SDC; `sdc`, `constrained`, `exceptions`, `clocks` pass | in the SDC; `sdc`, `constrained`, `exceptions`, `clocks` pass |
| static IR drop | at most 3% per rail | VDD 2.38% (16.6 mV), VSS 1.95% (13.6 mV), with 1.6 mW per RAM (an estimate) | VDD 2.07% (14.5 mV), VSS 2.26% (15.8 mV), with 1.6 mW per RAM (an estimate) |
| layer RC against OpenRCX | within 5% on M2 to M7 | in the values that global route and placement read: R within 0.1%, C within 3.7% on M2 to M7 (M7 -3.7%, lone wires); set_wire_rc -signal +0.6% R, -1.8% C | R within 0.1%; C within 2.6% on M2 to M7 (M7 +2.6%, lone wires on the sparse tracks) |
| setup margin per stage | covers the next stage's loss, counted before the next stage's repair | miss: placement +10.1 ps held, 47.4 lost; clock tree +25.5 held, 85.1 lost; global route -23.7 after repair, routing gained 3.3; after the ECO round +6.9, sign-off +6.9 ps | miss: placement +12.0 ps held, 58.2 lost; clock tree +38.0 held, 89.8 lost; global route +11.8 held, routing lost 0.3; after the ECO round +11.5 (nothing to repair), sign-off +11.5 ps |
| power on the workload | (RAMs 1.6 mW each, stated) | 41.29 mW at TT (RAMs 13.85, clock 5.53, leakage 1.24) | 41.44 mW at TT (RAMs 13.85, clock 5.62, leakage 1.24) |

Setup figures are at the slow corner in mode `func`. Each release's figures come from its run's
sign-off report and own checks; bench figures from sign-off's `bench` check. Release 1.0's are in
runs/release_run.rst, release 1.1's in runs/release_1_1.rst, release 1.2's in runs/release_1_2.rst
release 1.3's in runs/release_1_3.rst, release 2.0's in runs/release_2_0.rst, release 2.1's in
runs/release_2_1.rst, whose every figure equals its development pass's
(runs/development_pass_2_1.rst), and release 2.2's in runs/release_2_2.rst, whose every figure
equals the leading-port pass's (runs/leading_port_pass.rst), and release 2.3's in
runs/release_2_3.rst. Against release 2.2 the passing guard and the new global route estimate
cost 385 synthesized cells (53,722 against 53,337), 0.8% of cell area (9,278.2 against 9,201.0
um2 by sign-off) and 0.3% of wire (517,363 against 515,614 um), and power falls 0.4% (41.29
against 41.44 mW); setup falls from +11.5 to +6.9 ps and hold at FF from +10.4 to +8.9 ps. Against release 2.1 the lane repair
costs 990 synthesized cells (53,337 against 52,347), 2.0% of cell area (9,201.0 against 9,022.2
um2 by sign-off), 3.2% of wire (515,614 against 499,816 um) and 1.4% of power (41.44 against
40.88 mW); setup falls from +17.7 to +11.5 ps and hold at FF rises from +7.2 to +10.4 ps. Against
release 2.0 the repair costs 1,744
synthesized cells (52,347 against 50,603), 2.0% of cell area (9,022.2 against 8,842.5 um2 by
sign-off) and 0.4% of power (40.88 against 40.71 mW); setup rises from +14.4 to +17.7 ps and hold
at FF falls from +12.5 to +7.2 ps. Against release 1.3's base (release 1.2's design at
1.25 ns) the 850 MHz design has 568 fewer synthesized cells, 0.5% more cell area (8,842.5 against
8,798.9 um2 by sign-off), 1.9% less wire and 6.7% more power (40.71 against 38.17 mW), of which
the faster clock and the RAMs' stated power account for nearly all (runs/first_full_pass_850.rst,
runs/second_pass_850.rst). The development passes that led to release 1.1
are in runs/copies_pass.rst (register copies alone: routed -7.4 ps, 62.5 ps
lost to routing) and runs/via_capacitance_pass.rst (with the via C: +36.2 ps, 22.3 ps lost, clock
skew 77.5 ps).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants, the model self-check and its trace, the project's own check scripts on good and bad inputs, a short lockstep run against release 1.3's function, the flow through placement, the early sign-off run and the floorplan check |
| `make place` | synthesis, scan swap, L floorplan, pins, RAMs, grid, placement and its spare cells into `build/flow` |
| `make eco` | the clock tree, global and detailed routing, fill, the finished database, and the ECO round that writes the final database and GDS |
| `make signoff` | everything above, then the hand-off views, `signoff run` on the level (its figures compared with runs/signoff.csv) and the project's own checks on the final database |
| `make record` | `signoff run --record` on the final database, which writes its figures to runs/signoff.csv; run on purpose after a change that moves them, and committed with the run's record |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, Liberty for mode `func` at SS and FF, netlists, SPEF per corner, both SDCs) into `build/views`, read back against the layout and the block's own timing |
| `make lockstep` | release 1.3's function with the repaired ready rule, lane hand-out and passing guard (commit d4e4bf2's RTL with its throttle patch and the RTL diff of commits cb1522b^..c632d23, read from the history with its names prefixed) and the working tree's RTL in one Verilator model on random traffic in eight mixes whose configuration packets carry every throttle value (400,000 cycles each by default, `LOCKSTEP_CYCLES`, `LOCKSTEP_MIXES`, `LOCKSTEP_SEED`), compared on every output in every cycle; a run of every mix also fails when a listed state of the reference is never reached. It needs the clone's history, so a shallow clone cannot run it |
| `make lockstep-mutant` | the same run on each of 19 mutations of the working tree's copy in `build/lockstep` (eight of the design, eleven of the throttle, eight of which act only at a throttle above 0), every one of which must be reported as a difference; the two ready-rule mutants restore the rule of release 2.0 and earlier |
| `make own-checks` | the project's own checks alone: scan shift through every chain, the four-state reset check, clock skew and insertion, SLVT share, layer RC against OpenRCX, the per-stage margin table, and utilization on the L and per region |

`build/` may be a link to a folder elsewhere. Every stage reruns when the content of its inputs
changes. Run the targets of one build folder one at a time: `make views` depends on the
ECO round's GDS, and a second make started while the round is still
writing its report runs that report twice over the same files. On 8 threads (the router on 14),
`make signoff` from an empty build folder took 201 minutes in the release 1.0 run: 49 to
placement, 45 more to global route, 36 to the routed and reported database, 34 for the ECO round
with its full reroute and the GDS, and 37 for the views, `signoff run` (26) and the own checks. The
ECO round now routes only the nets it changes; in the first pass with the register copies it took
25 minutes with its final report and the GDS, on a machine shared with other runs. The release 1.2
run, alone on the machine, took 88 minutes: 72 to the ECO round's GDS (synthesis 7, placement 11,
the tree 8, global route 15, detailed route 11) and 16 for the views, `signoff run` and the own
checks. The release 1.3 run, alone on the machine, took 147 minutes with the throttle ECO's
synthesis, mapping, route, views, sign-off and own checks. The release 2.0 run, alone on the machine, took 88 minutes. The release 2.1 run, alone on the
machine, took 203 minutes: synthesis 17, placement 25, the tree 42 (its setup repair 21), global
route 35, detailed route with fill and report 34, the ECO round and GDS 13, the views 6,
`signoff run` 24 and the own checks 7. The release 2.2 run took 224 minutes, the first 44 beside the CI run of the same
commit: synthesis 18, placement 30, the tree 54, global route 35, detailed route with fill and
report 27, the ECO round and GDS 17, and the views, `signoff run` and the own checks 43. The
release 2.3 run took 288 minutes, the first 56 beside the CI run of the same commit: synthesis
21, placement 31, the tree 48, global route 54 (its repair stalled at -23.7 ps), detailed route
with fill and report 35, the ECO round with its repair, its final report and the GDS 54, and
the views, `signoff run` and the own checks 46.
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
  mutant stands as a survivor and the bench catches 29 of 30. In the release 2.3 run a second
  survivor stood, a wrong writeback-slot check at latency 6 on queue 0's port 1, since the bench
  of commit 508ad0c sent integer micro-ops of latency 3 and 4 only; the bench of commit 20fbe35
  sends latencies 5 and 6 on every port and catches it (29 of 30, the `waiting_second` bit
  standing). The argument stands beside the
  bench's test list. In the release 1.0 run and the via C pass the proof finished and the bench
  caught 30 of 30; in the first pass with the register copies and in both release runs of 1.1,
  which shared the machine, it was cut off, and the bench caught 29 of 30. In the release 1.2 run
  the survivor was the allocation kill, which release 1.3's bench catches. In the release 2.1 run,
  alone on the machine, the survivor stood too, as in its development pass, and again in the
  leading-port pass and the release 2.2 run; why the proof did not finish there was not traced.
- Synthesis counts 53,722 standard cells at N = 16 in release 2.3 (53,337 in release 2.2; 52,347
  in release 2.1; 50,603 in release 2.0; 59,749 in release 1.1), 1,222 above the 52,500 that the
  50,000 target allows, after ABC's buffers are taken out of the netlist as placement would take
  them out; this miss stands in `signoff/pending`. The demand-driven lane hand-out of release 2.1
  added about 2,300 cells to the read-lane arbiter, its leading port in release 2.2 about 1,000
  more, and the passing guard of release 2.3 about 400. N is chosen in 16 to 32 to come nearest 50,000 cells,
  and the new count still chooses N = 16, the bottom of the range. Dispatch is 12,698 cells
  against its 10,000 target (signoff/pending; 12,777 cells in release 2.1): its 60 sources that
  wait more than one cycle cost 119 cells each.
- The lockstep run compares the RTL with release 1.3's function carrying this design's repair of
  the ready rule, lane hand-out and passing guard, which is today the same text, so a fault shared
  by both is not seen; the throttle bench run checks the throttle against the interface specification, and the
  bench's own tests check the repaired rules. The run compares RTL only, with `scan_en` low, on
  seeds 1 and 2 (runs/lockstep_release_2_1.rst). In the short run of `make test` (100,000 cycles a
  mix) every listed state is reached at seed 1 but not at every seed: with the passing guard, 40,000
  cycles a mix no longer reach a reset in a running throttle wait.
- The bench's own trace carries random filler in configuration packet bits 27:26, which the bench
  clears in its trace run. Its stimulus was recorded closed-loop under the lane hand-out that
  ignored demand and was not recorded again: the expected outputs are replayed from it open-loop,
  so its wakeups, kills and notices follow the earlier issue order, not the present one.
- The read-lane hand-out serves a mix made only of three-source micro-ops at about 2.75 a cycle:
  with every port demanding three, the leading port and the first queue's two ports get three
  lanes, or only the latter when the leader is one of them (design review, R43; worked on a small
  model of the hand-out, not run on the block).
- The passing guard bounds the wait of a port's oldest ready micro-op at four younger grants, each
  next grant coming within 64 cycles and the lane bound, a bound that can reach some hundreds of
  cycles when few lanes are offered (interface specification, Read lanes). Its cost in throughput
  was measured on the bench's own mixes only (4.0 sustained and 8 at peak in the bench check), not
  on mixes that mask many ready entries.
- Global route's estimate takes each via at 2.3 times the set-up's resistance, a factor fitted on
  the routed worst paths of two databases (the first development pass at 1.176 ns and release
  1.2's). Hold at global route was not judged under it.
- The repair at global route, which times both corners, stopped at +22.4 ps in the first
  development pass at 1.176 ns and at +1.7 ps in release 2.1 and its development pass, while the same repair at the slow
  corner alone reached its 55 ps margin on a copy of the first pass's database. The cause was not
  found. Routing gained 16.0 ps on that estimate there.
- Global route's repair stopped at -23.7 ps in the release 2.3 run, from -59.7 ps, against +11.8
  ps in release 2.2, and the ECO round's repair on the routed database took setup to +6.9 ps
  with 287 cells new, resized or moved and 782 nets routed again. Which of the guard's logic, the
  tree's lower hold (+25.5 against +38.0 ps) and the new layer C fold cost the 35 ps at global
  route was not traced.
- Release 2.2 has 515,614 um of wire, 3.2% above release 2.1's, and global route's
  estimate rose alike (639,822 against 623,345 um); where the extra wire lies was not traced.
- With `scan_en` high in a cycle of RTL simulation in mode `func`, the class buffers load
  other data than release 1.1 did, and the state is not defined until reset (design review,
  R21).
- Static drop reads 2.07% on VDD and 2.26% on VSS in release 2.2 (2.04% and 2.23% in release
  2.1), which leaves 0.74% for the chip's own drop if the total is held at 3%. The worst points lie at queue 2's upper RAM's clock buffers, in
  the 10 um strip between the last core M5 strap and the RAM column's halo, whose rails are fed
  from one side. One more M5 strap pair there would read 1.78% and 1.68% in OpenROAD's analysis on
  a copy of the database; an extra bump would need a pad across the block's edge, since no free
  lattice site lies wholly inside the L (runs/drop_map_850.rst). The grid was not changed.
- The select loop to the `rfr_*` registers is the worst path at every stage. In release 1.0 one
  wakeup register drove the comparators of all four queues and dispatch. Each queue and dispatch's
  snoop now has its own copy, placed within 27 um of its loads, and placement needs no repair
  (+48.7 ps, against +10.7 ps after repair in release 1.0). With the copies alone routing still
  lost 62.5 ps against global route's estimate, spread over every net with many sinks: the
  estimate carried no via C, which is 11.8% of the design's C (runs/route_loss_release.rst,
  runs/via_capacitance.rst). With the via C folded into global route's layer C the loss fell to
  22.3 ps on the via C pass and 5.7 ps in release 1.1, whose global route held less (+44.3 ps).
  In release 1.2 global route held +51.3 ps and routing lost 20.6 ps, to +31.8 ps after the ECO
  round; the routed worst path starts at a queue entry's stored tag. What is left is resistance to the sink on the same nets, which the estimate does not
  carry, and the routed worst path still starts at a copy, since one queue's entries span some
  100 um.
- The via C values were fitted on release 2.2's routing, and global route alone uses them;
  placement and the tree keep the wire C. `scripts/layer_rc.py` judges the wire C that they are
  folded onto and shows the folded C without judging it, so a change of routing style needs a new
  fit by `scripts/via_capacitance.py`.
- Some 20% of the router's time went to spacing lookups, and the clock trunk's spacing rule made
  it 1.8 to 2.3 times slower on a window of the block and about six times slower on the whole
  block; why a rule on 239 nets costs every worker that much was not traced into the router's
  code. The supply shapes cost 5 to 20% each in the window trials and were left as they are.
- Placement at density 0.52 reads -74.2 ps on the select loop (-33.7 ps at 0.60), and the repair
  after the tree takes it to +37.9 ps with 845 Vt swaps. Placement repeats to the byte on the
  same inputs and thread count.
- Clock skew met the project's own bound on the seventh and eighth passes and release 1.0 (54.5,
  55.4 and 47.7 ps at SS), with leaves of 16 flops, and missed on the first pass (76.2 ps), the
  fifth pass's tree (84.0 ps) and both passes with the register copies (72.3 and 77.5 ps). The
  tree builder balances a clock gate's branch only in whole delay buffers from its own estimate,
  and routing delays the register tree's long trunk some 20 ps more than the gates' short
  branches (runs/clock_trim.rst). `flow/clock_trim.tcl` now moves each gate's branch toward the
  free flops' mean arrival plus half that difference, and release 1.1 read 52.2 ps and release
  1.2 46.0 ps. The trim
  judges the placement estimate only, and its 10 ps allowance comes from one routing; the latest
  flops are now gated flops whose branch spreads over 118 um in dispatch's class buffers.
- The new supply grid adds M6 and M7 straps over the RAMs. In releases 1.0, 1.1 and 1.2 the deck
  passed and the static drop read 1.19%, 1.42% and 2.47% on the worse rail, with the RAMs at their
  stated 1.5 mW, which is an estimate.
- Sign-off adds the stated RAM power to the power in the RAM's Liberty view. The kit's view
  charges some 4.4 mW a RAM, so the level uses a view without internal power
  (`scripts/ram_power_view.py`), and the RAM's own dynamic power is then only the stated 1.5 mW.
- The ECO round's incremental route of only the changed nets stopped with DRT-1231 (a pin
  without an access point, on a flop the repair had not touched) in the first release attempt.
  Five attempts on the release 1.0 database did not reproduce it, and the cause was not found
  (runs/eco_incremental.rst). The round again routes only what it changes, and stops naming the
  pin if the router fails; it never falls back to a full route. In the passes with the register
  copies it routed 74 and 2 nets to 0 violations, and sign-off's setup equalled its own figure.
  It judges slew and capacitance in both corners and repairs capacitance 5% below each limit,
  since OpenSTA's violation counts read the slow corner alone and a pin under its limit at SS
  failed sign-off at TT and FF in the third release 1.2 development pass; in release 1.2 it
  changed one cell and routed two nets again.
- The scan stitch walked from each scan port through every buffer to find a chain's tail, and
  rewired a placement buffer that also fed 27 functional pins. Sign-off's equivalence and
  gate-level runs caught it. `make test-scripts` now stitches a small netlist whose chain tail
  runs through a buffer shared with an output, and traces every functional pin to its source
  before and after the stitch and the reorder; the stitch as it was before the fix fails it
  (three loads moved), and so does the test's own broken case.
- M7's C per micron follows the share of its wires that have another net's M7 beside them, which
  moves from one routing to the next (0.47 neighbours per micron in release 1.0, 0.34 and 0.38 in
  the two development passes with the register copies, 0.50 in release 1.1, 0.38 in release 1.2).
  M7 carries under 1% of the wire. Release 1.1 fitted it at release 1.0's share and read +4.6%;
  on the smaller L the second release 1.2 development pass read +18.4%, so M5 and M7 were
  fitted again from that pass's routing, M7 from the pooled fit that judges it, and release 1.2
  reads -2.7%. A routing with another share of M7 neighbours can miss the 5% again.
- The configuration sizes the outline from 7,266 um2 of synthesized cell area (commit f427bb7);
  the floorplan check holds the present synthesis within 5% of it.
- CI keeps its build folder under /var/cache and reuses a stage only when the content of its inputs
  is unchanged. A run that is stopped part-way through a stage can leave that stage's output newer
  than its key, so such a folder must be removed by hand.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and cycle rules
- `doc/flow.rst`: the flow by stage, its settings and reasons, the layer RC correlation and the
  per-stage setup margins, for the next block
- `doc/integration.rst`: outline, pins, clocking, reset, scan, spare cells, power and views for chip
  integration
- `doc/design_review.rst`: the plan review's findings and what covers each, the throttle change's and
  the 850 MHz changes'
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure and cause
