Development pass of the repaired design
=======================================

Run: ``make signoff`` in a build folder of its own, from a worktree at commit f7cb0c5 (the RTL
and flow of the repair), then ``signoff run`` twice and the own checks on its final database from
the same worktree at commit 113c40e, whose design and flow files equal f7cb0c5's and whose bench
is the one with the registered-demand reference: a full run, and ``signoff run --record``, which
wrote the figures to runs/signoff.csv. The pass shared the machine with a CI run of ``make test``
during its clock tree and part of its global route.

The design is release 2.0's with two faults repaired in the RTL (commits cb1522b and f7cb0c5):
a wakeup in its tag's kill cycle now stands, and the read lanes go only to the source positions
that a port demands, with the demand registered a cycle ahead. The flow is release 2.0's, and the
clock tree and global route now write their slack before their own repair, which the corrected
stage margin check reads.

A release run, ``make signoff`` from a fresh clone of commit 48e8fec, started at 22:36:58 UTC and
was stopped at global route at 00:30: its runs/signoff.csv still held release 2.0's figures, and
the full sign-off run on this pass's database failed the ``record`` check on cell area (9,022.2
against 8,842.5 um2, within 177) and synthesized cells (52,347 against 50,603, within 1,010), so
the release would have failed it too. The synthesis of that run equalled this pass's (52,355
instances after ABC's buffers were taken out, in both).

Stages
------

The ``make signoff`` of commit f7cb0c5 ran the bench of that commit, which predates the bench's
registered-demand reference, so its ``bench`` check failed; that run was stopped, and sign-off
was run again at commit 113c40e as above.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS before repair (ps)
     - setup WNS after repair (ps)
     - cells
     - cell area (um2)
   * - placement (ideal clocks)
     -
     - +11.5
     - 61,368
     - 9,388
   * - clock tree
     - -46.7
     - +54.5 (hold +12.8 at FF)
     - 65,163
     - 9,893
   * - global route
     - -37.5
     - +1.7
     - 65,380
     - 9,917
   * - detailed route, extracted
     - +17.7
     - +17.7
     -
     -
   * - after the ECO round
     - +17.7 (hold +6.9)
     - +17.7, nothing repaired
     -
     -

The first synthesis of the demand hand-out (commit cb1522b, queues' OR trees and the position
sums in the same cycle as the hand-out) read -681 ps at the floorplan's repair, worst endpoint
``rf_arbiter.lane``; that pass was stopped and the arbiter rebuilt (commit f7cb0c5). With it placement held +11.5 ps
(release 2.0: +11.6). The worst endpoints of the tree's and global route's repairs are on the
select loop (``rfr_tag``, ``rfr_valid``). Global route's two-corner repair stopped at +1.7 ps, short of its 55 ps aim, on the select
loop to ``rfr_tag``; routing then gained 16.0 ps, so the ECO round found nothing to repair.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dorris_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (VDD 2.0439 %, 14.3 mV at clkbuf_ram_10; VSS 2.2311 %, 15.6 mV at clkbuf_ram_11)
   PASS  mutants      2 of 2 items passed   (survivor 13: issue_queue.sv:165, bit 4 of waiting_second + 1'b1 stuck at 0)
   setup_slack_ns=0.017704  hold_slack_ns=0.007173  power_mw=40.878  period_ns=1.176
   synth_cells=52347  cell_area_um2=9022.2  wire_length_um=4.9982e+05
   bench_sustained_upc=4  bench_peak_ipc=8  bench_dispatch_to_issue_cycles=5
   bench_throttle_1_upc=2  bench_throttle_2_upc=1.33  bench_throttle_3_upc=1

.. list-table::
   :header-rows: 1

   * - figure
     - repaired design (1.176 ns)
     - release 2.0 (1.176 ns)
   * - setup at SS (ps)
     - +17.7
     - +14.4
   * - hold at FF (ps)
     - +7.2
     - +12.5
   * - power on the workload (mW)
     - 40.88
     - 40.71
   * - static drop, VDD and VSS
     - 2.04%, 2.23%
     - 2.36%, 2.17%
   * - synthesized cells
     - 52,347
     - 50,603
   * - cell area by sign-off (um2)
     - 9,022.2
     - 8,842.5
   * - wire (um)
     - 499,816
     - 493,287
   * - mutants caught
     - 29 of 30
     - 30 of 30

The worst setup path is the select loop to an ``rfr_tag`` register. Hold at FF is the lowest of
the 850 MHz passes; the ECO round's hold margin is 3 ps and it found nothing to repair. The
mutants check's one survivor is the known bit 4 of a queue's ``waiting_second`` count (README,
known weaknesses), whose proof was cut off on the loaded machine. Sign-off's ``drc`` ran its deck
on 52 of the die's 256 windows, as in every run.

Own checks and views
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains (14 of 379 flops, 2 of 380), 6,066 flops, 36 spare flops on none
   * - reset
     - pass
   * - clock skew
     - pass, 45.8 ps at SS and 32.0 ps at FF against 58 ps; port registers within 37.7 ps
   * - SLVT share
     - pass, 24.0%
   * - layer RC
     - fail: C on M5 -6.0% and M7 +15.8%; R within 0.2% and C within 3.0% on the other layers
   * - stage margins
     - fail: placement and the clock tree, as below
   * - floorplan
     - pass, 58.2% over the L (upper-left arm 59.7%, lower-right arm 58.6%, corner 56.5%)
   * - views read-back
     - pass, 1,529 port arcs within 1.61 ps at SS and 1.28 ps at FF, 1,097 pins

The stage margin check misses at placement (58.2 ps lost against +11.5 ps held) and at the clock
tree (92.0 ps lost against +54.5 ps held), by the measure that counts a stage's loss before the
next stage's repair. Both are listed in ``signoff/pending``.

.. image:: pictures/units_2_1.png

Units of the development pass's final database, the release's layout, coloured as in the README's
picture (``scripts/unit_picture.py``). The read-lane arbiter (pink) now takes a region of its own
at the inside corner, between queue 0 and the issue stage.

Not run
-------

- The routing loss per net was not traced on this database, and the drop map was not drawn again.
- The lockstep run is not part of ``make signoff``; it ran on the same RTL
  (runs/lockstep_release_2_1.rst).
