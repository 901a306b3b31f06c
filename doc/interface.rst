Dorris-IQ interface
===================

Dorris-IQ has one clock, ``clk``, and one synchronous active-low reset, ``rst_n``.
Every input is captured in a register, and every output comes from a register (``iss_payload``
from the payload RAM's own read register). Only the dispatch inputs pass through logic first, for
the class decode, the slot clock gates and ``disp_ready``, and ``rfg_avail``, whose lane count also
picks the leading port of the next hand-out (Read lanes). The wakeup and kill inputs are
captured in five equal registers, one for each queue and one for dispatch.
Cycles are counted in ``clk`` periods, and "cycle t" means the period that ends with rising edge t+1.
A signal "in cycle t" is the value that is sampled at the end of cycle t.

Ports
-----

Multi-field buses are packed with element 0 in the least significant bits.
Slot i of ``disp_uop`` is ``disp_uop[77*i +: 77]``, issue port p of ``iss_payload`` is
``iss_payload[46*p +: 46]``, and so on.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock (``core_clk``, 1.176 ns, and 1.25 ns up to release 1.3) in mode ``func``, scan clock (``scan_clk``, 10 ns) in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, held low for at least four cycles
   * - ``disp_valid``
     - in
     - 4
     - slot i carries a micro-op or a configuration packet
   * - ``disp_uop``
     - in
     - 4 x 77
     - dispatch slots, slot 0 oldest
   * - ``disp_ready``
     - out
     - 1
     - the block takes the group offered in this cycle
   * - ``iss_valid``
     - out
     - 8
     - issue port p sends a micro-op
   * - ``iss_payload``
     - out
     - 8 x 46
     - payload of the issued micro-op
   * - ``iss_lane``
     - out
     - 8 x 3 x 5
     - per port p and source k, ``iss_lane[15*p + 5*k +: 5]`` = {valid, lane[3:0]}
   * - ``rfr_valid``
     - out
     - 16
     - register-file read request on lane l
   * - ``rfr_tag``
     - out
     - 16 x 8
     - physical tag read on lane l
   * - ``rfg_avail``
     - in
     - 16
     - lane l is offered for the request three cycles later
   * - ``wk_valid``
     - in
     - 6
     - early wakeup w
   * - ``wk_tag``
     - in
     - 6 x 8
     - tag of wakeup w
   * - ``dvn_valid``
     - in
     - 4
     - notice of the unpipelined unit of queue q
   * - ``dvn_cycles``
     - in
     - 4 x 6
     - cycles R from the notice to the result's writeback, 10 to 63
   * - ``kill_valid``
     - in
     - 1
     - cancel the wakeup of ``kill_tag`` sent two cycles earlier
   * - ``kill_tag``
     - in
     - 8
     - tag to cancel
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (the chains invert)

Queues and issue ports
----------------------

.. list-table::
   :header-rows: 1

   * - queue
     - name
     - class
     - issue ports
     - unpipelined unit (port 1)
   * - 0
     - INT0
     - integer
     - 0, 1
     - integer divider 0
   * - 1
     - INT1
     - integer
     - 2, 3
     - integer divider 1
   * - 2
     - FP0
     - FP
     - 4, 5
     - FP divide/square-root 0
   * - 3
     - FP1
     - FP
     - 6, 7
     - FP divide/square-root 1

Issue port p belongs to queue p/2. Port 0 of a queue (p even) feeds a pipelined unit.
Port 1 (p odd) feeds a pipelined unit and the queue's unpipelined unit.
``dvn_valid[q]`` and ``dvn_cycles[6*q +: 6]`` belong to the unpipelined unit of queue q.

Dispatch slot
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 76
     - kind: 0 micro-op, 1 configuration packet
   * - 75:66
     - source 2: {valid, tag[7:0], ready}
   * - 65:56
     - source 1: {valid, tag[7:0], ready}
   * - 55:46
     - source 0: {valid, tag[7:0], ready}
   * - 45:22
     - opcode
   * - 21:14
     - destination tag
   * - 13
     - destination valid
   * - 12:3
     - ROB index
   * - 2:0
     - rounding mode

Bits 45:0 are the payload. They are stored in the payload RAMs unchanged and appear on
``iss_payload`` when the micro-op issues.
A source whose valid bit is low is not a register source: it needs no read lane and never blocks issue.
A valid source with its ready bit high needs no wakeup.

Opcode
------

Rename delivers pre-decoded opcodes. The block reads only bits 23:20.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23
     - class: 0 integer (queues 0 and 1), 1 FP (queues 2 and 3)
   * - 22
     - unpipelined (divide, remainder, FP divide, square root)
   * - 21:20
     - pipelined latency L minus 3 (L = 3 to 6); ignored when bit 22 is set
   * - 19:18
     - number of register sources; rename sets exactly that many source valid bits, from source 0 up
   * - 17:12
     - operation
   * - 11:0
     - function bits for the unit

The operations in use are listed below as bits 23:12 in hexadecimal.

.. list-table::
   :header-rows: 1

   * - operation
     - bits 23:12
     - class
     - latency
     - sources
   * - MUL
     - ``0x080``
     - integer
     - 3
     - 2
   * - MULW
     - ``0x081``
     - integer
     - 3
     - 2
   * - CLMUL
     - ``0x082``
     - integer
     - 3
     - 2
   * - MULH
     - ``0x180``
     - integer
     - 4
     - 2
   * - MADD
     - ``0x1C0``
     - integer
     - 4
     - 3
   * - DIV
     - ``0x480``
     - integer
     - unpipelined
     - 2
   * - DIVU
     - ``0x481``
     - integer
     - unpipelined
     - 2
   * - REM
     - ``0x482``
     - integer
     - unpipelined
     - 2
   * - REMU
     - ``0x483``
     - integer
     - unpipelined
     - 2
   * - FCVT.F.I
     - ``0x840``
     - FP
     - 3
     - 1
   * - FMIN / FMAX
     - ``0x881``
     - FP
     - 3
     - 2
   * - FCVT.I.F
     - ``0x842``
     - FP
     - 3
     - 1
   * - FADD
     - ``0x980``
     - FP
     - 4
     - 2
   * - FSUB
     - ``0x981``
     - FP
     - 4
     - 2
   * - FMUL
     - ``0xA80``
     - FP
     - 5
     - 2
   * - FMADD
     - ``0xBC0``
     - FP
     - 6
     - 3
   * - FNMSUB
     - ``0xBC1``
     - FP
     - 6
     - 3
   * - FMV.F.X
     - ``0x800``
     - FP
     - 3
     - 0
   * - FDIV
     - ``0xC80``
     - FP
     - unpipelined
     - 2
   * - FSQRT
     - ``0xC41``
     - FP
     - unpipelined
     - 1

Configuration packet
--------------------

A slot with kind 1 is a configuration packet. Its source fields are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - steering policy: 0 least-loaded, 1 alternating, 2 first queue only, 3 second queue only
   * - 7:2
     - limit of queue 0
   * - 13:8
     - limit of queue 1
   * - 19:14
     - limit of queue 2
   * - 25:20
     - limit of queue 3
   * - 27:26
     - dispatch throttle T, 0 to 3 (from release 1.3; ignored by release 1.2)

A limit of 0 is taken as 1, and a limit above N (the entries per queue, 16) is taken as N.
The packet takes effect from the cycle after it reaches D1 and applies to every steering decision
from then on, whatever the age of the micro-op.
Two packets in one group: the higher slot wins, for every field.
A micro-op in the same group as a packet is steered under whatever configuration is in force when
it is steered, so the packet's slot position only orders it against other packets.
Reset sets the policy to least-loaded, every limit to N and the throttle to 0.
Bits 45:28 are ignored. Rename must send bits 27:26 as 0 wherever release 1.2's behaviour is wanted.

Dispatch throttle
-----------------

From release 1.3 the throttle T of the configuration packet spaces out the groups that the block
takes. When a group is taken in cycle t while T is k, ``disp_ready`` is low in cycles t+1 to
t+k, besides the rule of the dispatch handshake below. This stretch of cycles is the group's wait.
At most one group is therefore taken every T+1 cycles, and with rename offering four micro-ops in
every cycle the block takes 4, 2, 1.33 or 1 micro-ops a cycle for T of 0 to 3.
While every packet since reset has carried T = 0, every port behaves exactly as in release 1.2.

- T in cycle t is the value of the last packet that reached D1 in cycle t-1 or earlier, or 0 if
  none has since reset. A packet taken in cycle t is in D1 in t+1 and sets T from t+2.
- The group that carries a packet waits by the T in force when it is taken, not by its own packet.
  So does a group taken in the next cycle, which is possible only when that T is 0. A group taken
  two cycles after the packet's group or later waits by the packet's T.
- A wait is fixed when its group is taken. A packet that changes T while a wait runs neither ends
  nor lengthens it, and the new T applies from the next group taken.
- A cycle with no ``disp_valid`` bit high takes no group and starts no wait.
- Reset: the second reset stage sets T to 0 and ends any running wait at the end of cycles 2 to
  k+1 (with ``rst_n`` low in cycles 0 to k-1, as under Reset below). ``disp_ready`` keeps the reset
  rule, low in cycles 2 to k+1 and first high in cycle k+3, so a group offered in k+3 is taken
  under T = 0 and the next group can be taken in k+4.

Dispatch handshake
------------------

A group is taken in cycle t when ``rst_n``, ``disp_ready`` and at least one ``disp_valid`` bit
are high in cycle t. Every slot whose ``disp_valid`` bit is high is taken.
Slots may be valid in any pattern, and slot order is age order.

While ``disp_ready`` is low rename may hold or change the group. It must keep the ready bits of
a held group up to date with every wakeup and kill, as below.

``disp_ready`` in cycle t+1 is high exactly when neither reset stage (below) is active in cycle t,
no throttle wait (above) covers cycle t+1, and, for each class, the micro-ops held in that class's
buffer at the start of cycle t+1 plus the micro-ops of that class in the group taken in cycle t are
at most 4.
Configuration packets count in neither class.
The class buffers therefore never hold more than eight micro-ops.

**Ready bits at the port.** The ready bit of a source in a group taken in cycle t must reflect
every wakeup on ``wk_*`` and every kill on ``kill_*`` up to and including cycle t-1, by the rule for
an entry's source (Issue queue, Ready).
The block applies the wakeups and kills of cycle t and later itself.

Dispatch pipeline
-----------------

A micro-op taken in cycle D0 moves through these stages.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - D0
     - port
     - group taken on ``disp_*``
   * - D1
     - steer
     - class decode, steering, configuration packets act, micro-ops not steered join their class buffer,
       the micro-op steered to queue q is written into q's steer register
   * - D2
     - transport
     - the steer register's micro-op is written into q's transport register, which stands next to
       the queue, with the wakeups and kill of D1 applied to its ready bits
   * - D3
     - allocate
     - the transport register's micro-op is written into an entry, with the wakeups and kill of D2
       applied, and made younger than every other entry, payload written to the queue's two RAMs
   * - D4
     - select
     - earliest cycle in which the entry can be selected
   * - D5
     - issue
     - earliest cycle on ``iss_*``

An unobstructed micro-op (all sources ready, its class buffer empty, its queue below its limit,
no older ready entry on its port, its unit and writeback slot free, lanes for its sources)
is on ``iss_*`` in D0+5. The bound on this latency is 7 cycles.

**Steering.** Each class (integer, FP) has a buffer of eight micro-ops in age order.
In cycle D1 the steering candidates of a class are the buffer's micro-ops, oldest first, followed
by the micro-ops of that class in the D1 group in slot order.
The two oldest candidates, u0 and u1, may be steered, at most one to each queue of the class.
A queue is eligible when its count is below its limit. The count of queue q is kept by dispatch:
it rises by one at the end of each cycle in which a micro-op is steered to q, and falls at the end
of cycle t by the number of q's entries freed at the end of cycle t-1.

- Least-loaded: u0 goes to the eligible queue with the lower count (the first queue of the class
  on a tie), and u1 goes to the other queue if that one is eligible.
- Alternating: each class has a pointer, reset to its first queue. u0 goes to the queue the pointer
  names if it is eligible, else to the other queue if that is eligible. u1 goes to the queue u0
  did not use, if eligible. After a cycle in which at least one micro-op was steered, the pointer
  names the queue not used by the last micro-op steered (u1 when both are steered).
- First queue only, second queue only: u0 goes to that queue if it is eligible. u1 waits.

The alternating pointer is updated as above under every policy, so it carries over into a change
of policy. A configuration packet does not move it.

u1 is never steered unless u0 is. Candidates not steered stay in or join the buffer in age order.
The first queue of the integer class is queue 0, of the FP class queue 2.

**Snooping.** A source in dispatch or the queues sees the wakeups and the kill of every cycle
exactly once, by the rule for an entry's source (below). The class buffers snoop their sources in
every cycle. The D1 group and the steer registers hold a micro-op for one cycle only, so they keep
their ready bits as loaded. The D1 group's ready bits are snooped as they are read, and the wakeups
and kill of D1 are applied as the transport register takes the micro-op.

Issue queue
-----------

Each queue has N = 16 entries. An entry holds its sources' valid bits, tags and ready bits,
its port binding, its latency code and unpipelined flag, and its state: free, waiting or held.

**Allocation (D3).** The micro-op in queue q's transport register is written into the
lowest-numbered free entry. Dispatch's count guarantees that one is free.
The entry is bound to port 1 if the micro-op is unpipelined; otherwise to the port with fewer
waiting entries bound to it in cycle D3 (port 0 on a tie). The count is taken from the entry states
held in D3, so an entry granted in D3 still counts as waiting and an entry that a kill returns in D3
does not.
The entry becomes older than no other entry and younger than every other entry.
Its payload is written into both of the queue's RAMs at the entry's index.

**Ready.** In cycle t, source k of an entry is ready for select when it is not valid, or when its
tag equals the tag of a wakeup of cycle t-1, or when its stored ready bit is set and its tag does
not equal the tag of a kill of cycle t-1. The stored ready bit takes that value at the end of
cycle t. A kill thus clears only what was set before its own cycle: a wakeup of the killed tag in
the kill's cycle stands. This rule holds for every source in the block and for the ready bits that
rename sends.

**Select (cycle S).** For each port, the request of an entry is the AND of: the entry is waiting
and bound to that port, every source is ready, the port's lanes cover its sources,
and the resource calendar allows it. The oldest requesting entry is granted, unless the port is in
guard. The two ports of a queue never grant one entry, because each entry is bound to one port.

**Passing guard.** A port passes in cycle S when it grants while another of its waiting entries
has every source ready and no request, held back by its lanes, its unit or its writeback slot.
Each port counts its passes up to four, and the port is in guard while its count is four. In
guard, a port grants only its oldest waiting entry with every source ready, and only when that entry
requests. The count rises by one at the end of a cycle in which the port passes out of guard, and
it is cleared at the end of the first cycle in which the port grants in guard. The second reset
stage clears every count.

**Hold and free.** A granted entry is held in S+1 and S+2 and is free from S+3,
unless a kill returns it to waiting first. A kill of cycle S or S+1 on ``kill_*``
(applied in S+1 or S+2) that matches any valid source of a held entry makes the entry waiting
again at its old age, and its ready bits follow the rule above. The micro-op issued in S+1 is then dropped by
the execution units and will issue again. A held unpipelined micro-op returned this way also
frees its unit in the calendar for select from the next cycle (the unit no longer awaits a notice,
and its busy-until time is left as it was). A pipelined micro-op returned this way keeps its writeback slot taken.

An entry freed at the end of cycle t can be allocated in cycle t+1 at the earliest.
Since an entry's RAM word is written only while the entry is free and read only in the cycle the
entry is granted, a RAM word is never written and read in the same cycle.

Wakeup and kill
---------------

The execution side sends a wakeup of tag T on ``wk_*`` in cycle W only when T's value can be read
by any micro-op issued in W+2 or later. A wakeup is normally sent two cycles before T's writeback,
so the value is on the bypass network in W+2. Sources of T become ready in the block's compare in
W+1, so a dependent micro-op can be selected in W+1 and be on ``iss_*`` in W+2.

Every port can write back a result in the same cycle, so up to eight wakeups can fall due together,
but there are six wakeup buses. The execution units send at most six wakeups a cycle and queue the
rest for later cycles, and none is lost. A late wakeup is always safe, because its dependents are
selected no earlier than W+1 of the cycle W in which it is actually sent, and the value is then
read from the register file.

The execution units may cancel a wakeup by a kill of the same tag on ``kill_*`` in exactly W+2,
where W is the cycle in which the wakeup was actually sent. At most one of the wakeups sent in a
cycle is cancellable, whatever cycle they fell due in. The kill is applied in W+3. Every source
with that tag in the queues, the class buffers and the dispatch stages loses its ready bit, and a
micro-op in a steer register in W+3 loses it as its queue's transport register takes the
micro-op, unless a wakeup of the tag in W+2 sets it again (Issue queue, Ready). Select in W+3
ignores the sources that lost it. Entries selected in W+1 or W+2 are still held in W+3 and
return to waiting. The execution units drop every micro-op issued in W+2 or W+3 that reads a
killed tag. A wakeup of the killed tag in W+2 (a result replayed to be read from W+4) is the last
one its sources need: they are ready in the compare of W+3.

Resource calendar
-----------------

Each queue has a calendar of its unpipelined unit and its two ports' writeback slots.
A pipelined micro-op selected in cycle S with latency L writes back in S+1+L.
An unpipelined micro-op writes back in N+R, where R is given on ``dvn_cycles`` in cycle N.

**Writeback slots.** Select in cycle S masks a pipelined micro-op of latency L when a result of the same port is already due in S+1+L.

**Notices.** The unit that takes an unpipelined micro-op on ``iss_*`` in cycle A gives its notice in
a cycle N of at least A+2, with R from 10 to 63 and N+R at most A+64 (the longest divide takes
64 cycles from issue to writeback). A unit gives no notice for a micro-op it dropped.
The block registers the notice and marks the slot
N+R of port 1 as taken at the end of N+1, so select in N+2 and later sees it.
A pipelined micro-op selected in N or N+1 writes back by N+8, so it cannot meet the notice's slot.

**Unit busy.** Selecting an unpipelined micro-op marks the unit as awaiting a notice. The
registered notice in N+1 ends the wait and sets the unit busy until cycle N+R, unless the unit is
already busy until a later cycle, which only the reset hold below can cause.
A new unpipelined micro-op may be selected in cycle S only if the unit is not awaiting a notice and
S+1 is at least the cycle the unit is busy until.
A notice that arrives while the unit is not awaiting one (a divide begun before a reset)
is taken in the same way. An unpipelined micro-op is not checked against the writeback slots,
since its notice gives a slot that no pipelined micro-op can hold.

Read lanes
----------

A lane l offered on ``rfg_avail[l]`` in cycle G can carry the request on ``rfr_*`` in G+3.
The block registers the offer in G+1 and hands out the lanes in G+1 for select in G+2.

Lanes go only where a port can use them. Each port has a demand of 0 to 3 for the hand-out in
cycle G+1, taken in cycle G: the highest index of a valid source plus one, over the entries of its
queue that are waiting or held in G and bound to the port, over the micro-op in its queue's
transport register in G (its D3) if it is bound to the port at allocation, and over the micro-op
that its queue's steer register holds in G (its D2), which counts for both ports of the queue. A
port with no such micro-op has demand 0. Its bound demand is taken in the same way without the
steer register's micro-op, so it never exceeds its demand.

Priority rotates over the queues: in cycle G+1 the queue order is r, r+1, r+2, r+3 (mod 4),
where r is a two-bit counter that rises by one every cycle. The second reset stage clears it,
so it is 0 in cycle k+2 after a reset with ``rst_n`` low in cycles 0 to k-1.
With P0 to P7 the ports in that order (port 0 then port 1 of each queue), the queue sequence of
source positions is: P0's sources 0, 1, 2, then P1's sources 0, 1, 2, then source 0 of P2 to P7,
then source 1 of P2 to P7, then source 2 of P2 to P7. Position (p, k) is in it only when k is below
p's demand.

A hand-out whose offer has n lanes, n at least 1, is of class c = min(n, 3). Each class has its
own leading port, a three-bit counter L(c) over the ports 0 to 7. The second reset stage sets all
three to port 0, and L(c) rises by one (mod 8) after each hand-out of class c. A hand-out with no
lane offered moves none of them. A hand-out of class c first takes the positions of port L(c)'s
sources 0 to b-1, where b is L(c)'s bound demand taken in G, and then the queue sequence with
those positions left out. The offered lanes, in ascending index, go to the positions in this order
until the lanes run out.

No micro-op waits for its lanes for ever. A port whose bound demand is at least k gets at least
k lanes in every hand-out of a class c of at least k that it leads, and with no reset between them
it leads one of every eight consecutive hand-outs of each class. Any 7(4-k)+1 consecutive
hand-outs with at least k lanes therefore include one that it leads: 22 for one source, 15 for two
and 8 for three. A micro-op with k sources is in its port's bound demand from the hand-out in its
D4 on, so among any that many consecutive hand-outs with at least k lanes from then on, one gives
it its lanes for the next select, whatever the other ports demand and however the offers fall
against the rotation. If in that select its sources are ready and its unit and writeback slot are
free, it or an older entry on its port issues.

Younger micro-ops of the port can still take the unit or the writeback slot of an older one in the
selects where it has its lanes, for instance a divide whose notice puts its writeback on the slot
of an FMADD's next such select. The passing guard bounds that wait. Let e be the oldest waiting
entry of port p with every source ready, with k sources. Every grant on p before e's is either a
pass or a grant of an older entry that became ready, so while e stays the oldest ready entry, p
grants at most four younger micro-ops ahead of it. A grant on p takes a unit or writeback slot for
at most 64 cycles (the longest divide writes back in A+64). So the next grant on p comes at the
latest in the select of the last of the first 7(4-k)+1 hand-outs with at least k lanes that come
from e's D4 on and 64 or more cycles after p's last grant.

A micro-op in its D2 is bound to no port, so it adds nothing to a leading port's first positions.
A micro-op with three sources in an otherwise empty block therefore gets its lanes for select in D4
in every phase of the rotation when at least five lanes are offered. For the hand-out in D3, whose
demand is taken in D2, it counts for both ports of its queue, so with three or four lanes it gets
them from the hand-out in D3 only when its queue is first in that hand-out's queue order, and
otherwise from the hand-out in D4, for select in D5.

In select, a port's budget is the number of its source positions that received a lane. An entry is
masked on its port when it has a valid source k with k not below the budget.

When port p grants in cycle S, in S+1: ``iss_lane`` of p's source k is {1, lane} for each
valid source k and {0, 0} otherwise, and each lane that carries one of p's valid sources has
``rfr_valid`` high and ``rfr_tag`` equal to that source's tag. Lanes that carry nothing show
``rfr_valid`` low and ``rfr_tag`` 0. ``iss_lane`` of a port that does not issue is all zero.

Issue
-----

``iss_valid[p]`` in S+1 marks the micro-op granted on port p in S.
``iss_payload`` of port p in S+1 is that micro-op's payload, read from the RAM.
In cycles with ``iss_valid[p]`` low, ``iss_payload`` of port p has no meaning.

Reset
-----

``rst_n`` is captured by a port register (the first stage) and passed through one more register
(the second stage) that resets the control state. With ``rst_n`` low in cycles 0 to k-1 (k of at
least 4):

- the first stage is high in cycles 1 to k, the second in cycles 2 to k+1;
- the first stage clears ``disp_ready``, ``iss_valid``, ``iss_lane``, ``rfr_valid`` and ``rfr_tag`` at
  the end of cycles 1 to k, so they are low in cycles 2 to k+1 at least;
- no group is taken in cycles 0 to k-1, whatever ``disp_ready`` shows, since a transfer needs ``rst_n`` high;
- micro-ops on ``iss_*`` in cycles 0 and 1 were selected before the reset was seen and are valid issues;
- the second stage empties the dispatch stages, class buffers and queues at the end of cycles 2 to k+1;
  every micro-op not issued by cycle 1 is discarded;
- ``disp_ready`` is first high in cycle k+3.

Reset clears only control state: valid bits, entry states, counts, the calendars, the lane rotation
and leading ports,
the steering pointers, the policy (least-loaded), the limits (N), and from release 1.3 the throttle
(0) and its wait.
After reset each calendar holds its unit busy and its port-1 writeback slots taken for 64 cycles:
in cycle k+2 the unit is busy until k+66, awaits no notice, and every port-1 slot up to k+65 is
taken, so a new unpipelined micro-op can be selected in k+65 at the earliest and no new port-1 result
is due before k+66. A divide issued by cycle 1 writes back by cycle 65, so it can neither be joined by
a new one nor meet a new result. Its notice changes nothing: one registered while the second stage
is active is lost with the rest of the calendar, and a later one finds its slot taken and the unit
busy until a later cycle.
Pipelined micro-ops issued before the reset write back by cycle 7, long before any micro-op
dispatched after the reset can issue (k+8 at the earliest).
The execution units keep running through a reset of the block, so notices, wakeups and kills
may arrive in any cycle of it.

Scan
----

In mode ``shift`` (``scan_en`` high) the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]``
on ``clk``. The scan flops have only an inverted output, so each chain inverts an odd or even
number of times, as listed in the chain report of the build. In mode ``func`` ``scan_en`` is 0.
With ``scan_en`` high in any cycle of mode ``func``, the state of the block is not defined until
the next reset.

The dispatch throttle T and its wait (two bits each) are on the chains like every other register,
so shift loads them from ``scan_in`` and a capture starts from the values shifted in. The RTL
still clears both in every cycle with ``scan_en`` high, but in shift the scan flop's multiplexer
takes the chain instead, so that clear never reaches them. Release 1.3 made the throttle as a metal
change, with its four flops on no chain and cleared by every shift cycle, so a capture there
always started with T and the wait at 0. This design builds the throttle in the RTL.
