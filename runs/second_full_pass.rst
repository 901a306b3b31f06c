Second full pass at 1.25 ns
===========================

Run: ``make eco NUM_CORES=8`` on the frozen RTL (commit 958e139) with the flow of commit 1ebb09e.
Setup is at the slow corner and hold at the fast corner, in mode ``func``.

The pass carries four changes, each from a finding of the first full pass:

- The turned RAMs of the lower arm start on a multiple of 0.048 um (73.872 um), so that every
  RAM pin is on its M4 track. The floorplan checks it (FLW-0915).
- Global route takes adjustments of 0.55 on M2, 0.40 on M3 and 0.15 on M4 to M7, in
  ``flow/global_route.tcl`` so that the placer does not read them.
- The repairs after the tree and after global route aim at 35 ps above zero, since global route
  was 32 ps optimistic on the select loop.
- The layer RC fit against OpenRCX is written into the set-up (``flow/layer_rc_fit.tcl``), and
  the router runs four iterations.

The supply grid is the first pass's. The grid study on the first pass's database came after
this pass had started, and its grid goes into the next one.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - first full pass WNS (ps)
   * - placement (ideal clock)
     - -55.3
     - -5,089
     - +0.3
     - 9,435
     - -27.8
   * - clock tree, after repair
     - +38.9
     - 0
     - +14.6
     - 10,146
     - +0.16
   * - global route, after repair
     - +35.5
     - 0
     - +14.8
     - 10,163
     - +0.13

Placement came out 27 ps worse than in the first pass, with no change to its inputs other than the
RAM line's 0.108 um and the layer values, and the same worst path through the kill tag's buffer
tree. The repair after the tree then had to find 94 ps (-55.3 ps to the 35 ps target with
propagated clocks) and reached +38.9 ps in 18 minutes::

    final |       0 |     998 |       44 |      3 |    13 |    +0.1% |   35.477 |        0.0 |        0.0 |      0 | issue_stage.rfr_tag\[90\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 998 instances: 134 up, 0 up match, 0 down, 864 VT

Hold repair at the fast corner added 4,548 buffers after the tree (5,229 in the first pass) and
238 after global route.

Clock tree
----------

``scripts/clock_report.tcl`` on the tree's database (placement estimate):

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - latest (ps)
     - skew over the flops (ps)
     - port registers off the mean (ps)
     - RAM clock pins off the mean (ps)
   * - slow
     - 280.8
     - 339.1
     - 57.6
     - 32.0
     - -32.0 to -7.5
   * - fast
     - 165.8
     - 206.3
     - 46.6
     - 24.4
     - -22.1 to +1.6

Skew at the slow corner is now within the project's bound of 62 ps (73.9 ps in the first pass).

Global route
------------

Global routing ends with no overflow after its extra iterations. With the new adjustments M2
carries 158,431 units of demand against 251,768 in the first pass:

.. list-table::
   :header-rows: 1

   * - layer
     - demand
     - usage
   * - M2
     - 158,431
     - 54.0%
   * - M3
     - 290,491
     - 52.6%
   * - M4
     - 237,645
     - 38.9%
   * - M5
     - 148,777
     - 24.3%
   * - M6
     - 41,701
     - 9.9%
   * - M7
     - 10,714
     - 2.5%

The estimated wire length is 642,258 um (630,185 um in the first pass).

Detailed route
--------------

The initial iteration took 61 minutes on 8 threads (7 h 45 min of CPU, 22 GB at its peak) and
left 30,520 violations against 38,204 in the first pass. End-of-line keep-outs on M2 fell from
9,794 to 7,237, while those on M4 stayed near 3,200::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1066      0    225      0    833      0     41      0      8      0      0
    Metal Spacing      191    564      0   1061      0   2138      0    864      0     23      0      1
    Recheck             12   2394      0   1617      0    677      0    187      0      8      0      0
    Rect Only            0    345      0    445      0   1178      0   1260      0     21      0      0
    Short                0   1278     39    233     15    627     48    370      7     12      1      1
    eolKeepOut           0   7237      0    820      0   3171      0    259      0     39      0      3

The second iteration took 88 minutes (11 h of CPU, 24.6 GB at its peak) and left 10,015
violations, against 12,589 after the same two iterations in the first pass. M4 now holds the
most, mainly end-of-line keep-outs::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    EOL                  0    304      0     64      0    644      0     12      0      0      0
    Metal Spacing      108    123      0    515      0    937      0     91      0      6      0
    Rect Only            0    441      0    325      0    858      0    786      0     36      0
    Short                0    212      2     66      0     82      1     10      0      1      0
    eolKeepOut           0   1488      0    202      0   2077      0     59      0      0      0

The third iteration took 63 minutes and left 9,284, only 7% fewer. End-of-line keep-outs on M4
(2,074) and the one-rectangle rule on M2 to M5 (2,291) hardly moved between the second and third
iterations, so the router is stalling on them rather than converging. Where they lie has not been
mapped yet::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    EOL                  0    275      0     49      0    638      0      4      0      0      0
    Metal Spacing      109    102      0    404      0    916      0     73      0      5      0
    Rect Only            0    436      0    294      0    859      0    675      0     27      0
    Short                0    180      3     63      1     67      0      2      0      2      0
    eolKeepOut           0   1382      0    173      0   2074      0     21      0      0      0

The fourth iteration, the fill, the extraction and the ECO round did not run before the pass was
stopped, so this pass has no routed timing and no sign-off run.
