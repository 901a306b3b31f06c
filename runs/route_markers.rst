Router markers on the floorplan
===============================

The router stalled near 9,300 violations in the second pass, and its first-pass report holds
12,589 markers after two iterations. ``scripts/route_markers.py`` reads a marker report of the
router and the database it routed, and puts each marker in the first region that claims it:
clock trunk nets (those with the trunk rule) and clock leaves, RAM pin edges (1.0 um around a
RAM), I/O pin edges (1.5 um around a signal pin), supply straps and their via stacks on V2 to M7
(0.1 um), the inside corner (15 um around it), and the rest. It also writes the picture below,
with cells in grey, RAMs in blue and the supply grid hidden.

First full pass
---------------

Run: ``MARKER_ODB=.../base/5_2_route.odb MARKER_REPORT=.../base/5_route_drc.rpt`` of the first
full pass (frozen RTL of commit 958e139, two router iterations). The second pass's report was lost with
its run, so this is the only complete map so far.

.. list-table::
   :header-rows: 1

   * - region
     - markers
     - main types
   * - clock trunk
     - 3,171
     - one-rectangle on M4 (957), M5 (702), M2 (411) and M3 (305), spacing on M3 and M4
   * - clock leaves
     - 74
     -
   * - RAM pin edges
     - 2,943
     - end-of-line keep-out (1,782), end-of-line spacing (538) and spacing (532) on M4
   * - I/O pin edges
     - 3
     -
   * - supply straps and via stacks
     - 611
     - M3 spacing beside the M2 to M5 via stacks (445)
   * - inside corner
     - 1,386
     - end-of-line keep-out on M2 (519) and M3 (162)
   * - rest
     - 4,401
     - end-of-line keep-out on M2 (1,920) and M3 (360), end-of-line spacing on M2 (416)

.. image:: pictures/route_markers_pass1.png
   :width: 600

Trunk markers magenta, RAM pin markers light blue, strap markers orange, corner markers red,
the rest dark red.

Causes and fixes
----------------

- Clock trunk. The trunk rule doubled the width on every layer (0.048 um on M4 and M5). The
  kit's width tables hold only the default width and widths of five tracks and more (M4 and M5:
  0.024, 0.12, 0.216 um), and every routing layer is rectangles only. Each joint of a trunk wire
  with a via or a pin at the default width is then a non-rectangular shape: 1,903 of the 2,390
  one-rectangle markers lie on trunk nets. The rule now doubles the spacing only.
- RAM pin edges. These are the lower RAMs' pins, 12 nm off their M4 tracks in the first pass.
  The second pass put them on track, and every pin of the eight RAMs is on its track in the third
  pass's database (M4 track in y, M5 track in x). That was not enough: the fourth pass's map
  below still has 2,812 markers on the turned RAMs' pin row, since turned pins share one M4
  track and cannot meet the layer's minimum area and spacing together.
- Straps. The M2 to M5 via stacks under each M5 strap put M3 and M4 pads between the M3 tracks
  (the strap centre lies 0.4 of an M3 pitch off track). They are a twentieth of the markers and
  are left as they are for now.
- Inside corner and the rest. End-of-line keep-outs on M2 and M3 where cells are densest, and
  the corner is the densest region (59.4% in the first pass). Fewer hold buffers there are the
  next lever.

Fourth full pass
----------------

After the router's second iteration (``5_route_drc.rpt-1.rpt``), with the trunk rule at default
width: 6,254 markers, of which 231 on the trunk (no one-rectangle marker), 2,813 at the RAM pins,
449 at the straps, 381 in the corner and 2,351 in the rest. The fourth pass's record has the
table, the picture and the cause of the RAM markers.
