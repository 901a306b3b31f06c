"""Cut a window out of a global-routed database, for timing the detailed router on a small piece
of the real design (runs/router_time.rst).

Usage: openroad -python -exit scripts/route_window.py IN.odb OUT.odb X0 Y0 X1 Y1   (um)

Every cell outside the window goes, with the nets left with fewer than two pins; every supply
shape wholly outside the window goes; the signal wires go, so that global routing runs again on
what is left (scripts/route_window.tcl). The die and the rows stay as they are.
"""
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 7:
    sys.exit("usage: route_window.py IN.odb OUT.odb X0 Y0 X1 Y1")
source, target = sys.argv[1], sys.argv[2]
x0, y0, x1, y1 = map(float, sys.argv[3:7])

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
wx0, wy0, wx1, wy1 = (int(value * dbu) for value in (x0, y0, x1, y1))


def inside(box):
    return box.xMin() >= wx0 and box.yMin() >= wy0 and box.xMax() <= wx1 and box.yMax() <= wy1


def outside(box):
    return box.xMax() <= wx0 or box.xMin() >= wx1 or box.yMax() <= wy0 or box.yMin() >= wy1


cells = [inst for inst in block.getInsts() if not inside(inst.getBBox())]
for inst in cells:
    odb.dbInst.destroy(inst)
nets = shapes = 0
for net in list(block.getNets()):
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in [sbox for sbox in swire.getWires() if outside(sbox)]:
                odb.dbSBox.destroy(sbox)
                shapes += 1
        continue
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if len(net.getITerms()) == 0 or len(net.getITerms()) + len(net.getBTerms()) < 2:
        odb.dbNet.destroy(net)
        nets += 1
print(f"route_window: {len(cells)} cells, {nets} nets and {shapes} supply shapes removed; "
      f"{len(block.getInsts())} cells and {len(block.getNets())} nets left")
design.writeDb(target)
