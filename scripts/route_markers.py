"""Map the detailed router's markers on the floorplan.

Usage: openroad -python -exit scripts/route_markers.py   (with the variables below)
  MARKER_ODB     the database the router worked on (routed, or its global route input)
  MARKER_REPORT  the router's marker report (5_route_drc.rpt or an iteration's copy)
  MARKER_OUT     folder for markers.csv, regions.txt and, with MARKER_PICTURE=1, markers.png

Each marker goes to the first region that claims it, in this order:
  clock      one of its nets is a clock net (trunk or leaf, told apart)
  ram_pins   within 1.0 um of a RAM's outline
  io_pins    within 1.5 um of an I/O pin
  straps     within 0.1 um of a supply strap or via stack on V2 to M7 (not the M1/M2 rails)
  corner     within 15 um of the L's inside corner
  rest       everything else
The table counts markers by region, type and layer. An unparsed marker line stops the script.
"""
import collections
import csv
import json
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_load import load  # noqa: E402

RAM_REACH = 1.0
IO_REACH = 1.5
STRAP_REACH = 0.1
CORNER_REACH = 15.0
BIN = 4.0

database = os.environ["MARKER_ODB"]
report = os.environ["MARKER_REPORT"]
out = os.environ["MARKER_OUT"]
os.makedirs(out, exist_ok=True)
for name in (database, report):
    if not os.path.exists(name):
        sys.exit(f"ROUTE MARKERS FAIL: {name} is missing")

# MARKERS
marker_re = re.compile(r"violation type: (.+)\n\tsrcs:(.*)\n(?:\t.*\n)*?\tbbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                       r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
text = open(report).read()
markers = []
for match in marker_re.finditer(text):
    kind, sources, x0, y0, x1, y1, layer = match.groups()
    nets = [s.split(":", 1)[1] for s in sources.split() if s.startswith("net:")]
    markers.append({"type": kind.strip(), "layer": layer, "box": tuple(map(float, (x0, y0, x1, y1))), "nets": nets})
headers = text.count("violation type:")
if headers != len(markers):
    sys.exit(f"ROUTE MARKERS FAIL: {headers} markers in {report}, {len(markers)} parsed")

# GEOMETRY
tech, design, block, dbu, box_um = load(database)


die = box_um(block.getDieArea())
notch = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
rams, cells = [], []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        rams.append(box_um(inst.getBBox()))
    elif not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        cells.append(box_um(inst.getBBox()))
io_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            io_pins.append(box_um(box))
strap_layers = {"V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"}
straps = collections.defaultdict(list)
for net in block.getNets():
    if not net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                bottom = via.getBottomLayer().getName()
                level = int(bottom[1:])
                for name in (bottom, f"V{level}", f"M{level + 1}"):
                    if name in strap_layers:
                        straps[name].append(box_um(sbox))
            elif sbox.getTechLayer().getName() in strap_layers:
                straps[sbox.getTechLayer().getName()].append(box_um(sbox))
clock_nets, trunk_nets = set(), set()
for net in block.getNets():
    if net.getSigType() == "CLOCK":
        clock_nets.add(net.getName())
        # A trunk net clocks no register or RAM directly.
        sinks = [it for it in net.getITerms()
                 if it.getInst().getMaster().isBlock()
                 or (it.getMTerm().getName() == "CLK" and not it.getInst().getMaster().getName().startswith("ICG"))]
        if not sinks:
            trunk_nets.add(net.getName())


# REGIONS
def near(box, other, reach):
    return (box[0] - reach <= other[2] and other[0] <= box[2] + reach and
            box[1] - reach <= other[3] and other[1] <= box[3] + reach)


def grid_index(boxes, reach):
    index = collections.defaultdict(list)
    for box in boxes:
        for i in range(int((box[0] - reach) // BIN), int((box[2] + reach) // BIN) + 1):
            for j in range(int((box[1] - reach) // BIN), int((box[3] + reach) // BIN) + 1):
                index[(i, j)].append(box)
    return index


def hits(index, box, reach):
    key = (int(box[0] // BIN), int(box[1] // BIN))
    return any(near(box, other, reach) for other in index.get(key, ()))


strap_index = {layer: grid_index(boxes, STRAP_REACH) for layer, boxes in straps.items()}
io_index = grid_index(io_pins, IO_REACH)
ram_index = grid_index(rams, RAM_REACH)


def region(marker):
    box = marker["box"]
    if any(net in clock_nets for net in marker["nets"]):
        return "clock_trunk" if any(net in trunk_nets for net in marker["nets"]) else "clock_leaf"
    if hits(ram_index, box, RAM_REACH):
        return "ram_pins"
    if hits(io_index, box, IO_REACH):
        return "io_pins"
    layers = {marker["layer"]}
    if marker["layer"].startswith("V"):
        level = int(marker["layer"][1:])
        layers |= {f"M{level}", f"M{level + 1}"}
    if any(layer in strap_index and hits(strap_index[layer], box, STRAP_REACH) for layer in layers):
        return "straps"
    if abs((box[0] + box[2]) / 2 - notch[0]) < CORNER_REACH and abs((box[1] + box[3]) / 2 - notch[1]) < CORNER_REACH:
        return "corner"
    return "rest"


for marker in markers:
    marker["region"] = region(marker)

with open(os.path.join(out, "markers.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["region", "type", "layer", "x0", "y0", "x1", "y1", "nets"])
    for marker in markers:
        writer.writerow([marker["region"], marker["type"], marker["layer"], *marker["box"], " ".join(marker["nets"])])

by_region = collections.Counter(marker["region"] for marker in markers)
by_kind = collections.Counter((marker["region"], marker["type"], marker["layer"]) for marker in markers)
lines = [f"route markers: {len(markers)} in {report}", f"database: {database}", "",
         "region        markers", *[f"{name:12} {by_region.get(name, 0):8}" for name in
                                    ("clock_trunk", "clock_leaf", "ram_pins", "io_pins", "straps", "corner", "rest")],
         "", "region        type                       layer  markers"]
for (name, kind, layer), count in sorted(by_kind.items(), key=lambda item: -item[1]):
    if count >= 10:
        lines.append(f"{name:12}  {kind:26} {layer:6} {count:7}")
open(os.path.join(out, "regions.txt"), "w").write("\n".join(lines) + "\n")
print("\n".join(lines[:12]))

# PICTURE
if os.environ.get("MARKER_PICTURE") == "1":
    geometry = os.path.join(out, "geometry.json")
    json.dump({"die": block.getDieAreaPolygon().getPoints() and
               [(p.getX() / dbu, p.getY() / dbu) for p in block.getDieAreaPolygon().getPoints()],
               "rams": rams, "cells": cells, "io": io_pins,
               "markers": [(m["region"], m["box"]) for m in markers]}, open(geometry, "w"))
    render = os.path.join(os.path.dirname(os.path.abspath(__file__)), "route_markers_picture.py")
    subprocess.run(["klayout", "-zz", "-r", render, "-rd", f"geometry={geometry}",
                    "-rd", f"picture={os.path.join(out, 'markers.png')}"], check=True)
