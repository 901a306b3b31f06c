Release 2.1 run
===============

Release 2.1 is ``make signoff`` from a fresh clone of commit 48e8fec in a build folder of its own.
It started at 22:36:58 and ended at @@END@@ UTC (@@MINUTES@@ minutes), with exit status @@EXIT@@.
For its first 63 minutes it shared the machine with the development pass's ECO round, views and
sign-off and with own checks on that pass's database; after that it ran alone.

The design is release 2.0's with two faults repaired in the RTL (commits cb1522b and f7cb0c5):
a wakeup in its tag's kill cycle now stands, and the read lanes go only to the source positions
that a port demands, with the demand registered a cycle ahead. The flow is release 2.0's, and the
clock tree and global route now write their slack before their own repair, which the corrected
stage margin check reads.

Development pass
----------------

The development pass ran the same flow at commit f7cb0c5 in its own build folder (its bench was
the one of that commit, which predates the bench's registered-demand reference, so its ``bench``
check failed and it was stopped before ``ir``, ``drc`` and ``power``). Its database is the one
the release rebuilt: the stage figures below are the development pass's, and the release run's
own check table repeats them.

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

@@SIGNOFFBLOCK@@

@@COMPARE@@

Own checks and views
--------------------

@@OWNTABLE@@

The stage margin check misses at placement (58.2 ps lost against +11.5 ps held) and at the clock
tree (92.0 ps lost against +54.5 ps held), by the measure that counts a stage's loss before the
next stage's repair. Both are listed in ``signoff/pending``.

.. image:: pictures/units_2_1.png

Units of the release 2.1 run's final database, coloured as in the README's picture
(``scripts/unit_picture.py``).

Not run
-------

- The routing loss per net was not traced on this database, and the drop map was not drawn again.
- The lockstep run is not part of ``make signoff``; it ran on the same RTL
  (runs/lockstep_release_2_1.rst).
