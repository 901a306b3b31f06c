#!/usr/bin/env python3
"""Cell breakdown of the block by unit and of dispatch by sub-unit, and of the flow's
synthesis buffers by the nets they drive.

usage: area_breakdown.py --work DIR [--netlist 1_2_yosys.v] [--mapped mapped.json]
"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


# HIERARCHICAL SYNTHESIS
def synthesize(work, files):
    work.mkdir(parents=True, exist_ok=True)
    (work / "files.txt").write_text("\n".join(str(ROOT / name) for name in files) + "\n")
    tech = ROOT / "build/tech/tech.mk"
    dont_use = ""
    for line in netlist.require(tech, "technology set-up").read_text().splitlines():
        if line.startswith("export DONT_USE_CELLS"):
            dont_use = line.split("=", 1)[1].strip()
    if not dont_use:
        raise netlist.CheckError(f"{tech} lists no DONT_USE_CELLS")
    environment = {**os.environ, "KIT": str(netlist.KIT), "BREAKDOWN_WORK": str(work), "DONT_USE_CELLS": dont_use}
    with open(work / "yosys.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-c", str(ROOT / "scripts/area_breakdown.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not (work / "mapped.json").is_file():
        raise netlist.CheckError(f"yosys failed, see {work / 'yosys.log'}")
    return json.loads((work / "mapped.json").read_text())


def is_flop(cell_type):
    return cell_type.startswith("DFF") or cell_type.startswith("SDF")


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
    return names


class Unit:
    """One module of the mapped design, its cells labelled by what they feed."""

    def __init__(self, design, name):
        self.design = design
        self.name = name
        self.module = design["modules"][name]
        self.names = bit_names(self.module)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for cell_name, cell in self.module["cells"].items():
            directions = self.directions(cell)
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (cell_name, port)
                    else:
                        self.loads[bit].append((cell_name, port))
        self.outputs = collections.defaultdict(list)
        for port, info in self.module["ports"].items():
            if info["direction"] == "output":
                for bit in info["bits"]:
                    if isinstance(bit, int):
                        self.outputs[bit].append(port)

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        child = self.design["modules"].get(cell["type"])
        if child is None:
            raise netlist.CheckError(f"{self.name}: cell type {cell['type']} has no port directions")
        return {port: info["direction"] for port, info in child["ports"].items()}

    def is_leaf(self, cell):
        return cell["type"] not in self.design["modules"] or self.design["modules"][cell["type"]].get(
            "attributes", {}).get("blackbox")

    def flop_name(self, cell_name):
        cell = self.module["cells"][cell_name]
        source = cell.get("attributes", {}).get("src", "")
        assigned = register_at(source)
        if assigned:
            return assigned
        for port in ("QN", "Q"):
            for bit in cell["connections"].get(port, []):
                if self.names.get(bit):
                    return self.names[bit][0]
                for load, _ in self.loads.get(bit, []):
                    load_cell = self.module["cells"][load]
                    for output in load_cell["connections"].get("Y", []):
                        if self.names.get(output):
                            return self.names[output][0]
        return cell_name

    def sinks(self, cell_name, label_sink, label_output):
        """Labels of the flops, instances and output ports that a combinational cell reaches."""
        labels = set()
        seen = set()
        frontier = [cell_name]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            cell = self.module["cells"][current]
            directions = self.directions(cell)
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for bit in bits:
                    for output in self.outputs.get(bit, []):
                        labels.add(label_output(output))
                    for load, load_port in self.loads.get(bit, []):
                        load_cell = self.module["cells"][load]
                        if not self.is_leaf(load_cell) or is_flop(load_cell["type"]):
                            labels.add(label_sink(load, load_port))
                        elif load_cell["type"].startswith("ICG"):
                            labels.add(label_sink(load, load_port))
                        else:
                            frontier.append(load)
        return labels


SOURCE_LINES = {}


def register_at(source):
    """The first register assigned in the always_ff block that a cell's src attribute points at."""
    match = re.match(r"([^:|]+):(\d+)", source)
    if not match:
        return None
    path = ROOT / match.group(1)
    if path not in SOURCE_LINES:
        SOURCE_LINES[path] = path.read_text().splitlines() if path.is_file() else []
    lines = SOURCE_LINES[path]
    start = int(match.group(2)) - 1
    for line in lines[start:start + 12]:
        found = re.search(r"(\w+)\s*<=", line)
        if found:
            return found.group(1)
    return None


def leaf_count(design, module_name, memo={}):
    if module_name in memo:
        return memo[module_name]
    module = design["modules"][module_name]
    cells = flops = 0
    for cell in module["cells"].values():
        if cell["type"] in design["modules"] and not design["modules"][cell["type"]].get("attributes", {}).get("blackbox"):
            child_cells, child_flops = leaf_count(design, cell["type"])
            cells += child_cells
            flops += child_flops
        else:
            cells += 1
            flops += is_flop(cell["type"])
    memo[module_name] = (cells, flops)
    return cells, flops


def attribute(unit, classify_flop, label_sink, label_output, instance_label):
    """Cells and flops of one module by category, submodules counted whole under their own label."""
    cells = collections.Counter()
    flops = collections.Counter()
    for cell_name, cell in unit.module["cells"].items():
        if not unit.is_leaf(cell):
            count, flop_count = leaf_count(unit.design, cell["type"])
            label = instance_label(cell_name)
            cells[label] += count
            flops[label] += flop_count
        elif is_flop(cell["type"]):
            label = classify_flop(unit.flop_name(cell_name))
            cells[label] += 1
            flops[label] += 1
        else:
            labels = unit.sinks(cell_name, label_sink, label_output) or {"unloaded"}
            for label in labels:
                cells[label] += 1.0 / len(labels)
    return cells, flops


def module_of(unit, cell_name):
    return base_name(unit.module["cells"][cell_name]["type"])


def base_name(module_name):
    return module_name.split("$")[0]


def find_module(design, base):
    names = [name for name in design["modules"] if base_name(name) == base]
    if not names:
        raise netlist.CheckError(f"the mapped design has no module {base}")
    return names[0]


# DISPATCH
def class_buffer_breakdown(design):
    unit = Unit(design, find_module(design, "class_buffer"))

    def classify_flop(name):
        return "payload storage" if "payload" in name else "pointers and count"

    def label_sink(cell_name, port):
        kind = base_name(unit.module["cells"][cell_name]["type"])
        if kind in ("dispatch_source", "clock_gate") or kind.startswith("ICG"):
            return "write selection"
        return "write selection" if "payload" in unit.flop_name(cell_name) else "pointers and count"

    def label_output(port):
        return "oldest and second select" if port in ("oldest_uop", "second_uop", "load_uop") else "pointers and count"

    def instance_label(cell_name):
        kind = module_of(unit, cell_name)
        return "source registers and snoop" if kind == "dispatch_source" else "write selection"

    return attribute(unit, classify_flop, label_sink, label_output, instance_label)


def dispatch_breakdown(design):
    unit = Unit(design, find_module(design, "dispatch"))

    def classify_flop(name):
        if name.startswith("policy") or name.startswith("limit"):
            return "configuration"
        if name.startswith("disp_ready"):
            return "ready toward rename"
        return "D1 group register and its snoop"

    def label_sink(cell_name, port):
        kind = base_name(unit.module["cells"][cell_name]["type"])
        if kind == "class_buffer":
            return "D1 group register and its snoop"
        if kind == "dispatch_transport":
            return "steering"
        if kind == "dispatch_steer":
            return "steering" if port != "limit" and port != "policy" else "configuration"
        if is_flop(kind):
            return classify_flop(unit.flop_name(cell_name))
        return "D1 group register and its snoop"

    def label_output(port):
        return "ready toward rename" if port == "disp_ready" else "steering"

    def instance_label(cell_name):
        kind = module_of(unit, cell_name)
        if kind == "class_buffer":
            return "class buffers"
        if kind == "dispatch_steer":
            return "steering"
        if kind == "dispatch_transport":
            return "transport registers"
        return "D1 group register and its snoop"

    return attribute(unit, classify_flop, label_sink, label_output, instance_label)


# SYNTHESIS BUFFERS
BUFFER_ROOTS = [
    (r"^queue\[\d+\]\.issue_queue\.entry\[\d+\]\.stored_tag", "queue entries' stored source tags"),
    (r"^queue\[\d+\]\.issue_queue\.entry\[\d+\]\.older_row", "queue entries' age rows"),
    (r"^queue\[\d+\]\.issue_queue\.entry\[\d+\]\.(ready|stored_valid|state)", "queue entries' ready, valid and state"),
    (r"^queue\[\d+\]\.issue_queue\.entry\[\d+\]\.", "queue entries' other fields"),
    (r"^queue\[\d+\]\.issue_queue\.alloc", "queue allocation registers"),
    (r"^queue\[\d+\]\.issue_queue\.calendar", "calendars"),
    (r"^queue\[\d+\]\.", "queues, other registers"),
    (r"^(wake_tag|wake_valid|registered_kill|kill)", "wakeup and kill register copies"),
    (r"^dispatch\.class_steering\[\d+\]\.buffer\.entry\[\d+\]\.source", "class buffers' source registers"),
    (r"^dispatch\.class_steering\[\d+\]\.buffer\.entry\[\d+\]\.payload", "class buffers' payload registers"),
    (r"^dispatch\.class_steering", "class buffers' pointers and steering counts"),
    (r"^dispatch\.slot\[\d+\]\.source", "D1 group source registers"),
    (r"^dispatch\.(group|slot)", "D1 group payload and class registers"),
    (r"^dispatch\.queue\[\d+\]\.transport", "transport registers"),
    (r"^dispatch\.", "dispatch, other registers"),
    (r"^issue_stage\.", "issue stage registers"),
    (r"^rf_arbiter\.", "read-lane arbiter registers"),
]


def buffer_breakdown(path):
    module = netlist.read_netlist(Path(path))
    driver = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L") or pin.startswith("QO"):
                for bit in bits:
                    driver[bit] = (master, name, pin)
    for left, right in module.assigns:
        driver.setdefault(left, ("assign", right, "Y"))
    ports = {name for name, (direction, _, _) in module.ports.items() if direction == "input"}

    def root(bit, depth=0):
        while True:
            source = driver.get(bit)
            if source is None:
                base = bit.split("[")[0]
                return ("input port", base) if base in ports else ("undriven", bit)
            master, name, _ = source
            if master == "assign":
                bit = name
                continue
            if master.startswith("BUFx"):
                inputs = [pins for m, n, pins in [(master, name, None)]]
                bit = buffers[name]
                continue
            return (master, name)

    buffers = {}
    for master, name, pins in module.instances:
        if master.startswith("BUFx"):
            buffers[name] = pins["A"][0]
    counts = collections.Counter()
    for master, name, pins in module.instances:
        if not master.startswith("BUFx"):
            continue
        kind, source = root(pins["A"][0])
        if kind == "input port":
            label = f"input port {source}"
        elif kind.startswith("DFF") or kind.startswith("SDF"):
            flop = re.sub(r"\$_[A-Z0-9_]+$", "", source)
            label = next((text for pattern, text in BUFFER_ROOTS if re.search(pattern, flop)), f"other registers ({flop})")
        elif kind == "undriven":
            label = "undriven net"
        else:
            label = "combinational logic"
        counts[label] += 1
    return counts


# REPORT
def table(title, rows, total_label="total"):
    lines = [title, ""]
    width = max(len(row[0]) for row in rows) + 2
    for label, cells, flops in rows:
        lines.append(f"  {label:<{width}} {cells:>8,.0f} {flops:>7,}")
    lines.append(f"  {total_label:<{width}} {sum(r[1] for r in rows):>8,.0f} {sum(r[2] for r in rows):>7,}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", type=Path, help="the flow's flat synthesized netlist, for the buffers")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--mapped", type=Path, help="a mapped design written by an earlier run, read instead of synthesizing")
    arguments = parser.parse_args()

    try:
        files = json.loads(arguments.design.read_text())["files"]
        if arguments.mapped:
            design = json.loads(netlist.require(arguments.mapped, "mapped design").read_text())
        else:
            design = synthesize(arguments.work, files)
        output = []

        units = []
        top = design["modules"]["dorris_iq"]
        top_cells = top_flops = 0
        by_unit = collections.defaultdict(lambda: [0, 0])
        for cell_name, cell in top["cells"].items():
            if cell["type"] in design["modules"] and not design["modules"][cell["type"]].get("attributes", {}).get("blackbox"):
                count, flop_count = leaf_count(design, cell["type"])
                label = base_name(cell["type"])
                by_unit[label][0] += count
                by_unit[label][1] += flop_count
            else:
                by_unit["port registers and reset"][0] += 1
                by_unit["port registers and reset"][1] += is_flop(cell["type"])
        units = [(label, cells, flops) for label, (cells, flops) in sorted(by_unit.items())]
        output.append(table("Block by unit (hierarchy kept, SS LVT, no timing buffers)", units))

        dispatch_cells, dispatch_flops = dispatch_breakdown(design)
        buffer_cells, buffer_flops = class_buffer_breakdown(design)
        rows = []
        for label in ["D1 group register and its snoop", "steering", "transport registers", "configuration",
                      "ready toward rename"]:
            rows.append((label, dispatch_cells.pop(label, 0), dispatch_flops.pop(label, 0)))
        class_total = dispatch_cells.pop("class buffers", 0)
        class_flops = dispatch_flops.pop("class buffers", 0)
        for label in ["source registers and snoop", "payload storage", "write selection",
                      "oldest and second select", "pointers and count"]:
            rows.append((f"class buffers (two): {label}", 2 * buffer_cells.pop(label, 0), 2 * buffer_flops.pop(label, 0)))
        leftover = {**dispatch_cells, **{f"class buffer {k}": 2 * v for k, v in buffer_cells.items()}}
        for label, count in leftover.items():
            rows.append((f"unplaced: {label}", count, 0))
        output.append(table("Dispatch by sub-unit", rows))
        measured = sum(r[1] for r in rows)
        expected = leaf_count(design, find_module(design, "dispatch"))[0]
        if abs(measured - expected) > 0.5:
            raise netlist.CheckError(f"dispatch rows sum to {measured:.0f} cells, the module holds {expected}")
        source_cells, source_flops = leaf_count(design, find_module(design, "dispatch_source"))
        output.append(f"\nOne snooped source (dispatch_source): {source_cells} cells, {source_flops} flops")

        if arguments.netlist:
            counts = buffer_breakdown(arguments.netlist)
            rows = [(label, count, 0) for label, count in counts.most_common()]
            output.append("\n" + table(f"Synthesis buffers by the net they drive, traced to its root ({arguments.netlist.name})", rows))

        text = "\n\n".join(output) + "\n"
        (arguments.work / "breakdown.txt").write_text(text)
        print(text)
    except netlist.CheckError as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
