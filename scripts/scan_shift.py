#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from netlist import CHECKS, RESULTS, SPARE_PREFIX, CheckError, cell_models, netlist_file, read_netlist

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];

  {top} dut (
{connections}
  );

  always #{half_period} clk = ~clk;

  // Inputs change and outputs are sampled on the falling edge, after m rising edges.
  initial begin
    void'($urandom(7));
    scan_in = CHAINS'($urandom);
    sent[0] = scan_in;
    for (int m = 1; m < CYCLES; m++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (m >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[m - LENGTH[chain]][chain] ^ INVERT[chain])) errors[chain]++;
        end
      end
      scan_in = CHAINS'($urandom);
      sent[m] = scan_in;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d checked %0d errors %0d", chain, checked[chain], errors[chain]);
    end
    $finish;
  end
endmodule
"""


def main():
    arguments = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    arguments.add_argument("netlist", nargs="?", default=str(RESULTS / "6_final.v"), help="Verilog netlist or .odb")
    arguments.add_argument("--top", default="dorris_iq")
    arguments.add_argument("--period-ns", type=float, default=10.0)
    arguments.add_argument("--work", default=str(CHECKS / "scan_shift"))
    arguments.add_argument("--threads", type=int, default=4)
    options = arguments.parse_args()
    work = Path(options.work)

    # NETLIST AND CELLS
    start = time.time()
    netlist = netlist_file(options.netlist, work)
    module = read_netlist(netlist, options.top)
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            raise CheckError(f"netlist has no port {port}")
    model_files, cells = cell_models(module, work)
    missing = sorted({master for master, _, _ in module.instances} - set(cells))
    direction = {}
    for name, (_, _, body, pins) in cells.items():
        direction[name] = {pin: value[0] for pin, value in pins.items()}
    print(f"netlist {netlist}: {len(module.instances)} instances")

    def function(master, pin):
        return cells[master][3][pin][1] if master in cells else None

    flop_masters = {name for name, (_, _, body, _) in cells.items() if re.search(r"\bff\s*\(", body)}
    scan_masters = {name for name in flop_masters if {"SI", "QN"} <= set(cells[name][3])}

    # DRIVERS
    driver = {}
    for index, (master, name, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            if direction.get(master, {}).get(pin) == "output":
                for bit in bits:
                    driver[bit] = (index, pin)
    for left, right in module.assigns:
        driver[left] = ("assign", right)

    # CHAIN TRACE
    # Walk back from scan_out[i] through QN <- SI of each scan flop, and through buffers and inverters.
    scan_in_bits = module.bits("scan_in")
    scan_out_bits = module.bits("scan_out")
    chains = len(scan_in_bits)
    traces = []
    on_chain = set()
    for chain in range(chains):
        net = scan_out_bits[-1 - chain]
        flops = 0
        inversions = 0
        fault = None
        seen = set()
        while net not in scan_in_bits:
            if net in seen:
                fault = f"loop at net {net}"
                break
            seen.add(net)
            source = driver.get(net)
            if source is None:
                fault = f"net {net} has no driver"
                break
            if source[0] == "assign":
                net = source[1]
                continue
            master, name, pins = module.instances[source[0]]
            inputs = [pin for pin, kind in direction[master].items() if kind == "input" and pins.get(pin)]
            if master in scan_masters and source[1] == "QN":
                flops += 1
                inversions += 1
                on_chain.add(name)
                net = pins["SI"][0] if pins.get("SI") else None
            elif len(inputs) == 1 and function(master, source[1]) in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                inversions += function(master, source[1]) != inputs[0]
                net = pins[inputs[0]][0]
            else:
                fault = f"chain stops at {master} {name}/{source[1]}"
                break
            if net is None:
                fault = f"{name} has no SI"
                break
        if fault is None and net != scan_in_bits[-1 - chain]:
            fault = f"begins at {net}"
        traces.append((chain, flops, inversions % 2, fault))

    # SPARE FLOPS
    # Spare flops are counted apart and must be on no chain. Every other flop must be a scan flop on
    # a chain.
    spare_flops = [name for master, name, _ in module.instances
                   if master in flop_masters and name.startswith(SPARE_PREFIX)]
    logic = [(master, name) for master, name, _ in module.instances
             if master in flop_masters and not name.startswith(SPARE_PREFIX)]
    flops = [name for _, name in logic]
    plain = [name for master, name in logic if master not in scan_masters]
    scan_flops = [name for master, name in logic if master in scan_masters]
    off_chain = [name for name in scan_flops if name not in on_chain]
    spare_on_chain = sorted(on_chain.intersection(spare_flops))
    print(f"flops {len(flops)}, scan flops {len(scan_flops)}, on a chain {len(on_chain) - len(spare_on_chain)}, "
          f"plain flops {len(plain)}, masters without Liberty {len(missing)}")
    print(f"spare flops {len(spare_flops)} ({SPARE_PREFIX}*), counted apart, on a chain {len(spare_on_chain)}")

    # SHIFT CONE
    # Only the fan-in of scan_out is simulated. Scan flop D pins and clock gate ENA pins are tied low,
    # since scan_en selects SI and opens every gate in shift; a flop or gate that misses scan_en then fails.
    def is_cut(master, pin):
        return (master in scan_masters and pin == "D") or (master.startswith("ICG") and pin == "ENA")

    kept = set()
    needed = set()
    stack = list(scan_out_bits)
    while stack:
        net = stack.pop()
        if net in needed:
            continue
        needed.add(net)
        source = driver.get(net)
        if source is None:
            continue
        if source[0] == "assign":
            stack.append(source[1])
            continue
        if source[0] in kept:
            continue
        kept.add(source[0])
        master, name, pins = module.instances[source[0]]
        for pin, bits in pins.items():
            if direction[master].get(pin) == "input" and not is_cut(master, pin):
                stack.extend(bits)

    def text(bit):
        if bit in ("0", "1", "x", "z"):
            return f"1'b{bit}"
        if bit.split("[")[0] in module.ports:
            return bit
        return "\\" + bit + " "

    lines = [f"module {options.top} ({', '.join(module.ports)});"]
    for port, (kind, msb, lsb) in module.ports.items():
        lines.append(f"  {kind} {'' if msb is None else f'[{msb}:{lsb}] '}{port};")
    wires = set()
    for index in sorted(kept):
        master, name, pins = module.instances[index]
        connections = []
        for pin, bits in pins.items():
            if is_cut(master, pin):
                bits = ["0"] * len(bits)
            wires.update(bit for bit in bits if not text(bit).startswith(("1'b", bit)))
            joined = ", ".join(text(bit) for bit in bits)
            connections.append(f".{pin}({{{joined}}})" if len(bits) > 1 else f".{pin}({joined})")
        lines.append(f"  {master} {text(name)} ({', '.join(connections)});")
    for left, right in module.assigns:
        if left in needed:
            wires.update(bit for bit in (left, right) if not text(bit).startswith(("1'b", bit)))
            lines.append(f"  assign {text(left)} = {text(right)};")
    lines[1 + len(module.ports):1 + len(module.ports)] = [f"  wire {text(wire)};" for wire in sorted(wires)]
    lines.append("endmodule")
    cone = work / "shift_cone.v"
    cone.write_text("\n".join(lines) + "\n")
    print(f"shift cone: {len(kept)} of {len(module.instances)} instances, scan flop D and clock gate ENA tied low")

    # SIMULATION
    traced = [trace for trace in traces if trace[3] is None]
    results = {}
    if traced:
        lengths = [trace[1] for trace in traces]
        inverts = [trace[2] for trace in traces]
        connections = []
        for port, (kind, msb, _) in module.ports.items():
            if port in ("clk", "scan_in", "scan_out"):
                value = port
            elif port == "scan_en":
                value = "1'b1"
            elif kind == "input":
                value = "'0"
            else:
                value = ""
            connections.append(f"    .{port}({value})")
        testbench = work / "scan_shift_tb.sv"
        testbench.write_text(TESTBENCH.format(
            chains=chains, cycles=max(lengths) + 200, top=options.top,
            lengths=", ".join(str(length) for length in lengths),
            inverts=", ".join(f"1'b{invert}" for invert in inverts),
            connections=",\n".join(connections), half_period=options.period_ns / 2))
        build = work / "obj"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", str(build),
                   "-j", str(options.threads), "--x-assign", "fast", "--x-initial", "fast",
                   "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   *[str(path) for path in model_files], str(cone), str(testbench)]
        compiled = subprocess.run(command, capture_output=True, text=True)
        (work / "verilator.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            raise CheckError(f"verilator failed, see {work / 'verilator.log'}")
        ran = subprocess.run([str(build / "Vscan_shift_tb")], capture_output=True, text=True, timeout=600)
        (work / "simulation.log").write_text(ran.stdout + ran.stderr)
        for line in ran.stdout.splitlines():
            match = re.match(r"CHAIN (\d+) checked (\d+) errors (\d+)", line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

    # REPORT
    print(f"{'chain':>5} {'flops':>6} {'parity':>7} {'checked':>8} {'errors':>7}  result")
    failed = 0
    for chain, length, parity, fault in traces:
        checked, errors = results.get(chain, (0, 0))
        if fault is not None:
            verdict = f"FAIL: {fault}"
        elif chain not in results:
            verdict = "FAIL: no simulation result"
        elif checked == 0 or errors:
            verdict = "FAIL: pattern did not arrive"
        else:
            verdict = "pass"
        failed += verdict != "pass"
        parity_text = "invert" if parity else "true"
        print(f"{chain:>5} {length:>6} {parity_text:>7} {checked:>8} {errors:>7}  {verdict}")
    if off_chain:
        failed += 1
        print(f"FAIL: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain:
        failed += 1
        print(f"FAIL: {len(plain)} flops without scan, first {plain[0]}")
    if spare_on_chain:
        failed += 1
        print(f"FAIL: {len(spare_on_chain)} spare flops on a chain, first {spare_on_chain[0]}")
    print(f"scan shift: {len(traces) - sum(1 for trace in traces if trace[3])} chains traced, "
          f"{len(flops)} flops and {len(spare_flops)} spare flops, {time.time() - start:.0f} s")
    if failed:
        print(f"SCAN SHIFT FAIL ({failed} misses)")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(2)
