#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

# LIMITS
# Timed alike, the model and the block agreed to 0.001 ps on every input check of the first pass.
# Clock-to-output differed by up to 1.7 ps, where the model interpolates its load table at the
# 3 fF of constraints/func.sdc.
TOLERANCE_PS = 2.0
CORNER_VOLTAGE = {"slow": 0.63, "fast": 0.77}
OBSTRUCTED = [name for level in range(1, 9) for name in (f"M{level}", f"V{level}")][:-1]
SUPPLY_LAYER = "M9"
ARCS = {"INPUT": [(0, "setup"), (1, "hold")], "OUTPUT": [(0, "clock to output")]}

misses = []


class ReadError(Exception):
    pass


def measured(name, value, good):
    print(f"{'ok' if good else 'MISS':4} {name}: {value}")
    if not good:
        misses.append(name)


def require(path):
    if not Path(path).is_file():
        raise ReadError(f"{path} is missing")
    return Path(path)


# LEF
# One statement a line, as OpenROAD writes it; a line of another kind stops the read-back.
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    section = None
    layer = None
    passed = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY",
              "PORT", "END"}
    for line in require(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = [float(words[1]), float(words[3])]
        elif keyword == "PIN":
            section = macro["pins"].setdefault(words[1], {"shapes": []})
        elif keyword in ("DIRECTION", "USE"):
            section[keyword.lower()] = words[1]
        elif keyword == "OBS":
            section = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:]]
            if section is not None and keyword == "RECT":
                section["shapes"].append([layer, *values])
            elif section is None:
                macro["obstructions"].setdefault(layer, []).append((keyword, values))
            else:
                raise ReadError(f"pin shape other than RECT: {line.strip()}")
        elif keyword not in passed:
            raise ReadError(f"LEF line not read: {line.strip()}")
    return macro


def layer_directions():
    text = require(KIT / "lef/asap7_tech_1x_201209.lef").read_text()
    layers = re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, flags=re.S | re.M)
    return {name: found.group(1) for name, body in layers if (found := re.search(r"DIRECTION (\w+)", body))}


# NETLIST PORTS
def netlist_ports(path):
    text = require(path).read_text()
    modules = re.findall(r"^module (\S+)", text, flags=re.M)
    if modules != ["dorris_iq"]:
        raise ReadError(f"{path} holds modules {modules}, dorris_iq alone expected")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", text, flags=re.M)
    for direction, msb, lsb, name in declarations:
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports, declarations


# GEOMETRY
def area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def edge_of(shape, outline, directions):
    layer, left, bottom, right, top = shape
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1 and x0 in (left, right) and min(y0, y1) <= bottom and top <= max(y0, y1):
            return f"x={x0:g}" if directions.get(layer) == "HORIZONTAL" else None
        if y0 == y1 and y0 in (bottom, top) and min(x0, x1) <= left and right <= max(x0, x1):
            return f"y={y0:g}" if directions.get(layer) == "VERTICAL" else None
    return None


def rounded(shapes):
    return sorted([shape[0], *(round(value, 4) for value in shape[1:])] for shape in shapes)


def check_abstract(lef, layout):
    measured("macro", f"{lef.get('name')} {lef.get('size')}, layout {layout['size']}",
             lef.get("name") == "dorris_iq" and lef.get("size") == layout["size"])

    outline = [tuple(point) for point in layout["outline"]]
    box = layout["size"][0] * layout["size"][1]
    wrong = []
    for layer in OBSTRUCTED:
        shapes = lef["obstructions"].get(layer, [])
        points = [tuple(shape[1][index:index + 2]) for shape in shapes for index in range(0, len(shape[1]), 2)]
        if len(shapes) != 1 or shapes[0][0] != "POLYGON" or set(points) != set(outline) \
                or not math.isclose(area(points), area(outline)):
            wrong.append(layer)
    extra = sorted(set(lef["obstructions"]) - set(OBSTRUCTED))
    measured("outline", f"{len(outline)} corners, {area(outline) / box:.0%} of the box on {OBSTRUCTED[0]} to "
             f"{OBSTRUCTED[-1]}; wrong on {wrong or 'none'}, other layers {extra or 'none'}",
             not wrong and not extra)

    missing = sorted(set(layout["pins"]) - set(lef["pins"]))
    added = sorted(set(lef["pins"]) - set(layout["pins"]))
    measured("pin set", f"{len(lef['pins'])} in the abstract, {len(layout['pins'])} in the layout; "
             f"missing {missing[:4] or 'none'}, added {added[:4] or 'none'}", not missing and not added)

    differ = []
    for name, pin in lef["pins"].items():
        own = layout["pins"].get(name)
        if own and (pin.get("use") != own["use"] or pin.get("direction") != own["direction"]
                    or rounded(pin["shapes"]) != rounded(own["shapes"])):
            differ.append(name)
    measured("pin shapes", f"{len(differ)} pins differ from the layout {differ[:4]}", not differ)

    directions = layer_directions()
    sides = {}
    off = []
    for name, pin in lef["pins"].items():
        if pin.get("use") != "SIGNAL":
            continue
        found = {edge_of(shape, outline, directions) for shape in pin["shapes"]}
        if None in found or len(found) != 1:
            off.append(name)
            continue
        side = found.pop()
        sides[side] = sides.get(side, 0) + 1
    summary = ", ".join(f"{side}: {count}" for side, count in sorted(sides.items()))
    measured("pin edges", f"{summary}; {len(off)} off an edge or on a layer across it {off[:4]}",
             not off and sides)

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net, {"shapes": []})
        straps = rounded([[SUPPLY_LAYER, *strap[1:]] for strap in layout["straps"] if strap[0] == net])
        measured(f"supply {net}", f"{len(pin['shapes'])} rectangles on "
                 f"{sorted({shape[0] for shape in pin['shapes']}) or 'no layer'}, {len(straps)} {SUPPLY_LAYER} straps",
                 pin.get("use") == use and straps and rounded(pin["shapes"]) == straps)


def check_netlists(lef, views):
    plain, declarations = netlist_ports(views / "dorris_iq.v")
    supply, _ = netlist_ports(views / "dorris_iq_supply.v")
    signals = {name: pin.get("direction") for name, pin in lef["pins"].items() if pin.get("use") == "SIGNAL"}
    every = {name: pin.get("direction") for name, pin in lef["pins"].items()}
    measured("netlist ports", f"{len(plain)} against {len(signals)} signal pins", plain == signals)
    measured("supply netlist ports", f"{len(supply)} against {len(every)} pins", supply == every)
    return declarations


# TIMING
def read_slacks(path):
    table = {}
    period = None
    for line in require(path).read_text().splitlines():
        if line.startswith("# period"):
            period = float(line.split()[2])
            continue
        fields = line.split("\t")
        if fields[0] == "port" or line.startswith("#"):
            continue
        table[fields[0]] = fields[1:]
    return period, table


def figure(text):
    return math.inf if text == "INF" else float(text)


def write_top(declarations, work):
    names = [name for _, _, _, name in declarations]
    lines = [f"module views_top ({', '.join(names)});"]
    lines += [f"  {kind} {f'[{msb}:{lsb}] ' if msb else ''}{name};" for kind, msb, lsb, name in declarations]
    lines.append(f"  dorris_iq u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    (work / "views_top.v").write_text("\n".join(lines) + "\n")


def check_corner(corner, views, reference, work, lef, outline_area):
    library = require(views / f"dorris_iq_func_{corner}.lib")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", library.read_text())
    measured(f"{corner} library", f"nom_voltage {voltage and voltage.group(1)}",
             voltage is not None and float(voltage.group(1)) == CORNER_VOLTAGE[corner])

    period, block = read_slacks(reference / f"ports_{corner}.tsv")
    for name in (f"block_{corner}.txt", f"ports_{corner}.tsv"):
        (work / name).unlink(missing_ok=True)
    environment = {**os.environ, "TOP_WORK": str(work), "TOP_CORNER": corner, "TOP_LEF": str(views / "dorris_iq.lef"),
                   "TOP_LIB": str(library), "TOP_PERIOD": str(period)}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/views_top.tcl")],
                            capture_output=True, text=True, env=environment, timeout=600)
    (work / f"top_{corner}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ReadError(f"openroad stopped on the {corner} top: {(result.stdout + result.stderr).strip()[-400:]}")

    facts = [line.split() for line in require(work / f"block_{corner}.txt").read_text().splitlines()]
    placed = next((fact for fact in facts if fact[0] == "placed"), None)
    pins = next((int(fact[1]) for fact in facts if fact[0] == "pins"), 0)
    covered = {}
    for fact in facts:
        if fact[0] == "box":
            covered[fact[1]] = covered.get(fact[1], 0.0) + float(fact[2])
    shaped = sorted(fact[1] for fact in facts if fact[0] == "polygon" and fact[2] == "0"
                    and [float(fact[3]), float(fact[4])] == lef["size"]
                    and math.isclose(covered.get(fact[1], 0.0), outline_area, rel_tol=1e-6))
    measured(f"{corner} top", f"block {placed and ' '.join(placed[1:])}, {pins} pins, obstructions of the L's "
             f"{outline_area:.1f} um2 on {len(shaped)} layers",
             placed is not None and placed[1] in ("PLACED", "LOCKED", "FIRM") and pins == len(lef["pins"])
             and shaped == sorted(OBSTRUCTED))

    _, top = read_slacks(work / f"ports_{corner}.tsv")
    compared, largest, wrong = 0, 0.0, []
    worst, ocv, hold_output = {}, {}, [0.0, 0.0]
    for name, (value, *own) in block.items():
        pin = lef["pins"].get(name, {})
        if pin.get("use") != "SIGNAL" or name == "clk" or value in ("0", "1"):
            continue
        if name not in top:
            wrong.append(name)
            continue
        own = [figure(text) for text in own]
        model = [figure(text) for text in top[name]]
        for column, label in ARCS[pin["direction"]]:
            compared += 1
            difference = model[column] - own[column]
            if math.isinf(own[column]) or math.isinf(model[column]) or abs(difference) > TOLERANCE_PS:
                wrong.append(f"{name} {label} {own[column]:.1f}/{model[column]:.1f}")
                continue
            largest = max(largest, abs(difference))
            if label not in worst or own[column] < worst[label][1]:
                worst[label] = (name, own[column], model[column])
            ocv[label] = max(ocv.get(label, 0.0), model[column] - own[column + 2])
        if pin["direction"] == "OUTPUT" and not math.isinf(model[1]):
            hold_output = [max(hold_output[0], model[1] - own[1]), max(hold_output[1], model[1] - own[3])]
    measured(f"{corner} arcs", f"{compared} port arcs against the block's own, {len(wrong)} off by more than "
             f"{TOLERANCE_PS:g} ps {wrong[:4]}, largest difference of the rest {largest:.2f} ps",
             compared > 0 and not wrong)
    for label, (name, own, model) in worst.items():
        value = {"setup": period - own, "hold": -own, "clock to output": period - own}[label]
        print(f"     worst {label:15} {name:16} {value:6.1f} ps")
    print(f"note {corner}: the model carries no derate, so against the block with its 5% OCV it is optimistic by "
          + ", ".join(f"{gap:.1f} ps on {label}" for label, gap in ocv.items()))
    print(f"note {corner}: its one clock-to-output arc also serves hold, up to {hold_output[0]:.1f} ps "
          f"({hold_output[1]:.1f} ps with OCV) above the block's shortest")


def main():
    arguments = argparse.ArgumentParser(description="Read the hand-off views back and hold them to the layout.")
    arguments.add_argument("--views", default=ROOT / "build/views", type=Path)
    arguments.add_argument("--reference", default=ROOT / "build/checks/views", type=Path,
                           help="layout.json and ports_CORNER.tsv from the views sessions")
    arguments.add_argument("--work", default=ROOT / "build/checks/views/readback", type=Path)
    options = arguments.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)
    try:
        lef = read_lef(options.views / "dorris_iq.lef")
        layout = json.loads(require(options.reference / "layout.json").read_text())
        check_abstract(lef, layout)
        declarations = check_netlists(lef, options.views)
        write_top(declarations, options.work)
        for corner in CORNER_VOLTAGE:
            check_corner(corner, options.views, options.reference, options.work, lef,
                         area(layout["outline"]))
    except (ReadError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"VIEWS READBACK FAIL: {error}")
        return 1
    print(f"VIEWS READBACK {'FAIL' if misses else 'PASS'}{': ' + ', '.join(misses) if misses else ''}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
