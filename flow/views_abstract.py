import json
import os
import re

from openroad import Design, Tech

views = os.environ["VIEWS_DIR"]
check = os.environ["VIEWS_CHECK"]

tech = Tech()
design = Design(tech)
design.readDb(os.environ["VIEWS_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# NETLIST WITH SUPPLIES
# Taps and fillers stay in, since LVS at the top needs their supply connections.
design.evalTclString(f"write_verilog -include_pwr_gnd {views}/dorris_iq_supply.v")

# ABSTRACT
# The writer covers the bounding box on every layer. Its obstructions are replaced by the L on M1 to
# M8 and the cuts between them, so the register file's quarter stays free. M8 is covered because the
# block's own straps run there, and the M9 straps are the supply pins.
raw = f"{check}/dorris_iq_abstract.lef"
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")

outline = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
if outline[0] == outline[-1]:
    outline.pop()
points = " ".join(f"{x:g} {y:g}" for x, y in outline)
layers = [name for level in range(1, 9) for name in (f"M{level}", f"V{level}")][:-1]
obstructions = "".join(f"    LAYER {layer} ;\n      POLYGON {points} ;\n" for layer in layers)

text = open(raw).read()
text, count = re.subn(r"^  OBS\n.*?^  END\n", f"  OBS\n{obstructions}  END\n", text, flags=re.S | re.M)
if count != 1:
    raise SystemExit(f"VIEWS FAIL: {raw} holds {count} obstruction sections, one expected")
open(f"{views}/dorris_iq.lef", "w").write(text)

# LAYOUT FIGURES
# What the read-back holds the abstract to, taken from the database directly.
def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


pins = {}
for bterm in block.getBTerms():
    shapes = [[box.getTechLayer().getName(), *microns(box)] for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pins[bterm.getName()] = {"use": bterm.getSigType(), "direction": bterm.getIoType(), "shapes": sorted(shapes)}

straps = []
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                    straps.append([net.getName(), *microns(wire)])

die = block.getDieArea()
layout = {"outline": outline, "size": [die.dx() / dbu, die.dy() / dbu], "pins": pins, "straps": sorted(straps)}
json.dump(layout, open(f"{check}/layout.json", "w"))
print(f"views: {views}/dorris_iq.lef, {len(pins)} pins, outline {points}")
