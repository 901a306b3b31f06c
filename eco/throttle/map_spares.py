import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

import odb

GATE_MASTERS = {
    "spare_nand2": "NAND2x1_ASAP7_75t_L",
    "spare_nor2": "NOR2x1_ASAP7_75t_L",
    "spare_inv": "INVx2_ASAP7_75t_L",
    "spare_flop": "SDFHx1_ASAP7_75t_L",
}
OUTPUT_PINS = {"Y", "QN"}
SPARE_NAME = re.compile(r"spare_(\w+?)_\d+_(nand2|nor2|inv|buf|flop|tiehi|tielo)(_\d+)?$")

# BOUNDARY
# Each input of the new logic is a register or port of the base, named as synthesis named it. The
# ECO may tap the register's own output net or any net that buffers and inverters drive from it,
# so the nearest of them with the polarity that eco/throttle/logic.v asks for is taken. Scan flops
# have only QN, so a register's own output net is inverted.
REGISTERS = {
    "group_config_n": ([f"dispatch.group_config[{slot}]$_SDFF_PP0_" for slot in range(4)], True),
    "throttle_low_n": ([f"dispatch.group_payload[{46 * slot + 26}]$_DFF_P_" for slot in range(4)], True),
    "throttle_high_n": ([f"dispatch.group_payload[{46 * slot + 27}]$_DFF_P_" for slot in range(4)], True),
    "disp_ready_n": (["dispatch.disp_ready$_SDFF_PP0_"], True),
    "rst_d": (["rst_d$_DFF_P_"], False),
    "rst_d_n": (["rst_d$_DFF_P_"], True),
}
PORTS = {
    "disp_valid": ([f"disp_valid[{slot}]" for slot in range(4)], False),
    "rst_n_n": (["rst_n"], True),
    "scan_en": (["scan_en"], False),
}
READY_REGISTER = "dispatch.disp_ready$_SDFF_PP0_"


def fail(message):
    print(f"map_spares: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name} in the database")
    return inst


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def net_taps(net, inverted):
    """The net and every net that a chain of buffers and inverters drives from it."""
    taps = [(net, inverted)]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if not iterm.isInputSignal() or not (master.startswith("BUF") or master.startswith("INV")):
            continue
        driven = output_net(iterm.getInst())
        if driven is not None:
            taps += net_taps(driven, inverted != master.startswith("INV"))
    return taps


def driver_position(net, dbu):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return centre(iterm.getInst(), dbu)
    fail(f"net {net.getName()} has no driver")


def driven_by_cell(net):
    return any(iterm.isOutputSignal() for iterm in net.getITerms())


def nearest_tap(taps, inverted, anchor, dbu, what):
    taps = [tap for tap in taps if tap[1] == inverted and driven_by_cell(tap[0])]
    if not taps:
        fail(f"no net of {what} has the polarity that the logic needs")
    return min(taps, key=lambda tap: (distance(driver_position(tap[0], dbu), anchor), tap[0].getName()))[0]


def boundary(block, dbu, anchor):
    """Input signal name -> (net, position of its driver), taking the tap nearest the anchor."""
    signals = {}
    for signal, (registers, inverted) in REGISTERS.items():
        for index, name in enumerate(registers):
            taps = net_taps(find_inst(block, name).findITerm("QN").getNet(), True)
            net = nearest_tap(taps, inverted, anchor, dbu, name)
            key = signal if len(registers) == 1 else f"{signal}[{index}]"
            signals[key] = (net, driver_position(net, dbu))
    for signal, (ports, inverted) in PORTS.items():
        for index, port in enumerate(ports):
            bterm = block.findBTerm(port)
            if bterm is None or bterm.getNet() is None:
                fail(f"no port {port} on a net")
            net = nearest_tap(net_taps(bterm.getNet(), False), inverted, anchor, dbu, port)
            key = signal if len(ports) == 1 else f"{signal}[{index}]"
            signals[key] = (net, driver_position(net, dbu))
    return signals


# DISP_READY'S RESET TERM
# The gate that drives disp_ready's D must AND its inputs into the output, and one of its AND
# inputs must carry the inverted second reset stage. That pin is moved onto the new logic's output,
# which ANDs the throttle's wait into the same term.
AND_INPUTS = {"OA211": {"B", "C"}, "AND2": {"A", "B"}, "AND3": {"A", "B", "C"}, "AND4": {"A", "B", "C", "D"}}


def reset_term_pin(block):
    ready = find_inst(block, READY_REGISTER)
    driver = next((iterm for iterm in ready.findITerm("D").getNet().getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        fail("disp_ready's D net has no driving cell")
    gate = driver.getInst()
    master = gate.getMaster().getName()
    and_pins = next((pins for prefix, pins in AND_INPUTS.items() if master.startswith(prefix)), set())
    reset_nets = {net.getName() for net, inverted in net_taps(find_inst(block, "rst_d$_DFF_P_").findITerm("QN").getNet(), True) if inverted}
    for iterm in gate.getITerms():
        if iterm.getMTerm().getName() in and_pins and iterm.getNet() is not None and iterm.getNet().getName() in reset_nets:
            return gate, iterm.getMTerm().getName()
    fail(f"disp_ready's D comes from {gate.getName()} ({master}), which has no AND input on the inverted second reset stage")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# NETLIST
# Yosys reads the logic, whose cells are the spare cells' functions, and gives its connections.
def read_logic(logic, work):
    script = f"read_verilog {logic}; hierarchy -top throttle_logic; proc; flatten; opt_clean -purge; write_json {work / 'logic.json'}"
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed: {result.stderr.strip()[-400:]}")
    return json.loads((work / "logic.json").read_text())["modules"]["throttle_logic"]


def gates_from(module):
    """Gates as {name: (type, {pin: bit})}, and the bits of the boundary's inputs and output."""
    bit_signal = {}
    for port, info in module["ports"].items():
        for bit in info["bits"]:
            if isinstance(bit, str):
                fail(f"port {port} is tied to a constant")
            bit_signal[bit] = port if len(info["bits"]) == 1 else f"{port}[{info['bits'].index(bit)}]"
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in GATE_MASTERS:
            fail(f"the logic has a {cell['type']} cell, which no spare can hold")
        pins = {}
        for pin, bits in cell["connections"].items():
            if isinstance(bits[0], str):
                fail(f"cell {name} has pin {pin} tied to a constant")
            pins[pin] = bits[0]
        gates[name] = (cell["type"], pins)
    return gates, bit_signal


# SPARES
# A spare is free while every input is on its group's tie net and its output drives nothing.
def free_spares(block, dbu):
    spares = {master: [] for master in GATE_MASTERS.values()}
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster().getName()
        if not name.startswith("spare_") or master not in spares:
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK"]
        tied = all(iterm.getNet() is not None and iterm.getNet().getName().endswith("_low") for iterm in inputs)
        out = output_net(inst)
        if tied and (out is None or out.getITermCount() + out.getBTermCount() <= 1):
            spares[master].append((name, centre(inst, dbu)))
    return spares


def unit_of(spare):
    match = SPARE_NAME.match(spare)
    if match is None:
        fail(f"spare {spare} is not named as flow/spare_cells.tcl names spares")
    return match.group(1)


# PLACEMENT OF THE LOGIC ON SPARES
# Gates that disp_valid and rst_n reach are taken first, since those paths start at inputs that
# arrive late in the cycle. The rest follow in order of their distance in gates from the boundary. A
# gate's target is the mean position of the pins on its nets, found by relaxation, with the gates
# already bound held at their spares.
def bind(gates, bit_signal, positions, spares, start_bits, output_bit):
    nets = {}
    for name, (_, pins) in gates.items():
        for bit in pins.values():
            nets.setdefault(bit, []).append(name)

    fixed = {bit: positions[signal] for bit, signal in bit_signal.items() if signal in positions}
    where = {name: None for name in gates}

    def neighbours(name):
        points = []
        for bit in gates[name][1].values():
            if bit in fixed:
                points.append(fixed[bit])
            for other in nets.get(bit, []):
                if other != name and where[other] is not None:
                    points.append(where[other])
        return points

    def relax(rounds=60):
        mean_fixed = (sum(p[0] for p in fixed.values()) / len(fixed), sum(p[1] for p in fixed.values()) / len(fixed))
        for name in gates:
            if where[name] is None:
                where[name] = mean_fixed
        for _ in range(rounds):
            for name in gates:
                if name in bound:
                    continue
                points = neighbours(name)
                if points:
                    where[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # The gates that the late inputs reach, up to and including the flops they feed, in order of
    # their distance from those inputs.
    drivers = {}
    for name, (_, pins) in gates.items():
        for pin, bit in pins.items():
            if pin in OUTPUT_PINS:
                drivers[bit] = name
    ready_cone = []
    frontier = [output_bit]
    while frontier:
        name = drivers.get(frontier.pop(0))
        if name is None or name in ready_cone or gates[name][0] == "spare_flop":
            continue
        ready_cone.append(name)
        frontier += [bit for pin, bit in gates[name][1].items() if pin not in OUTPUT_PINS]
    critical = []
    level = list(start_bits)
    while level:
        following = []
        for bit in level:
            for name in sorted(nets.get(bit, [])):
                if name in critical or gates[name][1].get("CLK") == bit:
                    continue
                if any(p not in OUTPUT_PINS and b == bit for p, b in gates[name][1].items()):
                    critical.append(name)
                    if gates[name][0] != "spare_flop":
                        following += [b for p, b in gates[name][1].items() if p in OUTPUT_PINS]
        level = following

    depth = {}
    level = [bit for bit in fixed]
    seen = set(level)
    step = 0
    while level:
        following = []
        for bit in level:
            for name in nets.get(bit, []):
                if name not in depth:
                    depth[name] = step
                    following += [b for b in gates[name][1].values() if b not in seen]
                    seen.update(gates[name][1].values())
        level = following
        step += 1
    late = [name for name in ready_cone if name in critical] + [name for name in critical if name not in ready_cone]
    order = late + sorted((name for name in gates if name not in critical), key=lambda name: (depth.get(name, 99), name))

    # The gates into disp_ready's AND gate are taken nearest that gate, from its input backwards,
    # so that the path's last hops are the shortest.
    anchor = fixed[output_bit]
    bound = {}
    taken = set()
    for name in order:
        relax()
        master = GATE_MASTERS[gates[name][0]]
        candidates = [spare for spare in spares[master] if spare[0] not in taken]
        if not candidates:
            fail(f"no free {master} is left for gate {name}; {len(bound)} of {len(gates)} gates were bound")
        target = anchor if name in ready_cone else where[name]
        spare = min(candidates, key=lambda spare: (distance(spare[1], target), spare[0]))
        bound[name] = spare
        taken.add(spare[0])
        where[name] = spare[1]
    return bound, late


def wire_length(gates, bound, bit_signal, positions):
    points = {}
    for name, (_, pins) in gates.items():
        for bit in pins.values():
            points.setdefault(bit, []).append(bound[name][1])
    for bit, signal in bit_signal.items():
        if signal in positions and bit in points:
            points[bit].append(positions[signal])
    total = 0.0
    for bit, net_points in points.items():
        xs = [p[0] for p in net_points]
        ys = [p[1] for p in net_points]
        total += max(xs) - min(xs) + max(ys) - min(ys)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("--logic", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    gate, gate_pin = reset_term_pin(block)
    anchor = centre(gate, dbu)
    signals = boundary(block, dbu, anchor)
    gates, bit_signal = gates_from(read_logic(args.logic.resolve(), args.work))
    positions = {key: value[1] for key, value in signals.items()}
    positions["ready_term"] = anchor
    output_bit = next(bit for bit, signal in bit_signal.items() if signal == "ready_term")
    late_bits = [bit for bit, signal in bit_signal.items() if signal.startswith("disp_valid") or signal == "rst_n_n"]
    missing = sorted(signal for signal in set(bit_signal.values()) if signal not in positions and signal != "clk")
    if missing:
        fail(f"the logic's inputs {missing} have no net in the database")

    spares = free_spares(block, dbu)
    need = {}
    for kind, _ in gates.values():
        need[GATE_MASTERS[kind]] = need.get(GATE_MASTERS[kind], 0) + 1
    for master, count in sorted(need.items()):
        print(f"map_spares: {count} x {master} needed, {len(spares[master])} free")
    bound, critical = bind(gates, bit_signal, positions, spares, late_bits, output_bit)

    # EDITS
    # New nets are named after the ECO. A boundary bit keeps its tapped net, and the output bit
    # becomes the new D net of the disp_ready register.
    net_name = {}
    for bit, signal in bit_signal.items():
        if signal in signals:
            net_name[bit] = signals[signal][0].getName()
    clock_bits = {bit for bit, signal in bit_signal.items() if signal == "clk"}
    edits = []
    for name in sorted(gates):
        for pin, bit in sorted(gates[name][1].items()):
            if bit not in net_name and bit not in clock_bits:
                net_name[bit] = f"throttle_eco_{len(edits)}"
                edits.append(("net", net_name[bit]))
    for name in sorted(gates):
        spare = bound[name][0]
        for pin, bit in sorted(gates[name][1].items()):
            if bit in clock_bits:
                continue
            edits.append(("connect", spare, pin, net_name[bit]))
    edits.append(("connect", gate.getName(), gate_pin, net_name[output_bit]))
    with open(args.work / "edits.tsv", "w") as stream:
        for edit in edits:
            stream.write("\t".join(edit) + "\n")

    # TABLE
    with open(args.work / "spare_map.tsv", "w") as stream:
        stream.write("spare\tunit\tcell\tgate\tnets\tx_um\ty_um\tinputs\n")
        for name in sorted(gates, key=lambda name: bound[name][0]):
            spare, (x, y) = bound[name]
            nets = ",".join(f"{pin}={net_name[bit] if bit not in clock_bits else 'clk'}" for pin, bit in sorted(gates[name][1].items()))
            stream.write(f"{spare}\t{unit_of(spare)}\t{GATE_MASTERS[gates[name][0]]}\t{name}\t{nets}\t{x:.2f}\t{y:.2f}\t"
                         f"{'late' if name in critical else ''}\n")
    left = {}
    for master, free in spares.items():
        used = {bound[name][0] for name in gates}
        for spare, _ in free:
            if spare not in used:
                left.setdefault(unit_of(spare), {}).setdefault(master, 0)
                left[unit_of(spare)][master] += 1
    with open(args.work / "spares_left.tsv", "w") as stream:
        masters = sorted(spares)
        stream.write("unit\t" + "\t".join(masters) + "\n")
        for unit in sorted(left):
            stream.write(unit + "\t" + "\t".join(str(left[unit].get(master, 0)) for master in masters) + "\n")
    with open(args.work / "taps.tsv", "w") as stream:
        stream.write("signal\tnet\tdriver_x_um\tdriver_y_um\n")
        for key, (net, (x, y)) in sorted(signals.items()):
            stream.write(f"{key}\t{net.getName()}\t{x:.2f}\t{y:.2f}\n")

    far = max(distance(bound[name][1], anchor) for name in gates)
    print(f"map_spares: {len(gates)} gates bound, {len(critical)} on the late paths; "
          f"estimated new wire {wire_length(gates, bound, bit_signal, positions):.0f} um; farthest spare {far:.1f} um from disp_ready")


if __name__ == "__main__":
    main()
