Cell breakdown of release 1.1
=============================

Run: ``scripts/area_breakdown.py`` on the release 1.1 RTL (commit 562e883). It maps the RTL with
Yosys and ABC against the SS LVT cells with every module kept and without ABC's timing-driven
buffering, then gives each combinational cell of dispatch and of the class buffer to the registers,
instances and outputs that it feeds (a cell that feeds several groups is shared equally). The
flow's own synthesis buffers are traced, through chains of buffers, to the register or logic that
drives them, in the flat netlist of the release 1.1 build (``1_2_yosys.v``).

By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - dispatch
     - 16,716
     - 1,913
   * - issue queues with calendars (four)
     - 31,744
     - 3,864
   * - issue stage
     - 2,966
     - 272
   * - read-lane arbiter
     - 958
     - 130
   * - port registers, register copies and reset
     - 702
     - 345
   * - block
     - 53,086
     - 6,524

Dispatch by sub-unit:

.. list-table::
   :header-rows: 1

   * - sub-unit
     - cells
     - flops
   * - D1 group register and its snoop (12 sources)
     - 1,878
     - 316
   * - class buffers, source registers and snoop (48 sources)
     - 5,904
     - 480
   * - class buffers, payload storage
     - 736
     - 736
   * - class buffers, write selection
     - 2,606
     -
   * - class buffers, oldest and second select
     - 2,348
     -
   * - class buffers, pointers and count
     - 131
     - 20
   * - steering (two classes and the transport select)
     - 920
     - 26
   * - transport registers and their snoop (12 sources)
     - 1,864
     - 308
   * - configuration
     - 270
     - 26
   * - ready toward rename
     - 58
     - 1
   * - dispatch
     - 16,716
     - 1,913

One snooped source costs 123 cells, 10 of them flops and 100 its seven tag compares and ready
logic, so the 72 snooped sources are 8,856 cells, 53% of dispatch. The class buffers are no
shift registers: they are rings of eight with head and tail pointers. Their cost outside the
sources is the 4-to-1 write select in front of every entry (each of the four D1 slots can land in
any entry) and the two 8-to-1 reads of the head and the entry behind it, each 76 bits wide.

Synthesis buffers of the release 1.1 build, by the register or logic that drives them (7,555 of
them; the plan counts 7,636 with the ties and the RAM's pass-through buffers):

.. list-table::
   :header-rows: 1

   * - driver
     - buffers
   * - combinational logic
     - 2,347
   * - wakeup and kill register copies
     - 1,992
   * - queue entries' stored source tags
     - 1,536
   * - D1 group payload and class registers
     - 408
   * - class buffers' source registers
     - 384
   * - D1 group source registers
     - 312
   * - transport registers
     - 108
   * - read-lane arbiter registers
     - 99
   * - queue allocation registers
     - 96
   * - the rest
     - 273

Every stored source tag bit drives exactly one buffer: 1,536 in the queues (4 x 16 x 3 x 8),
384 in the class buffers, 96 at allocation and 108 of the 308 in the dispatch stages, some 2,400
in all. Each such bit feeds six wakeup compares and the kill compare, which ABC maps to x2 XOR
cells, and the grant multiplexer. The flop is a DFFHQNx1, whose size ABC cannot change, since the
flops stand outside the logic that ABC maps, so ABC isolates the eight loads behind a BUFx2.

After the rework
----------------

Run: ``scripts/area_breakdown.py`` on commit f427bb7, with the flat netlist of that commit's
development build (``1_2_yosys_abc.v``, ABC's netlist before its buffers are taken out). The block
reads 50,074 cells in this mapping, against 53,086 for release 1.1.

.. list-table::
   :header-rows: 1

   * - dispatch sub-unit
     - release 1.1
     - after the rework
     - flops
   * - D1 group register and its snoop (12 sources)
     - 1,878
     - 1,808
     - 316
   * - class buffers, source registers and snoop (48 sources)
     - 5,904
     - 5,712
     - 480
   * - class buffers, payload storage
     - 736
     - 736
     - 736
   * - class buffers, write selection
     - 2,606
     - 1,374
     -
   * - class buffers, oldest and second select
     - 2,348
     - 1,737
     -
   * - class buffers, pointers and count
     - 131
     - 123
     - 20
   * - steering
     - 920
     - 308
     - 26
   * - transport registers (snoop moved to the queues' allocation)
     - 1,864
     - 628
     - 308
   * - configuration
     - 270
     - 218
     - 26
   * - ready toward rename
     - 58
     - 54
     - 1
   * - dispatch
     - 16,716
     - 12,698
     - 1,913

The queues rose from 31,744 to 32,574 cells, since they took over the transport stage's compares,
and lost 480 flops to the one-triangle age matrix. One snooped source now costs 119 cells. The 60
sources that dispatch still snoops (the D1 group and both class buffers) are 7,140 cells, and
their micro-ops wait in dispatch for more than one cycle, so a wakeup can arrive at any of them.
Dispatch therefore misses the 10,000-cell target at 12,698 (signoff/pending).

ABC's buffers in the same flat netlist number 6,877, and ``scripts/synthesis_buffers.py`` takes
out 6,861 of them; the 1,536 on the queues' stored source tags are still one a bit.
