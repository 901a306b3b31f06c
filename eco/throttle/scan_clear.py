#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import CHECKS, ROOT, SPARE_PREFIX, CheckError, cell_models, netlist_file, read_netlist  # noqa: E402

THROTTLE_RESULTS = ROOT / "build/flow/results/asap7/dorris_iq/throttle"
FLOP_NAME = re.compile(rf"{SPARE_PREFIX}\w+_flop$")
TIE_NAME = re.compile(rf"{SPARE_PREFIX}\w+_low$")
ECO_NET = re.compile(r"throttle_eco_\d+$")
RESET_REGISTER = "rst_d$_DFF_P_"
FLOPS = 4
HELD_INPUTS = ["clk", "scan_en", "rst_n", "disp_valid", "scan_in"]
SHIFT_CYCLES = 2
LOAD_CYCLES = 400              # longer than the longest chain, 378 flops

# The chains are loaded with scan_in 0 before the capture. T's next state comes from rst_d and the
# D1 registers, which are on chains and stay X after a shift of X.
TESTBENCH = """`timescale 1ns/1ps
module scan_clear_tb;
  reg clk = 1'b0;
  reg scan_en = 1'b1;
  reg rst_n = 1'bx;
  reg [{valid_msb}:0] disp_valid = 'x;
  reg [{scan_msb}:0] scan_in = 'x;

  {top} dut (
{connections}
  );

  // Cycle c starts at time 0 or on a falling edge, and ends on the next rising edge.
  always #{half_period} clk = ~clk;

  initial begin
    for (int cycle = 0; cycle <= {capture} + 1; cycle++) begin
      if (cycle > 0) @(negedge clk);
      if (cycle == {shift_cycles}) scan_in = '0;
      if (cycle == {capture}) begin
        scan_en = 1'b0;
        rst_n = 1'b1;
        disp_valid = '0;
        scan_in = 'x;
      end
      #({period} * 0.25);
{displays}
    end
    $finish;
  end
endmodule
"""


# NET TAPS
# A tap is the net itself or any net that single-input buffers and inverters drive from it, with
# its polarity against the source.
def taps(module, cells, net, inverted):
    loads = {}
    outputs = {}
    for master, name, pins in module.instances:
        cell_pins = cells.get(master, (None, None, None, {}))[3]
        inputs = [pin for pin, (direction, _) in cell_pins.items() if direction == "input"]
        driven = [(pin, function) for pin, (direction, function) in cell_pins.items()
                  if direction == "output" and function]
        if len(inputs) != 1 or len(driven) != 1 or not pins.get(inputs[0]) or not pins.get(driven[0][0]):
            continue
        pin, function = driven[0]
        if function == inputs[0]:
            flip = False
        elif function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            flip = True
        else:
            continue
        loads.setdefault(pins[inputs[0]][0], []).append(name)
        outputs[name] = (pins[pin][0], flip)
    found = {}
    stack = [(net, inverted)]
    while stack:
        net, inverted = stack.pop()
        if net in found:
            continue
        found[net] = inverted
        for name in loads.get(net, []):
            driven, flip = outputs[name]
            stack.append((driven, inverted != flip))
    return found


# BAD CASE
# The clear gate's scan_en input is tied low in a copy of the netlist, so shift no longer clears
# the four flops.
def untie_clear(module, cells, netlist, work):
    instances = {name: (master, pins) for master, name, pins in module.instances}
    if RESET_REGISTER not in instances:
        raise CheckError(f"netlist has no register {RESET_REGISTER}")
    reset_taps = taps(module, cells, instances[RESET_REGISTER][1]["QN"][0], True)
    scan_taps = taps(module, cells, "scan_en", False)
    gates = []
    for master, name, pins in module.instances:
        if not master.startswith("NOR2") or not ECO_NET.match((pins.get("Y") or ["-"])[0]):
            continue
        nets = {pin: (pins.get(pin) or ["-"])[0] for pin in ("A", "B")}
        for pin, other in (("A", "B"), ("B", "A")):
            if scan_taps.get(nets[pin]) is False and reset_taps.get(nets[other]) is False:
                gates.append((master, name, pin, nets[pin], nets[other]))
    if len(gates) != 1:
        raise CheckError(f"{len(gates)} NOR gates on a scan_en net and the rst_d tap drive a throttle_eco net, "
                         "expected exactly one")
    master, name, pin, scan_net, reset_net = gates[0]

    text = netlist.read_text()
    start = re.search(rf"^\s*{master}\s+\\?{re.escape(name)}\s*\(", text, re.M)
    if start is None:
        raise CheckError(f"instance {name} not found in the text of {netlist}")
    end = text.index(";", start.end())
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", text[start.start():end])
    if count != 1:
        raise CheckError(f"pin {pin} of {name} found {count} times")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / f"{netlist.stem}_clear_untied.v"
    copy.write_text(text[:start.start()] + statement + text[end:])
    print(f"bad case: {name} ({master}) has rst_d tap {reset_net} and scan_en net {scan_net}; "
          f"pin {pin} tied to 1'b0 in {copy}")
    return copy


def main():
    arguments = argparse.ArgumentParser(description="Four-state check that scan shift clears the throttle ECO's "
                                                    "flops and that a capture leaves them known.")
    arguments.add_argument("netlist", nargs="?", default=str(THROTTLE_RESULTS / "6_final.v"),
                           help="Verilog netlist or .odb")
    arguments.add_argument("--bad-case", action="store_true",
                           help="check a copy with the clear gate's scan_en input tied low, which must fail")
    arguments.add_argument("--load-cycles", type=int, default=LOAD_CYCLES,
                           help="shift cycles with scan_in 0 before the capture")
    arguments.add_argument("--top", default="dorris_iq")
    arguments.add_argument("--period-ns", type=float, default=1.25)
    arguments.add_argument("--work", default=str(CHECKS / "throttle/scan_clear"))
    options = arguments.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # DESIGN
    netlist = netlist_file(options.netlist, work)
    module = read_netlist(netlist, options.top)
    model_files, cells = cell_models(module, work)
    if options.bad_case:
        netlist = untie_clear(module, cells, netlist, work)
        module = read_netlist(netlist, options.top)
    print(f"netlist {netlist}: {len(module.instances)} instances")
    missing = [port for port in HELD_INPUTS if port not in module.ports]
    if missing:
        raise CheckError(f"{options.top} has no port {', '.join(missing)}")

    # THROTTLE FLOPS
    spares = [(name, pins) for _, name, pins in module.instances if FLOP_NAME.match(name)]
    flops = [(name, (pins.get("D") or ["-"])[0]) for name, pins in spares
             if not TIE_NAME.match((pins.get("D") or ["-"])[0])]
    print(f"spare flops {len(spares)}, with D off their tie net {len(flops)}: "
          f"{', '.join(name for name, _ in flops) or 'none'}")
    if len(flops) != FLOPS:
        raise CheckError(f"{len(flops)} spare flops have D off their tie net, expected {FLOPS}")

    # TESTBENCH
    connections = []
    for port, (kind, _, _) in module.ports.items():
        if port in HELD_INPUTS:
            connections.append(f"    .{port}({port})")
        elif kind == "input":
            connections.append(f"    .{port}({{1024{{1'bx}}}})")
        else:
            connections.append(f"    .{port}()")
    displays = "\n".join(f'      $display("CYCLE %0d {name} %b", cycle, dut.\\{name} .QN);' for name, _ in flops)
    capture = SHIFT_CYCLES + options.load_cycles
    widths = {port: abs(msb - lsb) if msb is not None else 0 for port, (_, msb, lsb) in module.ports.items()}
    testbench = work / "scan_clear_tb.sv"
    testbench.write_text(TESTBENCH.format(
        valid_msb=widths["disp_valid"], scan_msb=widths["scan_in"], top=options.top,
        connections=",\n".join(connections), half_period=options.period_ns / 2, period=options.period_ns,
        shift_cycles=SHIFT_CYCLES, capture=capture, displays=displays))

    # SIMULATION
    image = work / "scan_clear.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_clear_tb",
               *[str(path) for path in model_files + [netlist]], str(testbench)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see {work / 'iverilog.log'}")
    ran = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900)
    (work / "simulation.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        raise CheckError(f"vvp failed, see {work / 'simulation.log'}")
    values = {}
    for line in ran.stdout.splitlines():
        match = re.match(r"CYCLE (\d+) (\S+) ([01xzXZ])$", line)
        if match:
            values[(int(match.group(1)), match.group(2))] = match.group(3).lower()

    # REPORT
    load = f", then in cycles {SHIFT_CYCLES} to {capture - 1} with scan_in 0" if options.load_cycles else ""
    print(f"shift: scan_en high in cycles 0 to {SHIFT_CYCLES - 1} with every other input X{load}")
    print(f"capture: cycle {capture} with scan_en 0, rst_n 1, disp_valid 0 and the other inputs X")
    shifted = range(SHIFT_CYCLES, capture + 1)
    print(f"{'flop':28} {'D net':18} {'QN in ' + str(SHIFT_CYCLES):>8} {'QN 1 in shift':>14} "
          f"{'QN in ' + str(capture + 1):>10}  result")
    not_cleared = 0
    unknown = 0
    for name, d_net in flops:
        cleared = sum(values.get((cycle, name)) == "1" for cycle in shifted)
        after = values.get((capture + 1, name), "-")
        misses = []
        if cleared < len(shifted):
            not_cleared += 1
            misses.append(f"QN not 1 in {len(shifted) - cleared} shift cycles")
        if after not in ("0", "1"):
            unknown += 1
            misses.append(f"QN {after} after capture")
        print(f"{name:28} {d_net:18} {values.get((SHIFT_CYCLES, name), '-'):>8} "
              f"{f'{cleared}/{len(shifted)}':>14} {after:>10}  {'FAIL: ' + ', '.join(misses) if misses else 'pass'}")
    print(f"scan clear: {time.time() - start:.0f} s")
    if not_cleared or unknown:
        print(f"SCAN CLEAR FAIL: {not_cleared} of {FLOPS} flops not 0 in shift, {unknown} unknown after capture")
        return 1
    print("SCAN CLEAR PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN CLEAR FAIL: {error}")
        sys.exit(2)
