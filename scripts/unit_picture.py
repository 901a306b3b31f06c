#!/usr/bin/env python3
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

# UNITS
# A register, clock gate or RAM belongs to the unit its instance name starts with. Synthesis names
# the logic between registers by number only, so a logic cell joins the unit of the registers it
# drives, the nearest first. A cell that drives registers of several units at the same depth is
# shared (the wakeup and kill fan-out, scan enable). Cells that reach no register, such as output
# port buffers, take the unit of their driver.
UNITS = [
    ("calendar", re.compile(r"^queue\[\d\]\.issue_queue\.calendar\.")),
    ("queue0", re.compile(r"^queue\[0\]\.issue_queue\.")),
    ("queue1", re.compile(r"^queue\[1\]\.issue_queue\.")),
    ("queue2", re.compile(r"^queue\[2\]\.issue_queue\.")),
    ("queue3", re.compile(r"^queue\[3\]\.issue_queue\.")),
    ("dispatch", re.compile(r"^dispatch\.")),
    ("arbiter", re.compile(r"^rf_arbiter\.")),
    ("issue_stage", re.compile(r"^issue_stage\.")),
    ("port_registers", re.compile(r"^[A-Za-z_]+(\[\d+\])?\$_")),
]
# Spare cells (flow/spare_cells.tcl) are drawn and counted apart from every unit.
SPARE_PREFIX = "spare_"

COLOURS = {
    "queue0": 0x1f77b4,
    "queue1": 0x2ca02c,
    "queue2": 0x9467bd,
    "queue3": 0x17becf,
    "calendar": 0xd62728,
    "dispatch": 0xff7f0e,
    "arbiter": 0xe377c2,
    "issue_stage": 0xbcbd22,
    "port_registers": 0x8c564b,
    "shared": 0xc8c8c8,
    "spare": 0xffd700,
    "clock": 0x606060,
    "ram": 0x2b3a4a,
    "pins": 0x000000,
    "outline": 0x000000,
    "legend": 0x000000,
}

LEGEND = [
    ("queue0", "Issue queue 0 (INT0)"),
    ("queue1", "Issue queue 1 (INT1)"),
    ("queue2", "Issue queue 2 (FP0)"),
    ("queue3", "Issue queue 3 (FP1)"),
    ("calendar", "Resource calendars"),
    ("dispatch", "Dispatch"),
    ("arbiter", "Read-lane arbiter"),
    ("issue_stage", "Issue stage"),
    ("port_registers", "Port registers"),
    ("shared", "Shared fan-out"),
    ("spare", "Spare cells"),
    ("clock", "Clock tree"),
    ("ram", "Payload RAMs"),
    ("pins", "Pins"),
]

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PIN_LENGTH = 3.0
PIN_WIDTH = 0.5


def fail(message):
    sys.exit(f"UNIT PICTURE FAIL: {message}")


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


# GEOMETRY AND UNITS FROM THE DATABASE (run inside openroad -python)
def extract(database, out):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from odb_load import load

    tech, design, block, dbu, box_um = load(database)

    labels = {}
    clock_cells = set()
    rams = []
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.getName().startswith(PHYSICAL):
            continue
        if master.isBlock():
            rams.append(box_um(inst.getBBox()))
        else:
            cells[name] = box_um(inst.getBBox())
        registered = any(iterm.getMTerm().getName() == "CLK" for iterm in inst.getITerms())
        on_clock = any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
                       for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND"))
        unit = unit_of(name)
        if unit:
            labels[name] = unit
        elif on_clock and not registered:
            clock_cells.add(name)

    seeded = collections.Counter(labels.values())
    empty = [unit for unit, _ in UNITS if seeded[unit] == 0]
    if empty:
        fail(f"no cell of {database} matches the units {', '.join(empty)}")

    # CONNECTIONS
    drivers = {}
    loads = collections.defaultdict(set)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        source = None
        sinks = []
        for iterm in net.getITerms():
            owner = iterm.getInst().getName().replace("\\", "")
            if iterm.isOutputSignal():
                source = owner
            elif iterm.isInputSignal():
                sinks.append(owner)
        if source is None:
            continue
        for sink in sinks:
            if sink != source:
                loads[source].add(sink)
                drivers.setdefault(sink, set()).add(source)

    # BACKWARD FROM THE REGISTERS
    frontier = set(labels)
    while frontier:
        found = collections.defaultdict(set)
        for sink in frontier:
            for source in drivers.get(sink, ()):
                if source not in labels and source not in clock_cells:
                    found[source].add(labels[sink])
        for source, units in found.items():
            labels[source] = units.pop() if len(units) == 1 else "shared"
        frontier = set(found)

    # FORWARD FROM THE DRIVERS
    frontier = set(labels)
    while frontier:
        found = {}
        for source in frontier:
            for sink in loads.get(source, ()):
                if sink not in labels and sink not in clock_cells and sink in cells:
                    found.setdefault(sink, labels[source])
        labels.update(found)
        frontier = set(found)

    groups = collections.defaultdict(list)
    for name, box in cells.items():
        if name.startswith(SPARE_PREFIX):
            groups["spare"].append(box)
        elif name in clock_cells:
            groups["clock"].append(box)
        else:
            groups[labels.get(name, "shared")].append(box)

    # PINS
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append(box_um(box))

    outline = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
    counts = {unit: len(boxes) for unit, boxes in groups.items()}
    with open(out, "w") as handle:
        json.dump({"outline": outline, "groups": groups, "rams": rams, "pins": pins, "counts": counts}, handle)


# PICTURE
def stretch(box):
    x0, y0, x1, y1 = box
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    if x1 - x0 >= y1 - y0:
        return (cx - PIN_LENGTH / 2, cy - PIN_WIDTH / 2, cx + PIN_LENGTH / 2, cy + PIN_WIDTH / 2)
    return (cx - PIN_WIDTH / 2, cy - PIN_LENGTH / 2, cx + PIN_WIDTH / 2, cy + PIN_LENGTH / 2)


def legend_area(kdb, die):
    free = [polygon for polygon in (kdb.Region(die.bbox()) - kdb.Region(die)).merged().each() if polygon.is_box()]
    if free:
        area = max(free, key=lambda polygon: polygon.area()).bbox()
        if area.width() >= die.bbox().width() / 3 and area.height() >= die.bbox().height() / 3:
            return area
    box = die.bbox()
    space = box.height() // 20
    return kdb.Box(box.right + space, box.bottom, box.right + space + box.height() // 2, box.top)


# The legend is drawn as geometry in the free corner of the L so that it scales with the picture.
def draw_legend(kdb, layout, top, layers, die):
    area = legend_area(kdb, die)
    font = kdb.TextGenerator.default_generator()
    cap = font.dheight() - font.dline_width()
    advance = font.dwidth()
    longest = max(len(label) for _, label in LEGEND)

    margin = min(area.width(), area.height()) * 0.06
    pitch = (area.height() - 2 * margin) / len(LEGEND)
    swatch = 0.75 * pitch
    gap = 0.4 * pitch
    height = min(0.6 * pitch, cap * (area.width() - 2 * margin - swatch - gap) / (advance * longest))
    magnification = height / cap * layout.dbu
    width = swatch + gap + advance * longest * height / cap

    left = area.left + (area.width() - width) / 2
    upper = area.top - margin
    for row, (unit, label) in enumerate(LEGEND):
        middle = upper - (row + 0.5) * pitch
        if unit == "pins":
            sample = kdb.Box(int(left), int(middle - swatch / 6), int(left + swatch), int(middle + swatch / 6))
        else:
            sample = kdb.Box(int(left), int(middle - swatch / 2), int(left + swatch), int(middle + swatch / 2))
        top.shapes(layers[unit]).insert(sample)
        glyphs = font.text(label, layout.dbu, magnification).moved(int(left + swatch + gap), int(middle - height / 2))
        top.shapes(layers["legend"]).insert(glyphs)


def render(geometry, picture):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

    for unit, boxes in geometry["groups"].items():
        for box in boxes:
            top.shapes(layers[unit]).insert(kdb.DBox(*box))
    for box in geometry["rams"]:
        top.shapes(layers["ram"]).insert(kdb.DBox(*box))
    for box in geometry["pins"]:
        top.shapes(layers["pins"]).insert(kdb.DBox(*stretch(box)))
    die = kdb.DPolygon([kdb.DPoint(x, y) for x, y in geometry["outline"]])
    top.shapes(layers["outline"]).insert(die)
    draw_legend(kdb, layout, top, layers, die.to_itype(layout.dbu))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for index, (name, colour) in enumerate(COLOURS.items()):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "outline" else 0
        properties.width = 2 if name == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 900)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_picture.py DATABASE.odb PICTURE.png")
    database, picture = (os.path.abspath(name) for name in sys.argv[1:])
    if not os.path.isfile(database):
        fail(f"{database} is missing")

    with tempfile.TemporaryDirectory(prefix="unit_picture_") as work:
        geometry_file = os.path.join(work, "units.json")
        environment = {**os.environ, "UNIT_PICTURE_ODB": database, "UNIT_PICTURE_JSON": geometry_file}
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "2", os.path.abspath(__file__)],
                                env=environment, capture_output=True, text=True)
        failure = [line for line in result.stdout.splitlines() + result.stderr.splitlines() if "UNIT PICTURE FAIL" in line]
        if failure:
            sys.exit(failure[0])
        if result.returncode != 0 or not os.path.isfile(geometry_file):
            fail(f"openroad stopped reading {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(geometry_file) as handle:
            geometry = json.load(handle)

    render(geometry, picture)
    if not os.path.isfile(picture):
        fail(f"klayout wrote no {picture}")

    total = sum(geometry["counts"].values())
    for unit in COLOURS:
        if unit in geometry["counts"]:
            print(f"{unit:15} {geometry['counts'][unit]:7}  {100.0 * geometry['counts'][unit] / total:5.1f}%")
    print(f"{'rams':15} {len(geometry['rams']):7}")
    print(f"wrote {picture}")


if __name__ == "__main__":
    if os.environ.get("UNIT_PICTURE_JSON"):
        extract(os.environ["UNIT_PICTURE_ODB"], os.environ["UNIT_PICTURE_JSON"])
    else:
        main()
