Dorris-IQ design review
=======================

The plan was reviewed against the requirements before any design work, by working concrete cases
through it cycle by cycle and recomputing its budgets. Each finding below has a failing case that
the plan as first written allowed, the fix now in the plan and the interface specification, and
the testbench run or flow run that covers it. Testbench runs are named by their ``test=`` argument.
R1 to R10 and R14 are serious, and R11 to R13 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A group waits on the port with ``disp_ready`` low, and a wakeup or kill of one of its source
       tags comes while it waits. The block snooped only groups it had taken, so the source never
       became ready (deadlock) or a killed source stayed ready.
     - serious
     - A source's ready bit at the port reflects every wakeup and kill up to the cycle before the
       group is taken. Rename keeps a waiting group's ready bits up to date, and the block snoops
       from the taking cycle on, in the dispatch stages, the class buffers and the queues. Ready bits
       are never behind a clock gate.
     - ``test=wakeup`` (wakeups and kills of a waiting group's sources, in the port, the class
       buffers and the dispatch stages), ``test=model``
   * - R2
     - A notice with R = 8 in cycle N while port 1 selects a latency-6 micro-op in N or N+1. Both
       results land in N+8.
     - serious
     - R is counted from the notice to the writeback in the pipelined frame and is at least 10.
       The registered notice writes its slot into the shift register, seen by select from N+2.
       The dividers pad short cases.
     - ``test=calendar`` (notices at R = 10 against latency-6 selects in N to N+3,
       ``writeback_collisions`` stays 0)
   * - R3
     - Two cancellable wakeups in one cycle W, both killed in W+2. One kill port carries one tag,
       so the second kill came late and its dependent had already been freed.
     - serious
     - At most one cancellable wakeup a cycle, and its kill comes in exactly W+2. The execution
       units delay a second cancellable wakeup. A selected entry is held in S+1 and S+2, so the
       dependents selected in W+1 and W+2 are still held when the kill is applied in W+3.
     - ``test=wakeup`` (kills at W+2 for dependents selected in W+1, W+2 and W+3, with an assertion
       that the bench's execution side never sends two cancellable wakeups in one cycle)
   * - R4
     - A stream of groups of three integer and one FP micro-op, then one integer and three FP, with
       at most one micro-op per queue per cycle and whole groups only. It ran at 2.0 micro-ops a
       cycle, and the third micro-op of a group broke the 7-cycle bound.
     - serious
     - One in-order buffer of eight per class, snooped like an entry. ``disp_ready`` is high while
       both buffers can take a whole group of one class. A balanced mix has four of each class in
       any two consecutive groups.
     - ``test=workload`` (``sustained_upc`` of at least 4.0), ``test=latency``
       (``dispatch_to_issue_cycles`` at most 7)
   * - R5
     - A wakeup in W puts the value on the bypass in W+2, but with an issue register after the RAM
       a dependent left the block only in W+3. Chains could not issue back to back, and latencies
       of 1 or 2 could not send their wakeups early enough at all.
     - serious
     - ``iss_payload`` is the RAM's clocked read data, so issue is in S+1 and wakeup to issue is two
       cycles. Pipelined latencies are 3 to 6.
     - ``test=wakeup`` (a dependent chain of latency-3 micro-ops issues every 3 cycles, and no
       micro-op issues before W+2 of its last source's wakeup)
   * - R6
     - Reset in mid-traffic with the execution units running. The calendar forgot a divide in
       flight (notice with R = 40 before the reset) and then issued a new divide into the busy
       divider, or a latency-6 micro-op onto the old divide's slot.
     - serious
     - After reset each calendar holds its unit busy and its port-1 slots taken for 64 cycles.
       A divide writes back at most 64 cycles after issue, and a notice never shortens the time a
       unit is busy, so a late notice of a divide begun before the reset changes nothing.
     - ``test=calendar`` (reset during a long divide, with the bench's divider running through it),
       ``test=model``
   * - R7
     - ``rst_n`` low in cycles 0 to 3 acted through the distributed reset only from cycle 2, so the
       registered ``disp_ready`` was high in cycles 0 to 2 and a group taken in cycle 2 was wiped.
       ``iss_valid`` and ``rfr_valid`` could also be high in reset.
     - serious
     - The first reset stage clears ``disp_ready`` and every valid output, a transfer needs
       ``rst_n`` high, and the cycle timing of reset is in the interface specification.
     - ``test=reset`` (a group offered in every cycle of a minimum reset and right after it, reset
       in mid-traffic), the four-state reset simulation
   * - R8
     - Allocation wrote only the new entry's age row. Entry 1 (divide J) was older than entry 0.
       Entry 0 was freed and reused by divide Y. Row 1 still said entry 0 was older and row 0 said
       entry 1 was older, so each blocked the other on port 1 for good.
     - serious
     - Allocation sets the entry's row and clears its column.
     - ``test=age`` (entry reuse with ready entries on one port in both orders, with the RTL's
       assertion that the age matrix stays antisymmetric over valid entries)
   * - R9
     - The select cycle's second endpoint, the ``rfr_*`` registers, was missing from the loop
       budget. From wakeup registers at the bottom edge to a source 262 um away, compare, ready,
       mask, age select, 24:1 tag multiplexer, 105 um to the corner and the lane crossbar came to
       about 1,185 ps at SS LVT, about 80 ps over.
     - serious
     - Wakeup and kill registers at the inside corner, the lane crossbar driven from the
       registered budget, SLVT on the loop's shared tail, RAM clock pins on the register tree, and
       the select cycle budgeted at both endpoints.
     - Trial placement run at SS with scan flops, clock gates, OCV and uncertainty, reporting the
       worst paths to the RAM address and to ``rfr_*`` (placement 3 at N = 16: +52.8 ps and
       -22.2 ps, the trial placement record)
   * - R10
     - A configuration packet set both integer limits to 0, which the field can encode. No
       integer micro-op was steered again and dispatch stalled for good.
     - serious
     - Limits are clamped to 1 to N, and policy and limits have reset values.
     - ``test=config`` (limits 0, 1, N and above N, and a limit lowered below the occupancy in
       mid-traffic), ``test=model``
   * - R11
     - The arms held all four queues and would start near 56% utilization while the lower-left
       quadrant sat near 18%. The L met 46% only on average, and the loop's cells were packed
       tightest.
     - minor
     - Entry arrays and select logic run across the inside corner, and utilization is checked per
       region.
     - Floorplan check in CI, utilization per region
   * - R12
     - Counting slips in the plan's sizes (2,300 comparator inputs per tag bit instead of 288,
       2,000 comparators per queue instead of 504, and a chain length that did not follow from the
       flop count).
     - minor
     - Counts rederived in the plan, section Sizes and margins, and N set at the first synthesis.
     - First synthesis run, cell and flop count recorded in the runs table
   * - R13
     - With the policy first queue only, a group of four integer micro-ops takes four cycles to
       steer, so the 7-cycle bound cannot hold for every micro-op.
     - minor
     - The bound and ``dispatch_to_issue_cycles`` apply to an unobstructed micro-op, which the
       interface specification defines.
     - ``test=latency``
   * - R14
     - Eight latency-3 micro-ops, one on each issue port (the lanes allow six of them two sources),
       are selected in one cycle with their writeback slots free. All eight wakeups fall due two
       cycles later on six buses. The plan let the execution units delay only a second cancellable
       wakeup, so two results had no bus and their dependents could wait for good.
     - serious
     - The execution units send at most six wakeups a cycle and queue the rest for later cycles
       without loss. A late wakeup is safe, because dependents are selected only from W+1 of the
       cycle W it is sent in and read the value from the register file. A kill comes in W+2 of the
       actual send, and the limit of one cancellable wakeup a cycle counts the cycle of sending.
     - ``test=burst`` (eight issues in one cycle, six wakeups sent when due and two one cycle
       later, no dependent issued before W+2 of the wakeup sent, and a late wakeup killed in its
       W+2 with its dependent issued again after the re-wakeup)

``test=model`` runs the RTL against the reference model's 4,000-cycle trace, which mixes every
class and latency, divides, configuration packets, kills, lane withdrawals and one reset in
mid-traffic.

Wakeup register copies
----------------------

The copy of the wakeup and kill registers for each queue and for dispatch's snoop (commit b4bf2c2,
after release 1.0) changes the plan, so it was reviewed the same way, against the requirements,
the plan and the interface specification, with the first placement of the change. No serious
fault was found. R15 to R19 are minor.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The placement report traced the copies from ``wk_tag*`` and ``kill_tag*`` only, so the 35
       valid-bit copies, which feed the same compares, were missing from its table and its worst
       paths.
     - minor
     - The report traces every ``wk_*`` and ``kill_*`` input, 315 registers.
     - Placement report of the candidate pass
   * - R16
     - The plan gave 48 compare inputs a queue copy and 264 a tag bit before the change. The
       allocation stage's three sources also compare against the queue's copy, so a queue's copy
       drives 51 and a tag bit drove 276.
     - minor
     - Counts corrected in the plan.
     - Load column of the placement report (52 and 73 with the next flop's scan input)
   * - R17
     - Figures that the change moves were left as they were: chains of 391 or 392 flops (now 407 or
       408), 93 port flops (now 345), 45.4% at the outline (now 45.8%), the loop budget's row for
       registers at the inside corner, and the interface's "captured at the port".
     - minor
     - Figures and sentences updated in the plan and the interface specification.
     - Synthesis and chain reports of the candidate pass, ``scripts/scan_shift.py``
   * - R18
     - The placement figures of the change named no run.
     - minor
     - The candidate pass has a run record and a row in the runs table; the +10.7 ps of release
       1.0's placement is where its repair stopped (10 ps target), not its unrepaired slack.
     - Runs table
   * - R19
     - The copies of queue 1 and queue 3 sit 19 and 21 um from the centre of their loads on
       average, pulled toward the pins, and nothing in the flow holds a copy by its loads.
     - minor
     - None needed at placement: the worst path from a copy reads +51.3 ps there, and the routed
       pass shows whether the wire left on the loop is small. The copies are not bounded.
     - Routed worst paths from the copies in the candidate pass's record

The review also worked through reset (every valid copy is cleared by the first reset stage),
scan (copies differ only while shifting, and capture reloads them from the ports), the kill rule
within each copy, one-cycle agreement between a queue and dispatch (each cycle is compared by one
copy only), equivalence (register names pair one to one) and mutants: nine faults planted in a
single copy, each caught by the bench, and no copy seen to differ from another in any bench run
after the first clock edge.

Dispatch rework and age triangle
--------------------------------

The area work after release 1.1 (commits f189aab to c185a86) was read against the interface
specification before it landed: the one-triangle age matrix, the class buffers' four write banks
and even and odd reads, the steer registers that keep their ready bits as loaded with the queues
applying D2's wakeups and kill at the allocation register, the D1 group's ready bits behind its
gate, and the configuration pick. The reading found no case in which the ports differ from
release 1.1 with ``scan_en`` low. Its runs were ``make lockstep`` on seeds 1 and 2, the functional
part of ``make test`` on 4 threads (bench 14 of 14, two mutants survived), an unconstrained
random comparison with release 1.1 on 13 seeds of 300,000 or 400,000 cycles, and planted mutants.
Every finding is minor.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R20
     - The allocation register's kill is now the only place where a kill of D2 reaches a micro-op
       in a steer register. Stuck off for queue 0's source 1 it survives every bench test, and no
       lockstep mutant touched it (``dispatch_kill_loses`` changes the dispatch snoop, which no
       longer serves that stage).
     - minor
     - A lockstep mutant for it (``queue0_incoming_kill_lost``). The bench was locked in release
       1.2, so the bench case was listed as a known weakness then. Release 1.3's bench has it:
       for every queue and source, a kill applied while the micro-op is in its steer register.
     - ``make lockstep-mutant``; ``test=wakeup`` (release 1.3), which fails with the mutant in
       queue 0 source 1 and in one source of each other queue
   * - R21
     - With ``scan_en`` high in a cycle of RTL simulation, a class buffer entry that is not written
       loads its bank's micro-op, where release 1.1 loaded zero, and the ports differ from release
       1.1 on 6 of 6 seeds. In the netlist every scan flop takes ``scan_in`` then, and in both
       releases gated fields are lost under ``scan_en`` in RTL.
     - minor
     - The interface specification states that the block's state is not defined after
       ``scan_en`` is high in mode ``func``, until the next reset.
     - Random comparison with ``scan_en`` high in 10% of cycles (differs); with the entry's input
       masked by its write enable the same seeds matched, which shows the cause
   * - R22
     - Four sentences of the interface specification described the old implementation: the
       snooping paragraph, the kill's reach in W+3, the D2 row ("copied") and the D3 row ("age
       row set and column cleared"). The introduction's claim that no input has logic in front of
       its register was wrong before the rework, for the dispatch inputs.
     - minor
     - Sentences rewritten. Port behaviour is unchanged.
     - ``make lockstep`` against release 1.1 (no difference)
   * - R23
     - The plan still named an N x N age matrix and put the age row behind the entry's clock gate.
       R1's fix says ready bits are never behind a clock gate, and R8 names an assertion that the
       age matrix stays antisymmetric, which went with the second triangle.
     - minor
     - The plan's Units table and gated list corrected. R1 and R8 stand as written: the D1
       group's and steer registers' ready bits now sit behind their stage gates, and a single
       stored triangle is antisymmetric by construction.
     - ``test=age``, ``make lockstep``
   * - R24
     - The integration notes' chain lengths and flop count date from before the 480 age flops
       were removed.
     - minor
     - Taken from the chain report of the release 1.2 development pass.
     - ``scripts/scan_shift.py`` on that pass's final database

Dispatch throttle (release 1.3)
-------------------------------

The interface change and the plan of the metal-only ECO (integration notes, section Dispatch
throttle ECO) were reviewed before the ECO script landed, on a trial mapping of the new logic onto
the release 1.2 database. The reviewer worked cases through the rules cycle by cycle and timed the
trial on that database with its parasitics and an estimate for the new wires.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R25
     - The trial mapping, 59 gates from ABC with the group taken as the OR of the four slot
       clock gates' enables, put seven gate levels and about 124 um of new wire after ``rst_n``
       and ``disp_valid``. Estimated at SS, ``disp_ready``'s D missed setup by 12.6 ps and the two
       wait registers by 57.5 and 40.4 ps. The mapper protected only the path into ``disp_ready``,
       not the wait registers, which the same inputs feed. A late capture can load a glitch of the
       wait's next state, so ``disp_ready`` could fall even with T = 0.
     - serious
     - The logic is mapped by hand (``eco/throttle/logic.v``). The group taken is computed again
       from the ``disp_valid`` input nets, and ``rst_n`` enters each path at the last gate but one.
       The wait joins the AND gate of release 1.2's next ``disp_ready`` at its input from the
       second reset stage, which comes from a register. The gates after ``disp_valid`` and
       ``rst_n`` are bound first, nearest that gate. The RTL states the wait and ``disp_ready`` in
       the same form, equal to the first in every reachable state, since a group is taken only
       while the wait is 0.
     - Sign-off of the ECO's configuration (setup at SS); ``make throttle-report`` (the new
       logic's worst path)
   * - R26
     - The four new flops are on no chain and their ``SE`` is tied low, so after a shift they hold
       whatever their next state was, unknown to a test program. ``disp_ready``'s captured value
       is then unknown whenever release 1.2's next state is 1, and faults that only ``disp_ready``
       shows are lost to scan.
     - minor
     - Every cycle with ``scan_en`` high clears the throttle and the wait (RTL, gates and the
       interface specification, section Scan), so every capture starts with both at 0.
     - ``make check-scan-clear`` on the ECO's netlist, and its bad case
   * - R27
     - The integration notes said that a used spare is renamed and a used spare flop joins a
       chain. The ECO does neither, so the scan and clock checks count four working flops as
       spares, and the floorplan check, which holds every spare to its tie cell, cannot run on
       the ECO database.
     - minor
     - The notes now say that used spares keep their names, since sign-off's ``frozen`` check
       would count a renamed cell as removed and added. The counting is listed among the known
       weaknesses.
     - Sign-off's ``frozen`` check with no exception
   * - R28
     - "With T = 0 every port behaves as in release 1.2" fails once a throttle has been set: with
       T = 3 in force, a group taken in cycle 10 that carries a packet with T = 0 still holds
       ``disp_ready`` low to cycle 13.
     - minor
     - Reworded: while every packet since reset has carried T = 0.
     - ``test=throttle`` (T changed while a wait runs)
   * - R29
     - Release 1.2's specification said nothing of packet bits 45:26, so rename built to it may
       send any value there, and with bits 27:26 at 3 it would get one group in four. The bench's
       own trace carries such filler: its packets hold T = 3 and T = 2 in several cycles.
     - minor
     - The specification says that rename must send bits 27:26 as 0 wherever release 1.2's
       behaviour is wanted. The bench's trace run clears the two bits, and the trace generator
       runs the model as release 1.2, which ignores them.
     - ``test=model`` on the patched bench; ``make lockstep-throttle``
   * - R30
     - After the ECO little spare logic is left in dispatch, so a second fix there would reach
       into the queues' groups.
     - minor
     - None. The integration notes give what is left in each unit.
     - The ECO's spare table


In the 850 MHz design the throttle is built from the RTL, so R25's hand mapping, R27's spare
naming and R30's spare count no longer apply, and sign-off's ``slack`` check times the throttle's
paths with the rest. R26 is replaced by the chains: the four registers are scan flops on the
chains, and a capture starts from the values shifted in. R29 is now covered by ``test=model`` on
the locked bench and by ``make lockstep``, whose packets draw every throttle value.

850 MHz speed grade (release 2.0)
---------------------------------

The speed changes were reviewed before the release run: the RTL against release 1.3's function
(commit d4e4bf2's RTL with its throttle patch), the flow and floorplan changes since that commit,
and the SDC against the specification's limits. The reviewer applied the patch to release 1.3's
RTL and compared it with the new RTL (equal but for one comment), ran a testbench of dispatch
alone against a reference written from the interface specification's throttle rules (400,000
random cycles, no mismatch, and a wrong wait load caught), and checked 38 port budgets of the SDC
against the limits by script (all met, and a copy with two budgets 1 ps short failed). The
floorplan is release 1.2's. No finding was serious.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R31
     - The throttle's comment said that shift clears the two registers, which are on no chain.
       In this design they are scan flops, and in shift the chain takes their input.
     - minor
     - Comment rewritten (commit 0b3bc2a). The clear on ``scan_en`` stays, so the RTL is
       release 1.3's, and it never acts in the netlist.
     - sign-off's ``equiv`` and ``rtl`` with ``scan_en`` at 0; ``make own-checks`` (scan shift,
       6,042 flops on the 16 chains)
   * - R32
     - The comment that raised ``SETUP_REPAIR_ITERATIONS`` to 400 said the repair at global
       route stopped at 200, but the log shows it counting to 368 and gaining 0.7 ps after
       iteration 200.
     - minor
     - Put back at 200 (commit d42d4cf).
     - The first development pass at 1.176 ns (its global route log)
   * - R33
     - The placement repair reads ``SETUP_REPAIR_ITERATIONS``, which lies in the clock tree's
       settings, and placement's content key hashed only its own section. A kept build folder
       would reuse a placement made at another count.
     - minor
     - Placement's key takes the clock tree's section too (commit 9abaf7c).
     - The placement key's digest changes with the setting and returns when it is put back
       (seen with 200 and 201)
   * - R34
     - The placement report's endpoint histogram could print zeros when nothing is constrained,
       and a partial parse would undercount.
     - minor
     - The report stops when a line with a verdict is not parsed, when the worst slack is not
       finite and when the lowest parsed slack is not the worst.
     - A run with a broken pattern (stopped at "0 of 148 endpoint lines parsed")
   * - R35
     - ``rst_n`` has the least time inside the block (548 ps) and feeds the throttle's paths into
       ``disp_ready`` and the wait, which R25 found failing in the ECO. Neither the placement
       report nor the plan's budget table named it.
     - minor
     - A section for the reset input in the placement report (+229.7 ps at placement), and the
       half-period ports in the plan's table.
     - ``3_place_paths.rpt``; sign-off's ``slack``
   * - R36
     - The README still described the throttle ECO as living in ``eco/throttle`` and did not say
       how release 1.3's ECO is rebuilt.
     - minor
     - The README says that release 1.3, the ECO included, is built by ``make signoff`` at
       commit d4e4bf2, and the retired targets and weaknesses are gone.
     - ``git grep eco/throttle`` finds only history
   * - R37
     - The integration notes still gave the ECO's targets, the throttle's flops off the chains,
       6,038 chain flops and a skew bound of 62 ps.
     - minor
     - The notes describe this design: the new clock, budgets, chains, power and drop.
     - The integration notes against the release run's reports
   * - R38
     - The own skew bound of 58 ps was a literal in the clock report, beside a port bound
       computed from the period.
     - minor
     - The bound is 5% of the SDC's period in whole ps.
     - ``make test-scripts``: the skewed tree fails at 1,250 ps and passes at 3,200 ps
   * - R39
     - The SDC's header said that every figure below it is the specification's limit, which is
       not true of the load, transition and fanout settings.
     - minor
     - Reworded to name the period, uncertainties and port budgets.
     - sign-off's ``sdc`` check
   * - R40
     - The run index had no rows for the trial placement and the lockstep record at 1.176 ns.
     - minor
     - Rows added.
     - runs/index.rst

Ready rule and read-lane demand
-------------------------------

The repair of the ready rule (a wakeup in its tag's kill cycle stands) and the demand-driven lane
hand-out were reviewed from the requirements, the plan and the interface specification alone, by
cases worked cycle by cycle. Two findings are properties the block has had since release 1.0 and
that the new hand-out does not make worse. They are left as they are and listed in the README's
known weaknesses, because mending them changes the hand-out's walk or the register files' duty,
which this repair does not take on.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R41
     - Hold and free still said that the kill clears the held entry's ready bit with no
       exception, against the new Ready rule, so a bench written from that section would expect
       the returned entry to wait for good.
     - major
     - The section says the entry returns to waiting and its ready bits follow the Ready rule.
     - Model test ``test_replayed_wakeup_returns_held_entry``; the bench's replayed-wakeup case
       in ``test=wakeup``
   * - R42
     - The claim that a lone three-source micro-op gets its lanes in every phase held only with
       five lanes offered. In D3 it counts for both of its queue's ports, so with three or four
       lanes it issues in D0+6 outside its queue's lead phase.
     - minor
     - Read lanes and the plan state the five-lane condition and the D0+6 case. D0+6 is within
       the 7-cycle bound.
     - Model test ``test_three_sources_with_few_lanes`` (3, 4 and 5 lanes, four phases, integer
       and FP)
   * - R43
     - With every micro-op three-source (MADD and FMADD in every group) and 16 lanes, only the
       leading queue's ports get three lanes, so such a mix issues about two a cycle.
     - major
     - None. With the leading port (R46 to R50) three ports, or two when the leader is in the
       first queue, get three lanes, about 2.75 a cycle; a port-major walk would serve five. The
       workload's mix meets 4.0, and the README lists the weakness.
     - Worked by hand and on a small hand-out model in the review of the leading port (4.0 up to
       about half three-source, 3.75 at 70%, 2.75 at all), not run on the block; the bench's
       ``test=workload`` measures 4.0 on its own mix
   * - R44
     - With few lanes offered a port can starve: a DIV on port 1 whose result a MADD on port 0
       waits for gets at most one lane with three lanes offered in every cycle. With lanes
       offered only every fourth cycle, one queue is always last.
     - major
     - Each offer class (one, two, three or more lanes) has a leading port that takes its bound
       sources first and moves on after each hand-out of its class, so a waiting k-source
       micro-op gets its lanes within 7(4-k)+1 hand-outs with at least k lanes (R46 to R50).
     - The bench's lane scenarios at the end of ``test=latency`` (three lanes in every cycle, three
       and one in turn, all lanes in every fourth cycle only); model tests
       ``test_divide_gets_lanes_from_three_lane_offers``,
       ``test_divide_gets_lanes_from_alternating_offers`` and
       ``test_fadd_gets_lanes_from_sixteen_lane_offers``
   * - R45
     - The plan's dispatch rework said each queue applies the wakeups and kill of D2 as the
       micro-op arrives, which reads as dropping D1's.
     - minor
     - The plan names D1's at the transport register and D2's at allocation, as the interface
       specification does.
     - The bench's ``test=model`` and ``test=wakeup`` runs

Read-lane leading port
----------------------

The leading port per offer class, which mends R44, was reviewed from the requirements, the plan
and the interface specification alone, by cases worked cycle by cycle and on a small model of the
hand-out. The review found the bound 7(4-k)+1 sound, both hangs of R44 mended, and the lone
micro-op's D0+5 with five or more lanes kept in every phase. Its recount of R43 is in that row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R46
     - An FMADD waiting on port 5 with younger FDIVs behind it: each time port 5 leads a
       hand-out with three lanes, the last FDIV's notice has taken the FMADD's writeback slot, and
       when its slot is free port 5 has two lanes, so an FDIV issues instead. With offers of eight
       cycles of two lanes and eight of three, and every divide 12 cycles, the FMADD never issues.
     - major
     - The passing guard (interface specification, Issue queue and Read lanes): after four grants
       past a ready but masked entry a port keeps to age order until it grants, so the oldest ready
       micro-op issues after at most four younger ones, each next grant coming within 64 cycles and
       the lane bound. The guard's term is formed from registers ahead of the wakeup compare.
     - The bench's FMADD-behind-divides scenario at the end of ``test=latency`` and in
       ``test=lanes`` (FMADD on port 5 after at most four FDIVs and within the bound); model test
       ``test_fmadd_not_passed_for_good_by_divides``
   * - R47
     - The hand-out's cycle arrives at 1,020 ps mapped alone with no wire, 64 ps later than
       without the leader, and the plan gave it no budget.
     - major
     - The plan gives the mapped figure; the layout's worst slack at the arbiter's registers is
       in the integration notes.
     - The development pass's timing at the arbiter's ``lane`` and ``budget`` registers
   * - R48
     - Read lanes said that a lone three-source micro-op gets three or four lanes in D3 only when
       its queue "leads", while the section now uses "lead" for the leading port.
     - minor
     - Both texts say "first in that hand-out's queue order".
     - Model test ``test_three_sources_with_few_lanes``
   * - R49
     - The leader is chosen from the lane count of the offer on ``rfg_avail`` before its
       register, which the interface's opening paragraph did not allow.
     - minor
     - The interface names ``rfg_avail`` beside the dispatch inputs, and the plan says why. The
       offer itself is still captured by the offer register.
     - Sign-off's ``timing`` check (the grant input's budget in the SDC)
   * - R50
     - The plan's Reset paragraph did not list the leading ports among the state that the second
       stage clears.
     - minor
     - Listed.
     - The bench's lane scenarios, each of which starts from a reset of five cycles
