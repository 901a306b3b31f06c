import os
import re
import shutil
import subprocess
import sys

import odb
from openroad import Design, Tech

# LIMITS
# A region packed above 70% no longer takes the tree and repair buffers, and the L as a whole
# should stay within 20 points of its starting 46% after scan and placement repair.
REGION_UTILIZATION_MAX = 70.0
L_UTILIZATION_MAX = 66.0
SYNTH_AREA_TOLERANCE = 0.05
CHAIN_SPREAD_MAX = 2
CORNER_REACH = 0.25
EXECUTION_REACH = 0.15
SPARE_PREFIX = "spare_"

misses = []


def measured(name, value, good, detail=""):
    verdict = "ok" if good else "MISS"
    print(f"{verdict:4} {name}: {value}{'  ' + detail if detail else ''}")
    if not good:
        misses.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# DESIGN
database = os.environ.get("CHECK_ODB", os.path.join(os.environ["RESULTS_DIR"], "3_place.odb"))
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"checking {database}")

# OUTLINE
# The die must be the box without its upper-right quarter, and the core the same L.
die = block.getDieArea()
width, height = die.dx(), die.dy()
notch_x, notch_y = width // 2, height // 2
die_points = sorted({(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()})
expected = sorted({(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)})
measured("die outline", f"{microns(block, width)} x {microns(block, height)} um, {len(die_points)} corners",
         die_points == expected, "expected an L without the upper-right quarter")
core_inside = [point for point in block.getCoreAreaPolygon().getPoints() if point.getX() > notch_x and point.getY() > notch_y]
measured("core corners in the notch", len(core_inside), not core_inside)


def in_notch(box):
    return box.xMax() > notch_x and box.yMax() > notch_y


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape.getBox(), shape.layer


def region_of(x, y):
    if x >= notch_x and y >= notch_y:
        return "notch"
    if y >= notch_y:
        return "upper-left arm"
    if x >= notch_x:
        return "lower-right arm"
    return "lower-left corner"


# UTILIZATION
# Cells, taps and RAMs over the core rows of each region, each cell counted in the region
# that holds its centre.
site_area = {}
for row in block.getRows():
    box = row.getBBox()
    pieces = [(box.xMin(), box.xMax())]
    if box.xMin() < notch_x < box.xMax():
        pieces = [(box.xMin(), notch_x), (notch_x, box.xMax())]
    for low, high in pieces:
        region = region_of(low, box.yMin())
        site_area[region] = site_area.get(region, 0) + (high - low) * (box.yMax() - box.yMin())

cell_area = {}
macro_area = {}
notch_cells = []
for inst in block.getInsts():
    box = inst.getBBox()
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
    region = region_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if in_notch(box):
        notch_cells.append(inst.getName())
    if inst.getMaster().isBlock():
        macro_area[region] = macro_area.get(region, 0) + area
    elif not inst.getMaster().isFiller():
        cell_area[region] = cell_area.get(region, 0) + area

total_sites = sum(area for name, area in site_area.items() if name != "notch")
total_used = sum(cell_area.get(name, 0) + macro_area.get(name, 0) for name in site_area if name != "notch")
total_sites += sum(macro_area.values())
utilization = 100.0 * total_used / total_sites
measured("utilization on the L", f"{utilization:.1f}%", utilization <= L_UTILIZATION_MAX, f"limit {L_UTILIZATION_MAX}%")
for region in ["upper-left arm", "lower-right arm", "lower-left corner"]:
    sites = site_area.get(region, 0) + macro_area.get(region, 0)
    used = cell_area.get(region, 0) + macro_area.get(region, 0)
    value = 100.0 * used / sites if sites else 0.0
    measured(f"utilization of the {region}", f"{value:.1f}%", 0 < value <= REGION_UTILIZATION_MAX,
             f"limit {REGION_UTILIZATION_MAX}%")

# The outline was sized from the synthesized area typed into the configuration.
stat = os.path.join(os.environ["REPORTS_DIR"], "synth_stat.txt")
configured = float(os.environ["CELL_AREA_UM2"])
synthesized = None
rams_in_stat = 0.0
if os.path.exists(stat):
    for line in open(stat):
        found = re.search(r"Chip area for (?:top )?module '\\?dorris_iq':\s*([\d.]+)", line)
        if found:
            synthesized = float(found.group(1))
        found = re.match(r"\s*\d+\s+([\d.]+)\s+fakeregfile_32x46\s*$", line)
        if found:
            rams_in_stat = float(found.group(1))
# Synthesis reports its area before ABC's buffers are taken out (scripts/synthesis_buffers.py).
taken_out = None
buffers = os.path.join(os.environ["REPORTS_DIR"], "synthesis_buffers.txt")
if os.path.exists(buffers):
    for line in open(buffers):
        found = re.search(r"area taken out ([\d.]+) um2", line)
        if found:
            taken_out = float(found.group(1))
if synthesized is None:
    measured("synthesized cell area", "not found", False, f"in {stat}")
elif taken_out is None:
    measured("area of the synthesis buffers taken out", "not found", False, f"in {buffers}")
else:
    logic = synthesized - rams_in_stat - taken_out
    off = abs(logic - configured) / configured
    measured("synthesized cell area against the outline's", f"{logic:.0f} against {configured:.0f} um2",
             off <= SYNTH_AREA_TOLERANCE, f"within {100 * SYNTH_AREA_TOLERANCE:.0f}%")

# KEEP-OUTS
notch_rows = [row.getName() for row in block.getRows() if in_notch(row.getBBox())]
measured("rows in the notch", len(notch_rows), not notch_rows)
measured("cells in the notch", len(notch_cells), not notch_cells, " ".join(notch_cells[:5]))

notch_wires = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if in_notch(shape):
                notch_wires += 1
    for box, layer in wire_shapes(net):
        if in_notch(box):
            notch_wires += 1
measured("wires in the notch", notch_wires, notch_wires == 0)

# PINS
# Each group of ports on its edge of the plan, vertical edges on M4 and horizontal ones on M5.
corner_reach = CORNER_REACH * notch_y
execution_reach = EXECUTION_REACH * width


def pin_place(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None
    boxes = pins[0].getBoxes()
    if not boxes:
        return None
    box = boxes[0]
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, box.getTechLayer().getName())


def edge_of(x, y):
    tolerance = dbu // 2
    if abs(x) <= tolerance:
        return "left"
    if abs(y) <= tolerance:
        return "bottom"
    if abs(x - notch_x) <= tolerance and y >= notch_y:
        return "notch vertical"
    if abs(y - notch_y) <= tolerance and x >= notch_x:
        return "notch horizontal"
    if abs(x - width) <= tolerance:
        return "right"
    if abs(y - height) <= tolerance:
        return "top"
    return "inside"


def issue_port(name):
    found = re.match(r"iss_(valid|payload|lane)\[(\d+)\]", name)
    if not found:
        return None
    bits = {"valid": 1, "payload": 46, "lane": 15}[found.group(1)]
    return int(found.group(2)) // bits


def rule_for(name, x, y):
    if name == "clk" or name == "rst_n" or name.startswith("disp_"):
        return "left edge, lower half", edge_of(x, y) == "left" and y < notch_y
    if name.startswith("scan_"):
        return "left edge, upper half", edge_of(x, y) == "left" and y >= notch_y
    if name.startswith(("wk_", "dvn_", "kill_")):
        return "bottom edge under the inside corner", edge_of(x, y) == "bottom" and abs(x - notch_x) <= execution_reach
    if name.startswith(("rfr_", "rfg_")):
        near = abs(x - notch_x) + abs(y - notch_y) <= corner_reach
        return "notch edge next to the inside corner", edge_of(x, y).startswith("notch") and near
    port = issue_port(name)
    if port is not None:
        if port % 4 in (0, 1):
            return "vertical notch edge", edge_of(x, y) == "notch vertical"
        return "horizontal notch edge", edge_of(x, y) == "notch horizontal"
    return "a place in the plan", False


wrong_pins = []
pin_count = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pin_count += 1
    name = bterm.getName()
    place = pin_place(bterm)
    if place is None:
        wrong_pins.append(f"{name} unplaced")
        continue
    x, y, layer = place
    rule, good = rule_for(name, x, y)
    edge = edge_of(x, y)
    layer_good = (edge in ("left", "notch vertical") and layer == "M4") or (edge in ("bottom", "notch horizontal") and layer == "M5")
    if not good or not layer_good:
        wrong_pins.append(f"{name} at ({microns(block, x)}, {microns(block, y)}) on {layer}, wanted {rule}")
measured("pins off their edge", f"{len(wrong_pins)} of {pin_count}", not wrong_pins)
for line in wrong_pins[:10]:
    print(f"     {line}")

# RAMS
# Each RAM's signal pins must face the queues at the inside corner, west in both arms, since the
# kit RAM's pins can be reached only on a vertical edge. The RAM must serve an issue port of its arm.
def ram_port(inst):
    net = inst.findITerm("rdata_out[0]").getNet()
    for _ in range(4):
        if net is None:
            return None
        for bterm in net.getBTerms():
            port = issue_port(bterm.getName())
            if port is not None:
                return port
        following = None
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal():
                        following = output.getNet()
        net = following
    return None


rams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
measured("payload RAMs", len(rams), len(rams) == 8)
for inst in rams:
    box = inst.getBBox()
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        xs.append((pin_box.xMin() + pin_box.xMax()) // 2)
        ys.append((pin_box.yMin() + pin_box.yMax()) // 2)
    side = "none"
    if xs and max(xs) - min(xs) < dbu and abs(min(xs) - box.xMin()) < dbu:
        side = "west"
    elif xs and max(xs) - min(xs) < dbu and abs(max(xs) - box.xMax()) < dbu:
        side = "east"
    elif ys and max(ys) - min(ys) < dbu and abs(min(ys) - box.yMin()) < dbu:
        side = "south"
    elif ys and max(ys) - min(ys) < dbu and abs(max(ys) - box.yMax()) < dbu:
        side = "north"
    region = region_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    wanted = {"upper-left arm": "west", "lower-right arm": "west"}.get(region, "an arm")
    port = ram_port(inst)
    port_arm = None if port is None else ("upper-left arm" if port % 4 in (0, 1) else "lower-right arm")
    placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    good = side == wanted and port_arm == region and placed
    measured(f"RAM {inst.getName()}", f"issue port {port}, {region}, pin edge {side}, {inst.getOrient()}",
             good, f"wanted pin edge {wanted} in the arm of its port")

# ROUTING LAYERS
tech_db = block.getTech()
top_signal = os.environ.get("MAX_ROUTING_LAYER", "")
measured("top signal layer setting", top_signal, top_signal == "M7")
measured("bottom signal layer setting", os.environ.get("MIN_ROUTING_LAYER", ""), os.environ.get("MIN_ROUTING_LAYER") == "M2")
top_level = tech_db.findLayer("M7").getRoutingLevel()
high_signal = 0
supply_layers = {}
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    if supply:
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None:
                    supply_layers.setdefault(net.getName(), set()).add(layer.getName())
        continue
    for box, layer in wire_shapes(net):
        if layer is not None and layer.getRoutingLevel() > top_level:
            high_signal += 1
measured("signal wires above M7", high_signal, high_signal == 0)
for name in ["VDD", "VSS"]:
    layers = supply_layers.get(name, set())
    measured(f"{name} straps on M8 and M9", " ".join(sorted(layers)), {"M8", "M9"} <= layers and not layers - {
        "M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"})
supply_pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                supply_pins.setdefault(bterm.getName(), set()).add(box.getTechLayer().getName())
measured("supply pins", " ".join(f"{name}:{'/'.join(sorted(layers))}" for name, layers in sorted(supply_pins.items())),
         set(supply_pins) == {"VDD", "VSS"} and all(layers == {"M9"} for layers in supply_pins.values()))

# SCAN CHAINS
# Walk each chain from scan_in[i] to scan_out[i], from each QN to the one SI that it reaches
# through buffers and inverters, whatever else that net drives.
def scan_reach(net):
    pins = []
    ports = []
    frontier = [net]
    for _ in range(12):
        following = []
        for current in frontier:
            ports += [bterm.getName() for bterm in current.getBTerms()]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    pins.append(iterm)
                elif iterm.getInst().getMaster().getName().startswith(("BUF", "HB", "INV")):
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            following.append(output.getNet())
        frontier = following
        if not frontier:
            break
    return pins, ports


flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith(SPARE_PREFIX)]
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFFHQ", "DFFL", "DFFASR"))]
measured("registers without scan", len(plain), not plain, " ".join(plain[:5]))
chains = int(os.environ.get("SCAN_CHAINS", "16"))
seen = {}
lengths = []
broken = []
for chain in range(chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    net = scan_in.getNet() if scan_in else None
    length = 0
    ended = False
    while net is not None and length <= len(flops):
        pins, ports = scan_reach(net)
        if length > 0 and f"scan_out[{chain}]" in ports:
            ended = not pins
            break
        if len(pins) != 1:
            break
        flop = pins[0].getInst()
        seen[flop.getName()] = seen.get(flop.getName(), 0) + 1
        length += 1
        net = flop.findITerm("QN").getNet()
    lengths.append(length)
    if not ended:
        broken.append(chain)
twice = [name for name, times in seen.items() if times > 1]
missing = [inst.getName() for inst in flops if inst.getName() not in seen]
spread = max(lengths) - min(lengths) if lengths else 0
measured("scan chains", f"{chains - len(broken)} of {chains} run from scan_in to scan_out", not broken,
         " ".join(f"chain {chain} broken" for chain in broken[:4]))
measured("scan flops on no chain", f"{len(missing)} of {len(flops)}", not missing, " ".join(missing[:3]))
measured("scan flops on two chains", len(twice), not twice)
measured("chain lengths", f"{min(lengths)} to {max(lengths)}", spread <= CHAIN_SPREAD_MAX, f"spread at most {CHAIN_SPREAD_MAX}")

# SPARE CELLS
# Spares are counted apart from the logic above. Each input but a flop's clock must be on a net
# that a spare tie cell drives, a flop's clock on a clock net, and no output may drive anything
# but spare inputs. No spare may be on a chain.
spares = [inst for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX)]
kinds = {}
for inst in spares:
    kind = inst.getMaster().getName().split("_")[0]
    kinds[kind] = kinds.get(kind, 0) + 1
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / dbu / dbu
measured("spare cells", f"{len(spares)}, {spare_area:.1f} um2", bool(spares),
         " ".join(f"{kind}:{count}" for kind, count in sorted(kinds.items())))


def is_spare_tie(iterm):
    inst = iterm.getInst()
    return inst.getName().startswith(SPARE_PREFIX) and inst.getMaster().getName().startswith("TIE")


untied = []
unclocked = []
loaded = []
for inst in spares:
    tie = inst.getMaster().getName().startswith("TIE")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if iterm.isOutputSignal():
            sinks = [] if net is None else [other for other in net.getITerms() if other.isInputSignal()]
            ports = [] if net is None else list(net.getBTerms())
            if ports or (sinks and not tie) or any(not other.getInst().getName().startswith(SPARE_PREFIX) for other in sinks):
                loaded.append(pin)
        elif iterm.getMTerm().getName() == "CLK":
            if net is None or net.getSigType() != "CLOCK":
                unclocked.append(pin)
        elif net is None or not any(other.isOutputSignal() and is_spare_tie(other) for other in net.getITerms()):
            untied.append(pin)
spare_chained = [inst.getName() for inst in spares if inst.getName() in seen]
measured("spare inputs on their tie cells", f"{len(untied)} not", not untied, " ".join(untied[:3]))
measured("spare flop clocks on a clock net", f"{len(unclocked)} not", not unclocked, " ".join(unclocked[:3]))
measured("spare outputs open", f"{len(loaded)} loaded", not loaded, " ".join(loaded[:3]))
measured("spare flops on a chain", len(spare_chained), not spare_chained, " ".join(spare_chained[:3]))

# SUPPLY FEED POINTS
# Sign-off's feed points must be those of this box's bumps (scripts/feed_points.py).
# The check runs inside openroad, whose sys.executable is openroad itself.
feed = subprocess.run([shutil.which("python3") or "python3", os.path.join(os.path.dirname(os.path.abspath(__file__)), "feed_points.py"),
                       "--check", "--box", os.environ["BOX_UM"]], capture_output=True, text=True)
feed_lines = (feed.stdout + feed.stderr).strip().splitlines()
measured("sign-off feed points for the box", feed_lines[-1] if feed_lines else "no output", feed.returncode == 0)

# VERDICT
if misses:
    print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
    sys.exit(1)
print("FLOORPLAN CHECK PASSED")
