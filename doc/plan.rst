Dorris-IQ plan
==============

Dorris-IQ is the scheduler of the server core's complex-integer and floating-point units.
It takes up to four renamed micro-ops a cycle from rename, holds them in four issue queues until
their sources are ready and their unit and writeback slot are free, and issues up to eight a cycle
to the multiply/divide and FP units. The chip carries one per core, 128 in all, so area and leakage
count. We build it in ASAP7 and close it at 850 MHz (a 1.176 ns period) at SS, 0.63 V, 100 C.
Releases 1.0 to 1.3 were the 800 MHz grade (1.25 ns) of the same function.

What is seen at the ports, cycle by cycle, is specified in the Dorris-IQ interface specification.
This plan gives the structure behind it, the reasons for it, and the sizes and margins we derive
from it. Every figure below is an estimate until the synthesis, placement and routing runs replace
it, and the runs table records where that has happened.

Function
--------

- Dispatch accepts a group of up to four slots a cycle on a valid/ready link. A slot carries a
  micro-op with up to three 8-bit physical source tags and a 46-bit payload, or a configuration
  packet that sets the steering policy and the queue limits.
- Each micro-op is steered to one of the two queues of its class (integer or FP), at most one
  micro-op per queue per cycle.
- Four queues (INT0, INT1, FP0, FP1) hold N = 16 entries each. Tags, ready bits, state and an age
  matrix are in flops. The payload is in two 32x46 RAMs per queue, one per issue port.
- Each queue grants the oldest ready entry on each of its two ports.
- A resource calendar per queue keeps a writeback-slot shift register per port and the busy state
  of the queue's unpipelined unit (integer divider or FP divide/square-root, outside the block).
- Early wakeups come two cycles ahead of the result, and a kill cancels a wakeup two cycles after it.
  A wakeup in the kill's own cycle stands, so a replayed result wakes its dependents again.
- A read-lane arbiter shares the register files' 16 read lanes among the source positions that the
  eight ports can use.
- Throughput is 8 issues in a cycle at peak and 4 micro-ops a cycle sustained on a balanced mix,
  with no writeback collision.

The tag space is one 8-bit namespace for both register files, so a wakeup compares all eight bits
and never looks at the class.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - dispatch
     - ``dispatch``
     - group input register, class decode, one in-order buffer of eight per class written through
       four banks and read as one even and one odd entry, configuration packets, steering with
       per-queue counts, steer registers, wakeup and kill snoop on the D1 group and every buffer entry
   * - issue queue (x4)
     - ``issue_queue``
     - allocation register that applies the wakeups and kill of D2 to the arriving micro-op,
       N entries of tags, ready bits, state, latency and port binding, one triangle of the N x N age
       matrix (the other read as its complement),
       oldest-ready select per port, two payload RAMs
   * - resource calendar (x4)
     - ``resource_calendar``
     - busy-until counter of the queue's unpipelined unit, writeback-slot shift register per port
   * - read-lane arbiter
     - ``rf_arbiter``
     - registered lane offers, rotating hand-out of lanes to the source positions that each port's
       waiting and held entries and its queue's transport register demand
   * - issue stage
     - ``issue_stage``
     - per port the lane crossbar, ``iss_valid``/``iss_lane`` registers and the ``rfr_*`` registers
   * - payload RAM (x8)
     - ``payload_ram``
     - wrapper of the kit's ``fakeregfile_32x46``
   * - clock gate
     - ``clock_gate``
     - wrapper of the kit's integrated clock gate, test enable on ``scan_en``

Issue port p belongs to queue p/2. Port 0 of a queue feeds a pipelined unit, and port 1 feeds a
pipelined unit and the queue's unpipelined unit. Every entry is bound to one port at allocation,
so the two selects of a queue never meet on one entry.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - D0
     - port
     - group captured in the port register
   * - D1
     - steer
     - class decode, steering from the class buffer and the new group, packets act
   * - D2
     - transport
     - steer register to the transport register next to the queue
   * - D3
     - allocate
     - entry written and made younger than every other entry, payload written to both RAMs
   * - D4 (S)
     - select
     - wakeup compare, ready, resource and lane mask, age select, calendar update
   * - D5 (S+1)
     - issue
     - RAM read data on ``iss_payload``, ``iss_valid``, ``iss_lane`` and ``rfr_*`` from registers

An unobstructed micro-op reaches ``iss_*`` five cycles after it is taken. The bound is seven, and we
keep the two spare cycles for the transport to the far arm and for the select cycle, whichever the
trial placement shows to need them. The exact cycle rules (handshake, steering, ready, hold and
free, calendar, lanes, reset) are those of the interface specification, sections Dispatch
handshake to Reset, and are not repeated here.

The RAM read is clocked, so the RAM's output is the register behind ``iss_payload``. This puts issue
in S+1 and makes wakeup-to-issue two cycles, the same as the wakeup's lead, so dependents of
3-cycle and longer micro-ops issue back to back.

``disp_ready`` is the one register fed by logic from the dispatch inputs. It adds the class count of
the group being taken to the class buffers' next occupancy. This fitted in the 650 ps that the
dispatch input left inside the block at 800 MHz. At 850 MHz it has 609 ps, which we expect to
hold it, and the trial placement judges whether it does.

**Read lanes.** The register files offer 16 read lanes a cycle, and eight ports with up to three
sources could use 24. Each queue tells the arbiter, per port, how many source positions its occupied
entries bound to that port need (the highest valid source plus one), with the micro-op in its
transport register on the port it is being bound to and the one in its steer register on both ports.
The arbiter registers this demand, so it covers every micro-op that can be selected in the cycle
after the hand-out. The arbiter walks a sequence of the 24 positions, ranked by a rotating queue
priority, and gives the offered lanes in order to the positions that are demanded. Ahead of that
sequence stands one leading port, which takes the positions of its bound demand (its entries and the
micro-op in its transport register) first. The leader rotates over the eight ports, with a counter
for each class of hand-out (one, two, and three or more lanes offered), and moves only in hand-outs
of its class, so every port leads one of every eight hand-outs of each class however the offers fall
against the queue rotation. A micro-op waiting for k lanes therefore gets them within 7(4-k)+1
hand-outs that offer k or more, whatever the other ports demand. A micro-op in its steer register is
bound to no port and so adds nothing to the leader, and a three-source micro-op in an otherwise idle
block gets its three lanes in any phase of the rotation when five lanes are offered and issues five
cycles after it is taken (six with three or four lanes, unless its queue is first in D3's hand-out,
since for that hand-out it counts for both of its queue's ports). The demand is formed from state
with no ready bit and registered in the arbiter in rank order, with the leader and its bound demand
chosen from the lane count of the offer on ``rfg_avail`` (which the offer register captures in the
same edge, so that input alone passes through logic besides dispatch's), so the hand-out's cycle
starts at registers: tree counts of the demanded positions ahead of each one, in parallel with the
table of offered lanes, then a 16-way lane multiplexer and the rotation back to ports. Mapped alone
to LVT cells at SS (yosys and ABC at 1,176 ps, no wire) it has 3,709 cells and arrives at 1,020 ps;
the same mapping of the hand-out without the leading port gives 956 ps.

**Passing guard.** The lanes reach a waiting micro-op within that bound, but in the selects where it
has them younger micro-ops of its port can hold its unit or its writeback slot, since a divide's
notice can put its writeback on any later cycle. Each port therefore counts the grants that pass a
ready but masked entry, and after four it keeps to age order until it grants: only its oldest ready
entry may then issue, and every slot its earlier grants took is free within 64 cycles. The guard
costs three flops per port and one OR term per entry in the select's candidate vector, formed from
registers ahead of the wakeup compare, so the path from the compare to the grant gains no level.

Mechanisms
----------

We take four mechanisms from the XS-GEM5 scheduler code notes and fit them to a fixed-latency
hardware pipeline.

**Shifting port-busy mask.** The notes keep a future-busy mask per issue port and skip an
instruction whose latency bit is set in it (the XS-GEM5 scheduler code notes, section 3.3).
We keep one 64-bit writeback-slot shift register per port. A pipelined micro-op of latency L
selected in S sets the bit of its writeback cycle S+1+L, and select masks an entry whose bit is
already set. The register shifts one bit a cycle. Port 1's register also takes the divider's slot
from its notice, so one mask serves both kinds of result.

**Operand-dependent divide latency.** In the notes the divide time depends on the operands: 5 cycles
for a divide by one, 7 plus a quarter of the leading-zero difference for an integer divide, 2 for a
NaN or infinity and 7 to 15 for FP divide and square root (the XS-GEM5 scheduler code notes,
section 4.2). The block cannot know this at select, so an unpipelined micro-op marks its unit as
awaiting a notice. Once the operands are normalized the unit gives on ``dvn_*`` the cycles R from
the notice to the writeback. R is at least 10, and the dividers pad the short cases. A pipelined
micro-op selected in the notice cycle or the next one writes back by N+8, so the notice's slot is
always free when it is registered, and the tenth cycle leaves room for a transport register on the
notice path to the far arm. The longest divide takes 64 cycles from issue to writeback, which sets
the 64-bit calendar and the reset hold.

**Early wakeup with cancel.** The notes wake dependents ahead of writeback and drop those of a
cancelled producer (the XS-GEM5 scheduler code notes, section 3.4). Our execution units send a tag
two cycles before its value is on the bypass network. The two cycles are the wakeup input register
and the RAM's output register in front of ``iss_*``. A dependent selected in W+1 is on ``iss_*`` in
W+2, when the value arrives. A wakeup can be cancelled by a kill of its tag in exactly W+2. At most one wakeup a cycle
may be cancellable, so one kill port serves, and the execution units delay a second cancellable
wakeup by a cycle, which is always safe. All eight ports can write back in one cycle, so up to
eight wakeups can fall due together on six buses. The execution units queue the excess and send it
in later cycles without loss, and a late wakeup only delays its dependents, which then read the
register file. A kill always comes two cycles after the cycle in which its wakeup was actually
sent. A selected entry stays held for two cycles and is freed
only then, so every dependent selected on the cancelled wakeup is still held when the kill is
applied in W+3 and returns to waiting at its old age. A kill clears only the ready bits set before
its cycle, and a wakeup of the same tag in the kill's cycle sets them again. The execution units
send that wakeup when the cancelled result is replayed to be read from W+4, and it is the last
wakeup the tag gets, so a kill that also won over it would leave the returned entries waiting for
good.

**Least-loaded steering.** The notes sort the queues of an operation class by the number of
instructions they hold and hand the group out in that order (the XS-GEM5 scheduler code notes,
section 3.2). Dispatch keeps a count per queue, raised when it steers a micro-op there and lowered
one cycle after the queue frees an entry, and sends the older of the two steered micro-ops of a
class to the queue with the lower count. Because the count lags the frees by a cycle it never
undercounts, so a queue below its limit always has a free entry at allocation. The policies
alternating, first queue only and second queue only are kept for bring-up and for the tests that
need one queue full.

Each class buffer holds eight micro-ops in age order and snoops wakeups and kills like an entry.
A balanced mix has four micro-ops of each class in every two consecutive groups. With the buffer,
groups of three plus one and one plus three alternate at four micro-ops a cycle, while each class
still steers only two a cycle.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the port (the first stage) and
passed through one more register (the second stage). The first stage clears ``disp_ready`` and every
valid output, so no group is taken while the logic behind the port is in reset. The second stage
clears the control state: the dispatch stages, class buffers, queues, counts, steering pointers,
lane rotation, leading ports and pass counts. The policy returns to least-loaded and every limit to N. Data fields and RAM contents
are not reset.

A reset of the block alone leaves the execution units running. Each calendar therefore comes out of
reset with its unpipelined unit busy and its port-1 writeback slots taken for 64 cycles, so a divide
begun before the reset is neither joined by a new one nor met by a new result. Pipelined micro-ops
issued before the reset write back within seven cycles, before any micro-op dispatched after it can
issue.

While the hold lasts, pipelined micro-ops issue only on port 0 of each queue, so for about 50 cycles
after the first dispatch the block runs at half its issue width. Block resets are rare, and we accept
this for a calendar that needs no memory of what was in flight. The cycle-by-cycle rules are in the
interface specification, section Reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock on ``clk``
     - period
     - ``scan_en``
   * - ``func``
     - ``core_clk``
     - 1.176 ns
     - held at 0 by case analysis
   * - ``shift``
     - ``scan_clk``
     - 10 ns
     - held at 1 by case analysis

There is one clock domain and no crossing. Setup uncertainty is 40 ps and hold uncertainty 8 ps in
both modes, with 5% OCV on data and clock paths. The RAM clocks (``wclk`` and ``rclk``) are both
``clk`` and hang on the register clock tree, since the RAM address endpoint of the select cycle
needs the same clock arrival as the flops that drive it. Ports not named in the budgets below take
half the period.

Scan and clock gating
---------------------

Every flop becomes an ``SDFH`` scan flop. The kit's scan flops have no asynchronous reset, which is
why the reset is synchronous. ``SDFH`` has only an inverted output, so the chains invert, and the
chain report of the build lists the parity of each chain. There are 16 chains of equal length,
stitched in placement order, with ``scan_in`` and ``scan_out`` on the upper half of the left edge.
The platform's stock flow settings list the scan flops and clock gates as dont-use. The
project's own dont-use list, written by the technology set-up, must admit ``SDFH`` and ``ICG`` cells
and otherwise keep every restriction of the stock list.

Clock gates sit behind ``clock_gate`` and take ``scan_en`` on their test enable, so shift reaches
every flop. We gate:

- per entry, the flops written only at allocation (tags, valid bits, latency and port binding),
  while the age triangle stays on the free clock, since a stored bit is written whenever either
  entry of its pair is allocated
- per dispatch stage, the port register, the steer registers and the transport registers
- per issue port, the ``iss_lane`` and ``rfr_*`` registers

Ready bits of queue entries and class buffer entries change in any cycle through wakeups and kills,
so they are never behind a stage gate. The D1 group register and the steer registers are read only
in the cycle after they load, so their ready bits load behind the stage gate with the rest of the
micro-op. The D1 group's are snooped as they are read, and a steer register's as its queue takes
the micro-op.

Floorplan
---------

The outline is an L, a W x H box without its upper-right quarter. The quarter holds the integer
register file, and no row, cell or signal wire enters it. Die and core are drawn as polygons.
The first floorplan uses a 180 x 180 um box. At RTL freeze the box is set so that the synthesized
cell area plus the RAMs is 46% of the L's core area.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - upper-left arm
     - INT0 and FP0, their RAMs and ``iss_*`` registers along the vertical notch edge
   * - lower-right arm
     - INT1 and FP1, their RAMs and ``iss_*`` registers along the horizontal notch edge
   * - lower-left corner
     - dispatch with its input registers on the left edge, transport registers toward both arms,
       notice registers and dispatch's copy of the wakeup and kill registers near the bottom pins,
       read-lane arbiter and ``rfr_*`` and ``rfg_*`` registers at the inside corner

The entry arrays and select logic of all four queues are packed toward the inside corner and run
across it into the lower-left quadrant. The loop's read-request registers and lane arbiter sit
there, and the arms alone would start near 56% utilization while the corner sat near 18%. The outer ends of the arms take the dispatch transport and the less critical control.
Utilization is checked per region as well as over the L.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``clk``, ``rst_n``
     - left
   * - ``disp_*``
     - left, lower half
   * - ``scan_*``
     - left, upper half
   * - ``iss_*`` of ports 0, 1, 4, 5
     - vertical notch edge
   * - ``iss_*`` of ports 2, 3, 6, 7
     - horizontal notch edge
   * - ``rfr_*``, ``rfg_*``
     - notch edges, next to the inside corner
   * - ``wk_*``
     - bottom, under the inside corner
   * - ``dvn_*``, ``kill_*``
     - bottom

Each queue's two RAMs (6.08 x 16.8 um, signal pins on one edge in M4) stand next to their ports'
``iss_*`` pins, upright with the pin edge west, toward the queues at the inside corner. Their read
data drives the ports directly. In the upper arm the four RAMs form a column behind the vertical
notch edge. In the lower arm they form a row behind the horizontal notch edge, 16.848 um apart,
so that the pins' wires have 10.8 um west of each RAM. The RAM pins are 0.024 um squares at a
0.096 um pitch, and each needs about 0.083 um of M4 along its track for the layer's minimum area.
On a vertical edge every pin has a track of its own. Turned onto a horizontal edge, the pins
share one track and cannot be reached without spacing errors, which the fourth full pass showed.
M1 to M4 are blocked over the RAMs, and the floorplan keeps a halo around them.

Each queue and dispatch's snoop has its own copy of the wakeup and kill registers (six valid bits
and tags, the kill's valid bit and tag), loaded from the ports in the same cycle, so the copies
always hold the same value. A queue's copy drives 54 compare inputs (the 48 sources of its 16
entries, the three of its allocation stage and the three that arrive from its steer register) and
dispatch's copy its 60 snooped sources, and each copy is placed by its own compare array. The wire
from the bottom pins to the far copies lies on the port path, which has the 496 ps that the input
budget leaves. With one register per tag bit, as in release 1.0, each bit drove 276 comparator
inputs across the L through three levels of buffers, and that tree was the worst path of the
routed block. The copies add 252 flops. The placement report lists every copy with its buffers,
its loads and its distance from their centre.

Signals route on M2 to M7, and M1 carries only cell pins and rails. The supply grid has M1 and M2
rails, straps on M8 and M9 over the whole L, via stacks down to the rails and onto the RAMs' M4
rails, and intermediate straps where the IR target needs them. The block is fed from the chip grid
at points on its M9 straps at a stated bump pitch, not over every strap.

Sizes and margins
-----------------

**Entries and cells.** We estimated about 11,500 cells per queue at N = 24 (504 tag comparators
of 8 bits, 1,800 flops, select and control), about 9,000 for dispatch and 5,000 for the issue
stage with the lane arbiter, so about 60,000 cells for the block. The first synthesis at N = 24
measured 79,241 cells with 8,662 flops. N is set in 16 to 32 to come nearest 50,000 cells, so we
set N = 16.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - flops
     - cell area (um2)
   * - N = 24
     - 79,241
     - 8,662
     - 10,926
   * - N = 16
     - 60,921
     - 6,266
     - 8,350
   * - N = 16, frozen RTL
     - 59,761
     - 6,266
     - 8,198

The planned size is therefore about 59,800 cells at N = 16, the eight RAMs and 92 clock gates
included. That is 20% over the 50,000 target and within the specification's ceiling of 100,000.
By unit, Yosys on the frozen RTL with its hierarchy kept (mapped to the SS LVT cells, without the
flow's buffering) gives:

.. list-table::
   :header-rows: 1

   * - unit
     - plan at N = 24
     - synthesis at N = 24
     - frozen RTL at N = 16
     - flops at N = 16
   * - issue queue with its calendar (each)
     - 11,500
     - 11,700
     - 7,878 to 8,180
     - 966
   * - of which the calendar
     -
     -
     - 327
     - 71
   * - dispatch
     - 9,000
     - 14,300
     - 16,396
     - 1,913
   * - issue stage and lane arbiter
     - 5,000
     - not counted
     - 2,949 and 954
     - 272 and 130
   * - port registers and reset
     -
     -
     - 191
     - 93
   * - buffers added by the flow's synthesis
     - none
     - not counted
     - 7,636
     -
   * - block
     - 60,000
     - 79,241
     - 59,761
     - 6,266

Two things outgrew the estimate. Dispatch came out at nearly twice its 9,000 cells. Its 72 snooped
sources (the D1 group, both class buffers and the transport registers) each carry seven 8-bit
comparators and their ready logic, about 120 cells a source, and each class buffer adds about
2,900 cells of age-ordered shifting and selection of eight micro-ops. The estimate had assumed a
cheaper comparator and had not counted the buffers' shifting. The second is buffering, which the
estimate left out. The flow's synthesis adds 7,636 buffers, most of them on the tag compare:
about 1,900 on the fan-out of the wakeup and kill registers, each bit of which reaches about 280
comparator inputs, and about 2,400 on the stored source tags, each of which feeds seven
comparators. The queues came out as estimated, and the issue stage and arbiter below their
estimate. The units sum to 52,447 cells and 6,272 flops. The flat netlist maps the same logic
about 300 cells smaller and has six flops fewer. The 16 scan chains held 391 or 392 flops each at the freeze.
A change of N changes the interface specification and the model trace, which is regenerated from
its generator.

The demand-driven lane hand-out of the repaired design takes the lane arbiter from 954 to 3,222 cells in
the same per-module mapping (154 flops, of which 24 hold the registered demand), with the issue
stage at 3,217, the four queues at 32,865 together and the block at 52,783 cells with 6,072 flops
(``scripts/area_breakdown.py`` on the synthesized netlist of the development pass at commit
f7cb0c5).

The cell breakdown of release 1.1 showed where dispatch's 16,716 cells went, and after the release
we reworked it. In the same per-module mapping it now takes about 12,700 cells with its 1,913
flops unchanged.

- Each class buffer is written through four banks, one for each position mod 4. A class's D1
  micro-ops take consecutive positions, so a bank takes at most one of them and one 4-to-1 select
  serves two entries.
- The two oldest buffered micro-ops always sit in one even and one odd entry, so each class reads
  them with two 4-to-1 selects. Each queue's steer register picks its micro-op straight from these
  two reads and the D1 slots.
- The steer registers hold their ready bits as loaded, and each queue applies the wakeups and kill
  of D1 as its transport register (``alloc_*`` in the RTL) takes the micro-op at the end of D2,
  and those of D2 as the micro-op is written into its entry. This moves the compares of 12 sources from
  dispatch into the queues and leaves the block's size as it was.
- The D1 group register loads its ready bits behind its gate and snoops them as they are read, the
  configuration clamps the winning packet's limits once, and the snoop writes its tag compares as
  reduced XORs.

The 60 sources that dispatch still snoops are most of what is left, at about 119 cells a source
with 10 flops. The per-module mapping also counts an inverter on most flop outputs that leave a
module, which a flat mapping shares or absorbs, so the flat netlist holds fewer cells than the
breakdown shows.

**Area and outline.** The outline is set so that the synthesized cell area plus the RAMs is 46% of
the L's core area. The RAMs take 8 x 6.08 x 16.8 = 817 um2. The L is its box less the upper-right
quarter, with a core margin m = 2.16 um all round, so with a box of side s the core area is
0.75 s^2 - 4 m s + 4 m^2, and::

    0.75 s^2 - 4 m s + 4 m^2 = (cell area + RAM area) / 0.46

At N = 16, (8,350 + 817) / 0.46 = 19,930 um2 of core, which gives s = 168.48 um on the 2.16 um
grid. The bounding box is 28,385 um2 and the L's die 21,289 um2.

**RTL freeze.** The RTL is frozen at commit 958e139 (the dispatch source registers folded into one
module). From then on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit. The frozen RTL synthesizes to 59,761 cells and 8,198 um2, which with the
RAMs is 45.4% of the 19,852 um2 core of the 168.48 um box. The same equation on the 2.16 um grid
gives the same box, so the outline set from the earlier 8,350 um2 stands.

After the freeze one change was made, for a reason from the release 1.0 run's reports: each queue
and dispatch's snoop got its own copy of the wakeup and kill registers (commit b4bf2c2), since
53 of the 67 ps that routing lost on the worst path lay on the wires of the single registers'
fan-out tree. It adds 252 flops to the port registers (345 there, 6,518 in all) and leaves the cell count at 59,757, because the
flow's synthesis needs fewer buffers on the smaller trees. The logic is then 8,269 um2, which with
the RAMs is 45.8% of the core, so the outline stands. The 16 chains hold 407 or 408 flops.

For release 1.2 the box was set again from the reworked RTL. Synthesis now takes ABC's buffers
out of its netlist, since timing-driven placement removes them before it buffers with the wire
known. The block synthesizes to 51,179 cells and 7,266 um2 of logic (commit f427bb7), so
(7,266 + 817) / 0.46 = 17,572 um2 of core, which gives s = 158.85 um and 159.84 um on the 2.16 um
grid. The L's die is then 19,162 um2. The units have no fences, so their regions follow placement
on the smaller L, and the floorplan check bounds the utilization of each arm and of the corner.

Scan, the clock tree and repair add 8 to 24% of cell area after the outline is set. After
placement with scan flops and repair the L stands at 49.9%.

**Loop timing at SS.** The select cycle starts at the registered wakeups and ends at two endpoints,
the RAM read address and the ``rfr_*`` registers. It compares each tag with every source of the
96 entries, forms the ready bits, applies the resource and lane masks, and selects the oldest entry
on each port.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - -40
   * - flop setup
     - about -28
   * - 5% OCV on data and clock paths
     - about -80
   * - left for clock-to-output, logic and wire
     - about 1,028
   * - data path with wakeup registers at the bottom edge, LVT, x1 and larger cells
     - about 1,185
   * - wakeup and kill registers at the inside corner (since replaced by a copy per queue)
     - about -40
   * - lane crossbar driven from the registered budget
     - about -50
   * - SLVT on the shared tail (age select, tag multiplexers, crossbar, tag trunk)
     - about -85
   * - resulting data path
     - about 1,010
   * - margin to ``rfr_*``
     - about +18

The data path and its OCV are those of the estimate for the 1.25 ns grade, and only the period
is 74 ps shorter. The estimate's margin is therefore the 1.25 ns estimate's less 74 ps (+92 ps
unrounded, shown there as about +90), and the trial placement at 1.176 ns replaces it.
The endpoint at the RAM address has a similar margin if the RAM clock pins hang on the register
tree. The platform bars the ``xp`` cells, so the estimate uses x1 and larger. The RTL changes
where the trial placement misses.

The placement figures below are from the 800 MHz releases. In release 1.0 the routed loop met
timing by 6 ps only after the ECO round, and the wakeup registers' fan-out tree took the largest
share of what routing lost, so each queue now has its own copy of those registers (above). The loop
then starts from a register next to its compare array. On the first placement with the copies the
worst path from a wakeup register to ``rfr_*`` has one buffer after the register and +51.3 ps, and
the block's worst path at placement reads +48.7 ps against +10.7 ps in release 1.0. The same
placement at 1.176 ns would lose the 74 ps on both paths (-22.7 and -25.3 ps), so the loop must
gain at least 25.3 ps over that placement to close at 850 MHz.

**Port budgets.** An input leaves the period less its external delay and the setup uncertainty
inside the block. An output has the period less its external delay and the uncertainty from the
clock edge.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay (ps)
     - inside the block (ps)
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
   * - ``rst_n``, ``scan_en``, ``scan_in*`` in
     - 588
     - 548
   * - ``disp_ready``, ``scan_out*`` out
     - 588
     - 548

Each external delay keeps the share of the period it had at 1.25 ns. Every port is registered.
The 496 ps of the wakeup inputs carry the wire from the bottom pins to the farthest copy of the
wakeup registers, queue 2's in the upper-left arm, some 175 um of wire away.
``iss_payload`` comes from the RAM's own output, 218 ps after the clock in the typical view, which
sign-off derates by 10% to about 240 ps against 722 ps. The RAM's setup is 50 ps.

**IR drop.** The specification allows 3% static drop on each rail, about 19 mV at 0.63 V. Each RAM is
taken at 1.6 mW at 850 MHz (1.5 mW at 800 MHz), 12.8 mW for the eight, drawn through their M4
rails. We expect the logic near 21 mW on the workload's activity (20 mW at 800 MHz, scaled with
the clock), so the RAMs are about a third of the power and the drop near them sets the strap
pitch. The drop is judged on the activity of the testbench's workload run.
The 3% is the block's share, counted from its M9 feed points, since the chip grid's own drop adds
to it. The chip's bumps lie on a 50 um lattice for each rail, with VDD and VSS 25 um apart along a
row, and each bump is taken as a 16 um pad that lands on every M9 strap of its rail under it. The
first pass showed that a RAM's current must not funnel through the one core strap that crosses it,
so each RAM carries its own M6 and M7 straps up to the M8 and M9 mesh.

**Vt mix.** LVT is the base. SLVT goes on the loop's shared tail, some 13,000 cells or about 24% of
the block, under the specification's 28%. RVT is used where slack allows, to cut leakage in 128
copies.

Flow bring-up
-------------

A script generates the technology set-up from the installed kit at build time: dont-use, clock,
hold, tie and filler cell lists, the Vt mix, routing layers and tracks. It only removes cells or
tightens rules, so the kit's decks apply unchanged. Two results are measured on this block's routed
database. The per-layer R and C used by placement and global routing must come within 5% of OpenRCX
extraction on M2 to M7, and the fitted values are written back into the set-up. The setup margin
held at placement, clock tree and global route must cover the slack lost at the next stage, shown in
a table of WNS per stage against sign-off.
