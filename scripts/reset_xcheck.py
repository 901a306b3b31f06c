#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from netlist import (CHECKS, HAND_MODELS, RESULTS, ROOT, CheckError, cell_models, netlist_file, read_netlist,
                     require)

CONTROL_OUTPUTS = ["disp_ready", "iss_valid", "iss_lane", "rfr_valid", "rfr_tag"]
HELD_INPUTS = {"clk": "clk", "rst_n": "rst_n", "scan_en": "1'b0"}

# Every other input is driven wider than any port with X, so the simulator prunes it to the port's width.
TESTBENCH = """`timescale 1ns/1ps
module reset_xcheck_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;

  {top} dut (
{connections}
  );

  // Rising edge t ends cycle t-1; a signal in cycle t is sampled a quarter period before edge t+1.
  always #{half_period} clk = ~clk;

  initial begin
    #({period} * {reset_cycles} + 0.01) rst_n = 1'b1;
  end

  initial begin
    #({period} * 0.25);
    for (int cycle = 0; cycle <= {last_cycle}; cycle++) begin
{displays}
      #{period};
    end
    $finish;
  end
endmodule
"""


def main():
    arguments = argparse.ArgumentParser(description="Four-state reset check: no control output is X or Z "
                                                    "after reset while every data input is X.")
    arguments.add_argument("netlist", nargs="?", default=str(RESULTS / "6_final.v"), help="Verilog netlist or .odb")
    arguments.add_argument("--rtl", action="store_true", help="simulate rtl/*.sv instead of a netlist")
    arguments.add_argument("--top", default="dorris_iq")
    arguments.add_argument("--reset-cycles", type=int, default=4)
    arguments.add_argument("--after", type=int, default=3, help="cycles checked after rst_n rises")
    arguments.add_argument("--period-ns", type=float, default=1.176)
    arguments.add_argument("--work", default=str(CHECKS / "reset_xcheck"))
    options = arguments.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # DESIGN
    if options.rtl:
        package = ROOT / "rtl/dorris_iq_pkg.sv"
        sources = [require(package, "RTL package")] + sorted(set((ROOT / "rtl").glob("*.sv")) - {package})
        sources += HAND_MODELS
        top_text = require(ROOT / f"rtl/{options.top}.sv", "RTL top").read_text()
        header = top_text[top_text.index(f"module {options.top}"):top_text.index(");")]
        ports = {name: kind for kind, name in re.findall(r"\b(input|output)\b[^,;]*?(\w+)\s*(?:,|$)", header, re.M)}
        print(f"RTL: {len(sources)} files")
    else:
        netlist = netlist_file(options.netlist, work)
        module = read_netlist(netlist, options.top)
        model_files, _ = cell_models(module, work)
        sources = model_files + [netlist]
        ports = {name: kind for name, (kind, _, _) in module.ports.items()}
        print(f"netlist {netlist}: {len(module.instances)} instances")
    missing = [name for name in CONTROL_OUTPUTS + list(HELD_INPUTS) if name not in ports]
    if missing:
        raise CheckError(f"{options.top} has no port {', '.join(missing)}")

    # TESTBENCH
    connections = []
    for port, kind in ports.items():
        if port in HELD_INPUTS:
            connections.append(f"    .{port}({HELD_INPUTS[port]})")
        elif kind == "input":
            connections.append(f"    .{port}({{1024{{1'bx}}}})")
        else:
            connections.append(f"    .{port}()")
    first_cycle = 2
    last_cycle = options.reset_cycles + options.after
    displays = "\n".join(f'      $display("CYCLE %0d {name} %b", cycle, dut.{name});' for name in CONTROL_OUTPUTS)
    testbench = work / "reset_xcheck_tb.sv"
    testbench.write_text(TESTBENCH.format(
        top=options.top, connections=",\n".join(connections), half_period=options.period_ns / 2,
        period=options.period_ns, reset_cycles=options.reset_cycles, last_cycle=last_cycle, displays=displays))

    # SIMULATION
    image = work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb",
               *[str(path) for path in sources], str(testbench)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see {work / 'iverilog.log'}")
    ran = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900)
    (work / "simulation.log").write_text(ran.stdout + ran.stderr)

    # REPORT
    values = {}
    for line in ran.stdout.splitlines():
        match = re.match(r"CYCLE (\d+) (\w+) ([01xzXZ]+)$", line)
        if match:
            values[(int(match.group(1)), match.group(2))] = match.group(3).lower()
    print(f"rst_n low in cycles 0 to {options.reset_cycles - 1}, outputs checked in cycles "
          f"{first_cycle} to {last_cycle}, data inputs X, scan_en 0")
    print(f"{'output':12} {'bits':>5} {'known from':>10}  {'unknown bits by cycle':40} result")
    failed = 0
    for name in CONTROL_OUTPUTS:
        unknown = []
        for cycle in range(first_cycle, last_cycle + 1):
            value = values.get((cycle, name))
            if value is None:
                unknown.append(f"{cycle}:no value")
            elif "x" in value or "z" in value:
                unknown.append(f"{cycle}:{sum(bit in 'xz' for bit in value)}")
        known_from = last_cycle + 1
        while known_from > 0 and re.fullmatch(r"[01]+", values.get((known_from - 1, name), "x")):
            known_from -= 1
        known_text = str(known_from) if known_from <= last_cycle else "never"
        width = len(values.get((first_cycle, name), ""))
        verdict = "FAIL" if unknown else "pass"
        failed += bool(unknown)
        print(f"{name:12} {width:>5} {known_text:>10}  {' '.join(unknown) or 'none':40} {verdict}")
    print(f"reset check: {time.time() - start:.0f} s")
    if failed:
        print(f"RESET XCHECK FAIL ({failed} outputs unknown after reset)")
        return 1
    print("RESET XCHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"RESET XCHECK FAIL: {error}")
        sys.exit(2)
