Static drop map of the first development pass at 1.176 ns
=========================================================

The block sits on an L, the 159.84 um box without its upper-right quarter. The supply grid has M1
and M2 rails under every row, light straps on M5, M6 and M7 every 10.8 um, and a mesh on M8 and M9
(2.0 um straps every 6.48 um). Each of the eight RAMs carries M5 to M7 straps of its own up to the
mesh. The chip feeds each rail from bumps on a 50 um lattice, and only pads that lie wholly inside
the L count, which gives 7 VDD and 7 VSS bumps (56 and 64 feed points on M9). The upper-left arm
holds one bump of each rail, VDD at (26, 110) um and VSS at (51, 110) um.

We analysed the static drop that sign-off computed for the first development pass at 1.176 ns (the
design of commit 30400f5). It was judged on the final database of the ECO round at 40.7 mW on the
workload, TT, 0.7 V. The inputs are the ``ir`` outputs of that sign-off run in
``build/signoff/pass1/ir`` (voltage and current files, logs, and the scripts that give the feed
points and the supply).

Results
-------

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop (mV)
     - worst drop (%)
     - limit (%)
     - worst node (um)
     - release 1.2, 1.5 mW a RAM (%)
   * - VDD
     - 16.53
     - 2.36
     - 3
     - (64.96, 139.05)
     - 2.47
   * - VSS
     - 15.18
     - 2.17
     - 3
     - (67.07, 156.06)
     - 2.06

Both rails meet the specification's 3%. The maps were drawn by ``scripts/drop_map.py``::

   python3 scripts/drop_map.py build/signoff/pass1/ir --pictures runs/pictures --suffix 850

Each picture shows the worst M1 node in every 2 um bin, on a scale from 0 to 21 mV (3%). Grey bins
hold no node. White squares are the feed points, the red ring is the worst node, and the dashed line
runs to its nearest feed point. The solver reports each RAM as a single node at its centre, which is
the one coloured bin inside each RAM outline.

.. image:: pictures/drop_vdd_850.png

.. image:: pictures/drop_vss_850.png

Most of the L stays below 1% (7 mV). The nodes of the lower-right arm read 3.8 mV (VDD) and 3.0 mV
(VSS) at the median, those of the upper-left arm 6.7 and 6.9 mV. The highest bins lie in a narrow
strip just west of the RAM column, on the rows of the upper RAMs' clock buffers (y = 104, 122, 139
and 156 um) and at y = 129 um, and by the inside corner. Of the bins that hold nodes, 20.5% (VDD)
and 28.0% (VSS) lie above 1%, and only 0.1% above 2%. The RAM nodes read at most 11.49 mV (VDD) and
8.74 mV (VSS), both at the top RAM (``queue[2].issue_queue.side[0]``).

Part of the summary that the script printed for VDD, with some rows of the profile left out:

.. code-block:: text

   worst node   64.962, 139.050 um on M1: 16.53 mV, 2.36% (limit 3%; log 16.5 mV, 2.36%)
   nearest bumps (centre of their feed points, distance to the nearest point)
       23.40,  110.00   8 points    44.7 um
       75.24,   60.00   8 points    73.4 um
       23.40,   60.00   8 points    82.5 um
   drop along the line to the feed point at 26.64, 116.00 (worst node of each 2 um bin)
       0.0 um    64.96,  139.05   16.53 mV
       4.0 um    61.53,  136.99    9.50 mV
      12.0 um    54.68,  132.86    9.39 mV
      28.0 um    40.97,  124.62    7.18 mV
      44.7 um    26.64,  116.00    8.36 mV

The script stops with a named cause on a missing or empty voltage file, a line it cannot parse, a
configuration without feed points, a log without its figures, a worst node that differs from the one
in the log, and feed points that differ from those the run used. It was seen to fail on each of
these with exit status 1, and to write no picture, for example on one altered voltage::

   DROP MAP FAIL: .../VDD.voltage.csv line 200000 is not parsed: FILLER_363_294,VDD,M1,18.0900,100.1700,0.69x

Worst point
-----------

Both worst points lie in the upper-left arm, in the 10 um strip between the last core M5 strap (VDD
at x = 59.05 um) and the RAM column, whose halo starts at x = 69.05 um. The next core M5 strap would
fall inside that halo and is cut along the full height of the column. The rails of the strip are
therefore fed from one side only, along up to 8.3 um of M1 and M2 rail, each 18 nm wide.

The read and write clocks of a RAM are driven by a pair of BUFx16f buffers (``clkbuf_ram_*``) that
share one rail just west of the RAM, 17.5 uW each on the workload. For the four upper RAMs that rail
lies in this strip.

- VDD. ``clkbuf_ram_10`` and ``clkbuf_ram_11`` (RAM of ``queue[2].issue_queue.side[1]``) share
  the VDD rail at y = 139.05 um, 5.3 to 6.5 um east of the strap. The rail reads 10.1 mV at the
  strap and 16.5 mV at its end, while the VDD rails 0.54 um above and below read 9.2 and 9.8 mV
  there.
- VSS. ``clkbuf_ram_8`` and ``clkbuf_ram_9`` (the top RAM, ``side[0]``) share the VSS rail at
  y = 156.06 um. That rail rises from 7.7 to 15.2 mV along the same stretch, its neighbours stay
  at 7.4 to 7.8 mV.

The rest of the drop, about 10 mV, is common to the upper arm. The worst node is 44.7 um (VDD) and
41.6 um (VSS) from the nearest feed point, at the single bump in the arm, and 73 um (VDD) and 91 um
(VSS) from the next bumps, in the row at y = 60 um. No other lattice site fits inside the arm. The
site at (76, 110) um overlaps the notch by 4.08 um, the row at y = 160 um overhangs the top edge by
8.16 um, and the notch itself holds no bumps.

Solving again with one group of layers made ideal shows where the drop at the worst VDD node lies.
The figures do not add up, since each case also shifts the current between layers.

.. list-table::
   :header-rows: 1

   * - layers at 0.001 ohm
     - drop at the worst node (mV)
     - new worst (mV)
     - where
   * - none (sign-off)
     - 16.53
     - 16.53
     - same node
   * - M1 to M4, V1 to V3
     - 7.33
     - 10.06
     - node of the top RAM
   * - M5 to M7, V4 to V6
     - 7.89
     - 7.89
     - same node
   * - M8, M9, V7 to V9, pad
     - 9.69
     - 10.46
     - ``clkbuf_0_clk`` (77.06, 83.97)

The RAMs are not the limit. Their current reaches the mesh through the RAM straps, and their nodes
read at least 5 mV below the worst. The VDD worst of release 1.2 (2.47%, by an output buffer at
(67.1, 104.5) um) also lay in this strip. The figure follows the placement of strong cells in the
strip more than the power of the RAMs, which is how VDD could fall from 2.47% to 2.36% while each
RAM draws more.

What-if runs
------------

We ran ``analyze_power_grid`` of OpenROAD in ``/var/cache/dorris_iq/drop20`` with the scripts that
sign-off wrote (``ir/VDD.tcl``, ``ir/VSS.tcl``), copied with only their folder and database path
changed, on a copy of the final database (same checksum). Unchanged, the copies reproduced the
voltage and current files of sign-off byte for byte. Extra bumps were added as 2 um source boxes on
the M9 straps under the pad, 4 um apart as in the configuration. Grid changes were built on the copy
with ``pdngen -ripup`` and ``pdngen`` from a copy of ``flow/pdn.tcl`` with one stripe line changed.
The unchanged grid script gave the same shapes and the same voltage file byte for byte. Each run
took 38 s on one thread.

.. list-table::
   :header-rows: 1

   * - change
     - VDD worst (mV)
     - VDD (%)
     - VSS worst (mV)
     - VSS (%)
     - new worst point
   * - none (sign-off)
     - 16.53
     - 2.36
     - 15.18
     - 2.17
     - as above
   * - bump at (76, 110), 4 points on the strap at x = 72.00
     - 13.25
     - 1.89
     -
     -
     - same node
   * - bump at (76, 160), 2 points on x = 72.00
     - 13.22
     - 1.89
     -
     -
     - same node
   * - bump at (26, 160), 4 points on x = 20.16 and 26.64
     - 14.70
     - 2.10
     -
     -
     - same node
   * - the three VDD bumps above
     - 11.70
     - 1.67
     -
     -
     - ``clkbuf_0_clk``
   * - VSS bump at (51, 160), 4 points on x = 49.32 and 55.80
     -
     -
     - 13.29
     - 1.90
     - ``clkbuf_ram_1`` (64.96, 121.50)
   * - M7 straps every 5.4 um
     - 15.84
     - 2.26
     -
     -
     - same node
   * - one more M5 pair at x = 64.2 to 64.5 um
     - 12.46
     - 1.78
     - 11.78
     - 1.68
     - ``clkbuf_0_clk``
   * - M5 straps every 5.4 um
     - 11.43
     - 1.63
     - 8.71
     - 1.24
     - node of the top RAM
   * - one more M5 pair and the bump at (76, 160) or (51, 160)
     - 11.95
     - 1.71
     - 11.70
     - 1.67
     - ``clkbuf_0_clk``; VSS (98.71, 73.98)

- Extra bump. No unused lattice site lies wholly inside the L, so the chip cannot add one under
  the present rule. A pad at (76, 110) or (76, 160) that overhangs the notch would take 3.3 mV
  off VDD (to 1.89%), and the VSS pad at (51, 160) 1.9 mV (to 1.90%). Either needs the chip to
  land a pad across the edge of the block. Inside the L, the (76, 110) pad covers only the strap at
  x = 72.00 um, because the strap at 78.48 um stops at the notch. For VSS, (51, 160) is the only
  such site, since (101, 110) lies wholly in the notch.
- Denser straps near the worst point. One more M5 strap of each rail in the strip, with its M2 to
  M5 via stacks, takes 4.1 mV off VDD and 3.4 mV off VSS. It adds 311 um of M5 and crosses or
  crowds 72 routed M5 segments on 60 nets. M5 at half pitch everywhere reaches 1.63% and 1.24%
  but crosses 553 segments on 456 nets. M7 at half pitch gains 0.7 mV only, since the current
  of the strip must still come down through M5.
- M8 and M9 cannot be wider, since the straps are at the maximum width of the deck (2.0 um). The gap
  between VDD and VSS straps could shrink from 1.24 um to the 1.0 um wide-metal spacing at most,
  which makes the mesh about 7% denser (not run). Even an ideal mesh leaves 10.46 mV (1.49%).

After the extra M5 strap, the next limit is the clock root ``clkbuf_0_clk`` (BUFx16f, 20.9 uW) by
the inside corner, at the end of rails east of the last M5 strap below the RAM column. The same
strap fix would apply there.

Not run or not checked
----------------------

- The what-ifs were solved with the script that sign-off wrote, not by ``signoff run``. The
  rebuilt grids were not rerouted, and their M5 straps overlap routed wires that a real pass would
  route around. No DRC, LVS or timing was run on them.
- The overhanging bumps are ideal sources, as in sign-off. Whether the chip can place a pad
  across the edge of the block, the via stack under the pad and the package were not looked at.
- Moving the RAM clock buffers under the M5 strap at x = 59.05 um, a placement fix, was not run.
- The VSS rail was not solved with the ideal layers or with the M7 change.
- The M4 rails inside the RAMs do not appear in the voltage file, which gives one node a RAM.
  Current density was not judged.
- The comment above the feed points in the configuration still counts 10 VDD and 8 VSS bumps,
  the count of the 168.48 um box. The lists hold 7 and 7, and
  ``scripts/feed_points.py --box 159.84 --check`` agrees with them.
