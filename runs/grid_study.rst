Static drop: supply grid and bump map for the 3% limit
======================================================

The block's grid has M1 and M2 rails under every row, light straps on M5, M6 and M7 every
10.8 um, and a mesh on M8 and M9, which carry no signals. The chip feeds the mesh from bumps on
a 50 um pitch for each rail. The eight RAMs have grids of their own: the four upright RAMs stand
in one column at x = 74 to 80 um in the upper arm, and the four turned RAMs lie in one row at
y = 74 to 80 um in the lower arm. Sign-off judges the static drop at TT, 0.7 V, with the rails
fed only at ``power.sources``, and the limit is 3% on each rail. We aim at 2.5%.

All runs below use the routed database of the first full pass. Each grid was rebuilt on a copy
of it with ``pdngen -ripup`` and the grid script, then judged by ``signoff run --only ir`` with
the level's configuration, in which only ``power.sources`` was changed. Rebuilding the present
grid this way gives the same wires and vias and the same drop, so the rebuild adds nothing of
its own.

Cause
-----

The first full pass read 12.2% on VDD and 9.7% on VSS, both at the top upright RAM
(``queue[2].issue_queue.side[0].ram.macro``). Two things made that figure.

- Each RAM drew 5.94 mW, because the kit's view charged 4.4 mW of internal power on top of the
  1.5 mW that ``[power]`` adds. With the RAM view without internal power, which the level now
  uses, each RAM draws 1.63 mW and the same database reads 3.91% on VDD and 2.97% on VSS
  (``run_2``). VDD still fails.
- A RAM's whole current reaches it through the one core M6 strap that crosses it. It leaves the
  M7 strap beside the column through one V6 array, runs along 1.9 um of that 0.288 um strap, and
  drops into the RAM's three M5 straps through V5 arrays of two cuts each.

The currents that sign-off wrote (``ir/VDD.current.csv``), with the kit's resistances, split the
drop along that path at the top RAM:

.. list-table::
   :header-rows: 1

   * - part of the path (VDD, top upright RAM)
     - RAM at 5.94 mW (mV)
     - RAM at 1.63 mW (mV)
   * - bumps to the M7 strap at x = 72.7 um (M9, M8, V7, V8)
     - 8.3
     - 6.2
   * - V6 array onto the core M6 strap (4 cuts)
     - 13.9
     - 3.9
   * - core M6 strap, 1.9 um to the first RAM strap
     - 19.9
     - 5.5
   * - V5 array onto the RAM's M5 strap (2 cuts)
     - 22.5
     - 6.2
   * - inside the RAM (M5 strap, V4, M4 rail)
     - 20.6
     - 5.6
   * - total
     - 85.2
     - 27.4

So 77 to 90% of the drop at a RAM lies within 3 um of the RAM, in its own grid and the single
strap that feeds it. That part grows with the RAM's power at about 13 mV per mW.

Away from the RAMs the logic read up to 5.4% in the first pass. Solving the same case again with
each group of layers made ideal shows where it lies. An ideal M8 and M9 took the logic's worst
from 5.4% to 1.8%, and ideal M1 to M4 only to 4.0%. Most of the logic's drop is therefore the
mesh spreading each bump's current, fed as one 1.6 um square on one strap. The model also put a
VDD and a VSS bump on each site, which no bump map can do.

Fix
---

- Mesh. M8 and M9 straps are 2.0 um wide every 6.48 um (1.6 um every 8.64 um before), about
  60% of each layer against 36%. 2.0 um is the widest the deck allows, and 1.24 um clears its 1.0 um
  spacing of wide metal. The offset of 1.8 um puts one strap of each rail over the RAM column,
  and on M8 over the RAM row. No signal track changes.
- Bump map. Rows lie at y = 10, 60, 110 and 160 um, with VDD at x = 26, 76 and 126 um and VSS at
  x = 51, 101 and 151 um, wherever a 16 um pad fits inside the L. That gives 10 VDD and 8 VSS
  bumps, each rail on its own 50 um lattice, with VDD and VSS pads 25 um apart along each row
  and VDD bumps directly over the RAM column. Each pad is given as points 4 um apart along every
  strap of its rail under it.

- RAM straps. Each RAM also gets M6 and M7 straps every 3.84 um that land on the mesh directly.
  This removes the single-strap path and leaves the RAMs far below the logic, at the price of
  some M6 and M7 over the RAMs.

The mesh and the bump map alone (``run_3``) meet 2.5%, but only while each RAM stays near its
stated power. The flow takes the mesh, the bump map and the RAM straps (``run_4``), which keep
the margin at four times the RAM power.

Results
-------

Sign-off runs, each in ``/var/cache/dorris_iq/ir_study/run_N``. The rebuilt databases are in
``g1`` (``run_1``), ``g2`` (``run_4``) and ``g4`` (``run_3``) beside them.


.. list-table::
   :header-rows: 1

   * - run
     - grid
     - sources
     - RAM power (mW)
     - VDD worst (%)
     - VSS worst (%)
     - where
   * - run_0
     - first pass
     - 8 shared sites, one point each
     - 5.94
     - 12.17
     - 9.75
     - ``queue[2].issue_queue.side[0]`` (76.9, 157.6)
   * - run_2
     - first pass
     - 8 shared sites, one point each
     - 1.63
     - 3.91
     - 2.97
     - ``queue[2].issue_queue.side[0]`` (76.9, 157.6)
   * - run_3
     - mesh
     - bump map above, 16 um pads
     - 1.63
     - 2.04
     - 2.12
     - ``queue[0].issue_queue.side[0]`` (76.9, 123.0)
   * - run_4
     - mesh and RAM straps
     - bump map above, 16 um pads
     - 1.63
     - 1.21
     - 1.25
     - logic, (54.5, 46.7) and (10.7, 42.1); RAMs 0.82 and 0.79
   * - run_1
     - mesh and dense RAM straps (1.92 um)
     - VDD as above on rows 26, 76, 126; VSS as above
     - 1.63
     - 1.24
     - 1.25
     - logic, (54.5, 46.7) and (10.7, 42.1)

``run_0`` repeats the first full pass's figures exactly. The ``ir`` check of ``run_1``,
``run_3`` and ``run_4`` fails only on its pending row, which must be removed once the grid is
adopted::

    fail pending/*: nothing fails under the pending row dorris_iq:ir: remove the row

The steps between were solved outside sign-off by a script that sets the solver up as the check
does, with the kit's resistances, the runs' instance power and the sources as the only pins. Its
figures matched sign-off's wherever both were run (12.17% and 3.91% on the first pass's grid,
2.04% with the mesh and the bump map).

.. list-table::
   :header-rows: 1

   * - grid and sources
     - RAM power (mW)
     - VDD worst (%)
     - VSS worst (%)
   * - first pass, dense RAM straps only, 8 shared points
     - 5.94
     - 6.11
     - not run
   * - mesh and dense RAM straps, 8 shared points
     - 5.94
     - 3.79
     - not run
   * - first pass, 16 um pads on the rows at 26, 76, 126
     - 1.63
     - 2.65
     - not run
   * - mesh, bump map above
     - 5.94
     - 7.24
     - 7.41
   * - mesh and RAM straps, bump map above
     - 5.94
     - 2.73
     - not run
   * - mesh and RAM straps, bump map above
     - 1.63
     - 1.21
     - 1.25

The mesh alone meets 2.5% only while each RAM stays near its stated power. Since the drop is
linear in the RAMs' current, it crosses 2.5% at about 1.9 mW a RAM and 3% at about 2.4 mW. With
the RAM straps the worst point moves to the logic, and even at 5.94 mW a RAM VDD reads 2.7%.

Cost on the signal layers
-------------------------

Supply metal as a share of each layer's tracks over the L, counting each strap's width plus one
track pitch:

.. list-table::
   :header-rows: 1

   * - grid
     - M5 (%)
     - M6 (%)
     - M7 (%)
     - signal segments on M5 to M7 touching a new strap
   * - first pass
     - 3.2
     - 6.7
     - 6.3
     - none added
   * - mesh
     - 3.2
     - 6.7
     - 6.4
     - 0
   * - mesh and RAM straps
     - 3.3
     - 6.8
     - 6.9
     - 46 on M6, 9 on M7
   * - mesh and dense RAM straps
     - 3.3
     - 7.1
     - 7.4
     - 87 on M6, 18 on M7

The RAM straps sit only over the RAMs, and little is routed on M6 and M7 (16.4 mm and 2.3 mm in
the whole block, against 55.2 mm on M5).

Not checked
-----------

- The databases were not rerouted. The RAM straps of both variants overlap routed M6 and M7
  wires (counted above), which a real pass would route around. Those shorts do not enter the
  drop, since the solver reads only the supply nets.
- No GDS was written, and neither DRC nor LVS was run. The deck's maximum width (2.0 um) and
  wide-metal spacing on M8 and M9, and the V7 and V8 arrays on the wider straps, are unchecked.
- Timing, routing congestion and the real track cost on M5 to M7 were not measured.
- The bumps are ideal sources. The package, the bump and its via stack to M9 add resistance that
  the check does not see.
- The RAMs' power is the level's estimate (1.5 mW plus 0.129 mW of leakage). Current density has
  no limit in this kit and was not looked at.
