#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
WORK = ROOT / "build/checks/test"

CONTROL_OUTPUTS = ["disp_ready", "iss_valid", "iss_lane", "rfr_valid", "rfr_tag"]


# A failing case that names a reason counts only when the check's output matches it.
def run(name, command, expect_pass, log, environment=None, reason=None):
    started = time.time()
    environment = {**os.environ, **(environment or {})}
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment)
    log.write_text(result.stdout + result.stderr)
    passed = result.returncode == 0
    ok = passed == expect_pass
    if ok and reason and not passed:
        ok = re.search(reason, result.stdout) is not None
    verdict = "ok" if ok else "MISS"
    outcome = "passed" if passed else f"failed (exit {result.returncode})"
    last = (result.stdout.strip().splitlines() or [""])[-1]
    print(f"{verdict:4} {name:36} {outcome:18} {time.time() - started:5.1f} s  {last}")
    return ok


def cell(master, name, **pins):
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    return f"  {master}_ASAP7_75t_L {name} ({connections});\n"


def module(ports, body):
    names = ", ".join(name for _, _, name in ports)
    declarations = "".join(f"  {kind} {width} {name};\n" for kind, width, name in ports)
    return f"module dorris_iq ({names});\n{declarations}{body}endmodule\n"


# SCAN NETLISTS
# Two chains: chain 0 passes a buffer and an inverter and has free-running flops, chain 1 sits behind a
# clock gate whose functional enable is tied low. A spare group, tied to its own TIELO with its outputs
# open, is on no chain. The faults stitch the spare flop into chain 1 so that the chain still shifts,
# or leave a flop without the spare prefix off every chain.
def scan_netlist(fault=None):
    ports = [("input", "", "clk"), ("input", "", "rst_n"), ("input", "", "scan_en"),
             ("input", "[1:0]", "scan_in"), ("output", "[1:0]", "scan_out"), ("output", "", "disp_ready")]
    body = "  wire [4:0] q;\n  wire si1, si3, low, gclk, ck, d0, d3, spare_low, spare_q;\n"
    body += cell("TIELOx1", "tie", L="low")
    body += cell("BUFx4", "clock_buffer", A="clk", Y="ck")
    body += cell("ICGx1", "gate", CLK="clk", ENA="low", SE="scan_en", GCLK="gclk")
    body += cell("BUFx2", "scan_buffer", A="scan_in[0]", Y="si1")
    body += cell("NAND2xp5", "logic0", A="q[1]", B="rst_n", Y="d0")
    body += cell("NOR2xp33", "logic3", A="q[4]", B="q[0]", Y="d3")
    body += cell("SDFHx1", "flop0", CLK="ck", D="d0", SE="scan_en", SI="si1", QN="q[0]")
    body += cell("SDFHx1", "flop1", CLK="ck", D="d0", SE="low" if fault == "enable" else "scan_en",
                 SI="q[0]", QN="q[1]")
    body += cell("INVx2", "scan_inverter", A="q[1]", Y="si3")
    body += cell("SDFHx1", "flop2", CLK="ck", D="q[1]", SE="scan_en", SI="si3", QN="q[2]")
    body += cell("SDFHx2", "flop3", CLK="gclk", D="d3", SE="scan_en", SI="scan_in[1]", QN="q[3]")
    body += cell("SDFHx1", "flop4", CLK="gclk", D="q[3]", SE="scan_en",
                 SI={"cut": "low", "spare on chain": "spare_q"}.get(fault, "q[3]"), QN="q[4]")
    body += cell("TIELOx1", "spare_tielo", L="spare_low")
    body += cell("NAND2x1", "spare_nand2", A="spare_low", B="spare_low", Y="")
    chained = fault == "spare on chain"
    body += cell("SDFHx1", "spare_flop", CLK="ck", D="spare_low", SE="scan_en" if chained else "spare_low",
                 SI="q[3]" if chained else "spare_low", QN="spare_q" if chained else "")
    if fault == "stray flop":
        body += cell("SDFHx1", "stray_flop", CLK="ck", D="spare_low", SE="spare_low", SI="spare_low", QN="")
    body += "  assign scan_out[0] = q[2];\n"
    body += cell("BUFx2", "out_buffer", A="q[4]", Y="scan_out[1]")
    body += cell("INVx2", "ready", A="q[2]", Y="disp_ready")
    return module(ports, body)


# The kit's technology, cells and the Liberty that both small databases below read.
KIT_LOAD = """set kit $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
"""

SCAN_DATABASE = KIT_LOAD + """read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_verilog scan_good.v
link_design dorris_iq
write_db scan_good.odb
"""


def scan_cases(work):
    cases = []
    for fault in (None, "cut", "enable", "spare on chain", "stray flop"):
        stem = f"scan_{(fault or 'good').replace(' ', '_')}"
        path = work / f"{stem}.v"
        path.write_text(scan_netlist(fault))
        command = [sys.executable, str(SCRIPTS / "scan_shift.py"), str(path), "--work", str(work / stem)]
        cases.append((f"scan_shift {fault or 'good'}", command, fault is None))
    (work / "scan_database.tcl").write_text(SCAN_DATABASE)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scan_database.tcl"], cwd=work, capture_output=True)
    command = [sys.executable, str(SCRIPTS / "scan_shift.py"), str(work / "scan_good.odb"),
               "--work", str(work / "scan_database")]
    cases.append(("scan_shift good database", command, True))
    missing = [sys.executable, str(SCRIPTS / "scan_shift.py"), str(work / "absent.v"),
               "--work", str(work / "scan_absent")]
    cases.append(("scan_shift missing netlist", missing, False))
    return cases


# SHIFT MODE
# The scan netlist's second chain sits behind a clock gate, here with its functional enable driven
# from a port. The flow's shift constraints must time its two flops for hold. Read as sign-off states them, with scan_en held at 1 at the port, the
# gate passes no rising edge and the check must stop the stage.
SHIFT_SDC = """create_clock -name scan_clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock scan_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock scan_clk [all_outputs]
"""

SHIFT_DATABASE = """set kit $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
}
"""

SHIFT_READ = SHIFT_DATABASE + """read_db shift.odb
source $::env(SHIFT_FLOW)
if {$::env(SHIFT_READ) eq "flow"} {
  read_shift_mode test {}
} else {
  read_mode $::env(SHIFT_SDC_FILE) {}
  check_gated_registers test
}
"""


def shift_cases(work):
    folder = work / "shift"
    folder.mkdir(exist_ok=True)
    (folder / "scan_good.v").write_text(scan_netlist().replace(".ENA(low)", ".ENA(rst_n)"))
    (folder / "shift.sdc").write_text(SHIFT_SDC)
    (folder / "database.tcl").write_text(SHIFT_DATABASE + "read_verilog scan_good.v\nlink_design dorris_iq\n"
                                         "write_db shift.odb\n")
    (folder / "read.tcl").write_text(SHIFT_READ)
    built = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "database.tcl"], cwd=folder,
                           capture_output=True, text=True)
    (folder / "database.log").write_text(built.stdout + built.stderr)
    command = ["sh", "-c", f"cd {folder} && openroad -no_init -no_splash -exit read.tcl"]
    cases = []
    for name, read, sdc, expect_pass in (("flow constraints", "flow", "shift.sdc", True),
                                         ("scan_en held at the port", "as stated", "shift.sdc", False),
                                         ("missing SDC", "flow", "absent.sdc", False)):
        environment = {"SHIFT_FLOW": str(ROOT / "flow/shift_hold.tcl"), "SHIFT_READ": read,
                       "SHIFT_SDC_FILE": str(folder / sdc), "REPORTS_DIR": str(folder), "DONT_USE_CELLS": "ICG*"}
        cases.append((f"shift_hold {name}", command, expect_pass, environment))
    return cases


# SCAN REORDER AND STITCH
# Two chains of six flops, stitched so that every link changes clock leaf. After the reorder the
# chains must still shift; a chain whose scan_out no scan flop drives must stop the reorder.
# In the shared-tail netlist the last flop of chain 1 reaches scan_out[1] through a buffer that
# also drives the output dout, as placement leaves it when it buffers a flop's QN net: the stitch
# must leave dout on that flop.
def reorder_netlist(fault=None):
    ports = [("input", "", "clk"), ("input", "", "scan_en"), ("input", "", "din"),
             ("input", "[1:0]", "scan_in"), ("output", "[1:0]", "scan_out")]
    if fault == "shared tail":
        ports.append(("output", "", "dout"))
    body = "  wire [11:0] q;\n  wire ck, ck0, ck1, ck2, head0, head1, stray;\n"
    body += cell("BUFx4", "clock_root", A="clk", Y="ck")
    for leaf in range(3):
        body += cell("BUFx4", f"clock_leaf{leaf}", A="ck", Y=f"ck{leaf}")
    for chain in range(2):
        body += cell("BUFx2", f"scan_in_buffer{chain}", A=f"scan_in[{chain}]", Y=f"head{chain}")
    for index in range(12):
        previous = f"head{index // 6}" if index % 6 == 0 else f"q[{index - 1}]"
        body += cell("SDFHx1", f"flop{index}", CLK=f"ck{index % 3}", D="din" if index == 0 else f"q[{index - 1}]",
                     SE="scan_en", SI=previous, QN=f"q[{index}]")
    body += cell("BUFx2", "scan_out_buffer0", A="q[5]", Y="scan_out[0]")
    if fault == "no tail":
        body += cell("INVx2", "stray_logic", A="din", Y="stray")
        body += cell("BUFx2", "scan_out_buffer1", A="stray", Y="scan_out[1]")
    elif fault == "shared tail":
        body += "  wire tail;\n"
        body += cell("BUFx2", "tail_shared", A="q[11]", Y="tail")
        body += cell("BUFx2", "scan_out_buffer1", A="tail", Y="scan_out[1]")
        body += cell("BUFx2", "function_buffer", A="tail", Y="dout")
    else:
        body += cell("BUFx2", "scan_out_buffer1", A="q[11]", Y="scan_out[1]")
    return module(ports, body)


REORDER_DATABASE = KIT_LOAD + """read_verilog $::env(REORDER_NETLIST)
link_design dorris_iq
initialize_floorplan -die_area {0 0 40 30} -core_area {2.16 2.16 37.84 27.84} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^flop(\\d+)$} $name -> index]} {
    set x [expr {5 + 5 * ($index % 6)}]
    set y [expr {$index < 6 ? 8 : 20}]
  } elseif {[regexp {^clock_leaf(\\d+)$} $name -> index]} {
    set x [expr {8 + 10 * $index}]
    set y 14
  } else {
    set x 4
    set y 14
  }
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
write_db $::env(REORDER_OUT)
"""

# Every input pin other than SI, and every output port other than scan_out, is traced back
# through buffers to the first cell that is not a buffer, or to an input port, before and after
# the script; buffers that serve only scan_out are left out. The comparison's variables carry a
# prefix, since the scripts under test run at global level. Any difference means the script
# moved a functional load. STITCH_BREAK moves tail_shared onto flop0 after the stitch, as the
# stitch of the seventh full pass did to a placement buffer, so that the comparison is seen to fail.
# The tracing procedures are written apart from scripts/scan_common.tcl on purpose, since they
# check the scripts that use those procedures.
REORDER_RUN = """proc trace_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc trace_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc trace_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![trace_is_buffer $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[trace_input $inst] getNet]
  }
  return "loop"
}
proc trace_scan_only {inst} {
  if {![trace_is_buffer $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![trace_scan_only [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}
proc function_sources {} {
  set block [ord::get_db_block]
  set sources {}
  foreach inst [$block getInsts] {
    if {[trace_scan_only $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend sources "[$inst getName]/[[$iterm getMTerm] getName] <- [trace_source [$iterm getNet]]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out*} [$bterm getName]]} {
      lappend sources "port [$bterm getName] <- [trace_source [$bterm getNet]]"
    }
  }
  return [lsort $sources]
}

read_db $::env(REORDER_DB)
set trace_before [function_sources]
source $::env(REORDER_SCRIPT)
if {[info exists ::env(STITCH_BREAK)]} {
  set trace_block [ord::get_db_block]
  set trace_pin [[$trace_block findInst tail_shared] findITerm A]
  $trace_pin disconnect
  $trace_pin connect [[[$trace_block findInst flop0] findITerm QN] getNet]
}
set trace_after [function_sources]
set trace_moved 0
foreach trace_line $trace_before {
  if {[lsearch -exact $trace_after $trace_line] < 0} {
    puts "functional load moved: was $trace_line"
    incr trace_moved
  }
}
if {$trace_moved > 0 || [llength $trace_before] != [llength $trace_after]} {
  puts "FUNCTION MOVED: $trace_moved of [llength $trace_before] functional loads changed source"
  exit 1
}
puts "function kept: [llength $trace_before] functional loads keep their sources"
write_db $::env(REORDER_OUT)
"""


def reorder_cases(work):
    folder = work / "reorder"
    folder.mkdir(exist_ok=True)
    (folder / "database.tcl").write_text(REORDER_DATABASE)
    (folder / "reorder.tcl").write_text(REORDER_RUN)
    cases = []
    for fault in (None, "no tail"):
        name = (fault or "good").replace(" ", "_")
        netlist = folder / f"{name}.v"
        netlist.write_text(reorder_netlist(fault))
        environment = {**os.environ, "REORDER_NETLIST": str(netlist), "REORDER_OUT": str(folder / f"{name}.odb")}
        built = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "database.tcl"], cwd=folder,
                               capture_output=True, text=True, env=environment)
        (folder / f"{name}_database.log").write_text(built.stdout + built.stderr)
        command = ["openroad", "-no_init", "-no_splash", "-exit", str(folder / "reorder.tcl")]
        environment = {"REORDER_DB": str(folder / f"{name}.odb"), "REORDER_OUT": str(folder / f"{name}_reordered.odb"),
                       "REORDER_SCRIPT": str(SCRIPTS / "scan_reorder.tcl"), "SCAN_CHAINS": "2",
                       "REPORTS_DIR": str(folder)}
        cases.append((f"scan_reorder {fault or 'good'}", command, fault is None, environment))
    command = [sys.executable, str(SCRIPTS / "scan_shift.py"), str(folder / "good_reordered.odb"),
               "--work", str(folder / "shift")]
    cases.append(("scan_shift reordered database", command, True))

    # STITCH OVER A SHARED TAIL
    netlist = folder / "shared_tail.v"
    netlist.write_text(reorder_netlist("shared tail"))
    environment = {**os.environ, "REORDER_NETLIST": str(netlist), "REORDER_OUT": str(folder / "shared_tail.odb")}
    built = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "database.tcl"], cwd=folder,
                           capture_output=True, text=True, env=environment)
    (folder / "shared_tail_database.log").write_text(built.stdout + built.stderr)
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(folder / "reorder.tcl")]
    for name, broken in (("stitch shared tail", False), ("stitch shared tail moved", True)):
        stem = name.replace(" ", "_")
        environment = {"REORDER_DB": str(folder / "shared_tail.odb"), "REORDER_OUT": str(folder / f"{stem}.odb"),
                       "REORDER_SCRIPT": str(SCRIPTS / "scan_stitch.tcl"), "SCAN_CHAINS": "2",
                       "REPORTS_DIR": str(folder)}
        if broken:
            environment["STITCH_BREAK"] = "1"
        cases.append((f"scan_{name}", command, not broken, environment))
    command = [sys.executable, str(SCRIPTS / "scan_shift.py"), str(folder / "stitch_shared_tail.odb"),
               "--work", str(folder / "shift_shared_tail")]
    cases.append(("scan_shift stitched shared tail", command, True))
    return cases


# RESET NETLISTS
# Each control flop stores 1 (output 0) in reset and afterwards through a NAND of a data input with a
# reset flag, so it stays known while the data input is X. The fault leaves one flop without reset.
def reset_netlist(fault=None):
    ports = [("input", "", "clk"), ("input", "", "rst_n"), ("input", "", "scan_en"),
             ("input", "[1:0]", "disp_valid"), ("output", "", "scan_out")]
    ports += [("output", "[1:0]", name) for name in CONTROL_OUTPUTS]
    body = "  wire reset, flag, flag_next, flag_stored;\n"
    body += cell("DFFHQNx1", "reset_stage", CLK="clk", D="rst_n", QN="reset")
    body += cell("OR2x2", "flag_logic", A="reset", B="flag_stored", Y="flag_next")
    body += cell("DFFHQNx1", "flag_flop", CLK="clk", D="flag_next", QN="flag")
    body += cell("INVx2", "flag_inverter", A="flag", Y="flag_stored")
    body += cell("BUFx2", "scan_buffer", A="flag", Y="scan_out")
    for name in CONTROL_OUTPUTS:
        for bit in range(2):
            net = f"{name}_{bit}"
            body += f"  wire {net}_hold, {net}_next;\n"
            if fault == "uninitialised" and name == "rfr_tag" and bit == 1:
                body += cell("DFFHQNx1", f"{net}_flop", CLK="clk", D=f"{name}[{bit}]", QN=f"{name}[{bit}]")
                continue
            body += cell("NAND2xp5", f"{net}_hold_logic", A=f"disp_valid[{bit}]", B="flag", Y=f"{net}_hold")
            body += cell("OR2x2", f"{net}_logic", A="reset", B=f"{net}_hold", Y=f"{net}_next")
            body += cell("DFFHQNx1", f"{net}_flop", CLK="clk", D=f"{net}_next", QN=f"{name}[{bit}]")
    return module(ports, body)


def reset_cases(work):
    cases = []
    for fault in (None, "uninitialised"):
        path = work / f"reset_{fault or 'good'}.v"
        path.write_text(reset_netlist(fault))
        command = [sys.executable, str(SCRIPTS / "reset_xcheck.py"), str(path),
                   "--work", str(work / f"reset_{fault or 'good'}")]
        cases.append((f"reset_xcheck {fault or 'good'}", command, fault is None))
    missing = [sys.executable, str(SCRIPTS / "reset_xcheck.py"), str(work / "absent.v"),
               "--work", str(work / "reset_absent")]
    cases.append(("reset_xcheck missing netlist", missing, False))
    return cases


# CLOCK TREE DATABASES
# A row of flops and one RAM, placed, then with a tree built by clock_tree_synthesis; the skewed copy
# hangs one flop behind six more buffers.
def tree_netlist():
    lines = ["module dorris_iq (clk, din, dout);", "  input clk;", "  input din;", "  output dout;", "  wire [47:0] q;"]
    previous = "din"
    for index in range(48):
        lines.append(f"  DFFHQNx1_ASAP7_75t_L flop{index} (.CLK(clk), .D({previous}), .QN(q[{index}]));")
        previous = f"q[{index}]"
    data = ", ".join(f"q[{index % 48}]" for index in range(46))
    lines.append("  wire [45:0] rdata;")
    lines.append(f"  fakeregfile_32x46 ram (.rdata_out(rdata), .raddr_in(q[4:0]), .ren_in(q[5]), "
                 f".wdata_in({{{data}}}), .waddr_in(q[11:7]), .wen_in(q[12]), .wmask_in({{{data}}}), "
                 f".rclk(clk), .wclk(clk));")
    lines.append("  assign dout = q[47];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


TREE_FLOW = """set kit $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeregfile_32x46.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit/lib/NLDM/fakeregfile_32x46.lib
read_verilog tree.v
link_design dorris_iq
initialize_floorplan -die_area {0 0 60 60} -core_area {2.16 2.16 57.84 57.84} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    $inst setLocation [expr {40 * $dbu}] [expr {30 * $dbu}]
  } else {
    $inst setLocation [expr {int((4 + 4 * ($index % 8)) * $dbu)}] [expr {int((4 + 6.75 * ($index / 8)) * $dbu)}]
    incr index
  }
  $inst setPlacementStatus PLACED
}

read_sdc tree.sdc
source $kit/setRC.tcl
write_db tree_placed.odb
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx4_ASAP7_75t_L
write_db tree_good.odb

set sink [[$block findInst flop5] findITerm CLK]
set net [$sink getNet]
$sink disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block $master skew_buffer$index]
  $buffer setLocation [expr {int((20 + 2 * $index) * $dbu)}] [expr {int(50 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block skew_net$index]
  [$buffer findITerm Y] connect $net
}
$sink connect $net
write_db tree_skewed.odb
"""

# A spare flop on the leaf net of flop0, its D on a spare TIELO, and the same flop with its clock
# pin taken off the net.
TREE_SPARE = """read_db tree_good.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare_tielo]
set low [odb::dbNet_create $block spare_low]
[$tie findITerm L] connect $low
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] spare_flop]
[$flop findITerm D] connect $low
[$flop findITerm CLK] connect [[[$block findInst flop0] findITerm CLK] getNet]
foreach inst [list $tie $flop] {
  $inst setLocation [expr {int(10 * $dbu)}] [expr {int(55 * $dbu)}]
  $inst setPlacementStatus PLACED
}
write_db tree_spare.odb
[$flop findITerm CLK] disconnect
write_db tree_spare_unclocked.odb
"""

TREE_SDC = """create_clock -name core_clk -period 1250 [get_ports clk]
set_input_delay 500 -clock core_clk [get_ports din]
set_output_delay 400 -clock core_clk [get_ports dout]
"""


def clock_cases(work):
    tree = work / "tree"
    tree.mkdir(exist_ok=True)
    (tree / "tree.v").write_text(tree_netlist())
    (tree / "tree.sdc").write_text(TREE_SDC)
    (tree / "tree_slow.sdc").write_text(TREE_SDC.replace("-period 1250", "-period 3200"))
    (tree / "tree.tcl").write_text(TREE_FLOW)
    built = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "tree.tcl"], cwd=tree,
                           capture_output=True, text=True)
    (tree / "tree.log").write_text(built.stdout + built.stderr)
    (tree / "spare.tcl").write_text(TREE_SPARE)
    built = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "spare.tcl"], cwd=tree,
                           capture_output=True, text=True)
    (tree / "spare.log").write_text(built.stdout + built.stderr)
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "clock_report.tcl")]
    cases = []
    for name, expect_pass in (("good", True), ("skewed", False), ("placed", False), ("absent", False),
                              ("spare", True), ("spare_unclocked", False)):
        environment = {"CLOCK_DB": str(tree / f"tree_{name}.odb"), "CLOCK_SDC": str(tree / "tree.sdc"),
                       "MAX_LEAF_SINKS": "30"}
        cases.append((f"clock_report {name}", command, expect_pass, environment))

    # The skew bound follows the period: the skewed tree passes at 3,200 ps, whose bound is 160 ps.
    environment = {"CLOCK_DB": str(tree / "tree_skewed.odb"), "CLOCK_SDC": str(tree / "tree_slow.sdc"),
                   "MAX_LEAF_SINKS": "30"}
    cases.append(("clock_report skewed, slow clock", command, True, environment))
    return cases


# VT NETLISTS
# Spare LVT inverters on their own TIELO must not dilute the logic's SLVT share: 8 SLVT inverters of
# 19 fail with 40 spares beside them, though they would make 13% of all cells.
def vt_netlist(slvt, spares=0):
    ports = [("input", "", "a"), ("output", "", "y")]
    body = "  wire [19:0] n;\n  wire spare_low;\n  assign n[0] = a;\n  assign y = n[19];\n"
    for index in range(1, 20):
        flavor = "SL" if index <= slvt else "L"
        body += f"  INVx2_ASAP7_75t_{flavor} inverter{index} (.A(n[{index - 1}]), .Y(n[{index}]));\n"
    if spares:
        body += cell("TIELOx1", "spare_tielo", L="spare_low")
    for index in range(spares):
        body += cell("INVx2", f"spare_inverter{index}", A="spare_low", Y="")
    return module(ports, body)


def vt_cases(work):
    cases = []
    for name, slvt, spares in (("good", 2, 0), ("too much SLVT", 8, 0), ("good with spares", 2, 10),
                               ("too much SLVT with spares", 8, 40)):
        path = work / f"vt_{slvt}_{spares}.v"
        path.write_text(vt_netlist(slvt, spares))
        cases.append((f"vt_share {name}", [sys.executable, str(SCRIPTS / "vt_share.py"), str(path)], slvt == 2))
    database = work / "tree/tree_good.odb"
    if not database.exists():
        clock_cases(work)
    cases.append(("vt_share database", [sys.executable, str(SCRIPTS / "vt_share.py"), str(database)], True))
    missing = [sys.executable, str(SCRIPTS / "vt_share.py"), str(work / "absent.odb")]
    cases.append(("vt_share missing database", missing, False))
    return cases


# LAYER RC TABLES
# Nets with random lengths per layer whose R and C follow the kit's estimate within 1% noise. M7
# has neighbours on half its length on average, and the estimate's M7 C holds at that share.
ESTIMATE = {"M1": (70.4, 0.05), "M2": (46.2, 0.1845), "M3": (36.3, 0.1540), "M4": (20.3, 0.1894),
            "M5": (19.3, 0.1716), "M6": (11.9, 0.1761), "M7": (12.5, 0.1470)}
VIAS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
M7_NEIGHBOUR_C = 0.05


def layer_rc_table(neighbours=True):
    generator = random.Random(5)
    lines = ["\t".join(["net", "resistance_ohm", "capacitance_ff", *ESTIMATE, *VIAS]
                       + (["M7_neighbour_um"] if neighbours else []))]
    for index in range(400):
        lengths = {layer: generator.choice([0.0, generator.uniform(1.0, 60.0)]) for layer in ESTIMATE}
        lengths["M1"] = generator.uniform(0.0, 0.5)
        vias = {via: float(generator.randint(0, 4)) for via in VIAS}
        beside = lengths["M7"] * generator.uniform(0.0, 1.0)
        resistance = sum(ESTIMATE[layer][0] * length for layer, length in lengths.items())
        resistance += sum(VIAS[via] * count for via, count in vias.items())
        capacitance = sum(ESTIMATE[layer][1] * length for layer, length in lengths.items())
        capacitance += M7_NEIGHBOUR_C * (beside - 0.5 * lengths["M7"])
        resistance *= generator.uniform(0.99, 1.01)
        capacitance *= generator.uniform(0.99, 1.01)
        values = [resistance, capacitance, *lengths.values(), *vias.values()] + ([beside] if neighbours else [])
        lines.append("\t".join([f"net{index}", *(f"{value:.6g}" for value in values)]))
    return "\n".join(lines) + "\n"


def layer_rc_estimate(error_layer=None):
    lines = []
    for layer, (resistance, capacitance) in ESTIMATE.items():
        scale = 1.10 if layer == error_layer else 1.0
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance * scale / 1000:.6E} "
                     f"-capacitance {capacitance:.6E}")
    # The table weighs the layers alike, so placement's single RC is their mean.
    lines.append("set_wire_rc -signal -resistance 2.442E-02 -capacitance 1.7043E-01")
    return "\n".join(lines) + "\n"


# Per-layer fit of the release 2.1 run's routing (runs/release_2_1.rst), with M7 as a lone wire
# plus its neighbour term. The set-up in force must meet it once M7 has no neighbour on the
# adjacent track, as on the set-up's sparse M7 tracks.
RELEASE_2_1 = {"M1": (70.4, 0.05), "M2": (29.74, 0.1545), "M3": (31.27, 0.1434), "M4": (18.01, 0.1810),
               "M5": (18.98, 0.1600), "M6": (11.86, 0.1684), "M7": (12.50, 0.1422)}
RELEASE_2_1_M7_NEIGHBOUR_C = 0.058


# Per-layer fit of the leading-port pass's routing (runs/leading_port_pass.rst), the first on the
# sparse M7 tracks, where no M7 wire has a neighbour. The set-up in force must meet it as well, and
# release 2.1's lone-wire M7 value alone must miss it.
LEADING_PORT = {"M1": (70.4, 0.05), "M2": (29.75, 0.1581), "M3": (31.27, 0.1453), "M4": (18.02, 0.1809),
                "M5": (18.98, 0.1612), "M6": (11.86, 0.1677), "M7": (12.49, 0.1346)}


# Routed wire per layer against M2's, near release 2.2's (M2 84,925 um to M7 3,030 um), with M6
# and M7 raised so that 400 nets carry enough of each to fit. The set-up's set_wire_rc -signal is
# judged against the mean that these lengths weigh.
RELEASE_WIRE = {"M1": 1.0, "M2": 1.0, "M3": 2.0, "M4": 1.6, "M5": 0.9, "M6": 0.25, "M7": 0.15}


# Global route's fold file as committed from release 2.1 through release 2.2, folded on release
# 2.1's routing over the set-up of that time. Per layer: wire R (kOhm/um), wire C and folded C (fF/um).
FOLD_0982480_SOURCE = ("the release 2.1 run's routed database (eco/6_final.odb, flow of commit a29d743), "
                       "with the set-up's wire C refitted from it on M5 and M7")
FOLD_0982480 = {"M2": (2.97441E-02, 1.51027E-01, 0.18278), "M3": (3.12880E-02, 1.44326E-01, 0.16736),
                "M4": (1.80016E-02, 1.75523E-01, 0.19123), "M5": (1.89806E-02, 1.59985E-01, 0.16922),
                "M6": (1.18602E-02, 1.65102E-01, 0.17788), "M7": (1.24974E-02, 1.42241E-01, 0.15178)}


def fold_0982480(recorded):
    lines = [f"# Written by scripts/via_capacitance.py from {FOLD_0982480_SOURCE}; do not edit"]
    if recorded:
        lines += [f"# wire -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}"
                  for layer, (resistance, capacitance, _) in FOLD_0982480.items()]
    lines += [f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {folded:.5f}"
              for layer, (resistance, _, folded) in FOLD_0982480.items()]
    return "\n".join(lines) + "\n"


def release_table(share, layers=RELEASE_2_1):
    generator = random.Random(7)
    lines = ["\t".join(["net", "resistance_ohm", "capacitance_ff", *layers, *VIAS, "M7_neighbour_um"])]
    for index in range(400):
        lengths = {layer: generator.choice([0.0, generator.uniform(1.0, 60.0) * RELEASE_WIRE[layer]])
                   for layer in layers}
        lengths["M1"] = generator.uniform(0.0, 0.5)
        vias = {via: float(generator.randint(0, 4)) for via in VIAS}
        beside = lengths["M7"] * generator.uniform(0.0, 2.0 * share)
        resistance = sum(layers[layer][0] * length for layer, length in lengths.items())
        resistance += sum(VIAS[via] * count for via, count in vias.items())
        capacitance = sum(layers[layer][1] * length for layer, length in lengths.items())
        capacitance += RELEASE_2_1_M7_NEIGHBOUR_C * beside
        resistance *= generator.uniform(0.99, 1.01)
        capacitance *= generator.uniform(0.99, 1.01)
        values = [resistance, capacitance, *lengths.values(), *vias.values(), beside]
        lines.append("\t".join([f"net{index}", *(f"{value:.6g}" for value in values)]))
    return "\n".join(lines) + "\n"


def replaced(text, pattern, scale):
    result, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) * scale:.6E}", text)
    if count != 1:
        raise RuntimeError(f"no single match of {pattern}")
    return result


def layer_rc_cases(work):
    table = work / "layer_rc_nets.tsv"
    table.write_text(layer_rc_table())
    bare = work / "layer_rc_nets_bare.tsv"
    bare.write_text(layer_rc_table(neighbours=False))
    (work / "layer_rc_good.tcl").write_text(layer_rc_estimate())
    (work / "layer_rc_error.tcl").write_text(layer_rc_estimate("M4"))
    (work / "layer_rc_m7_error.tcl").write_text(layer_rc_estimate("M7"))
    fitted = work / "layer_rc_fit.tcl"
    refitted = work / "layer_rc_m7_refit.tcl"
    pooled = work / "layer_rc_m7_pooled.tcl"
    sparse = work / "layer_rc_release_sparse.tsv"
    sparse.write_text(release_table(0.0))
    dense = work / "layer_rc_release_dense.tsv"
    dense.write_text(release_table(0.304))
    setup = ROOT / "flow/layer_rc_fit.tcl"
    committed_fold = ROOT / "flow/via_capacitance_fit.tcl"
    lone = work / "layer_rc_m7_lone.tcl"
    # The release 2.2 run routed as the leading-port pass did, so one table serves both.
    leading = work / "layer_rc_leading_port.tsv"
    leading.write_text(release_table(0.0, LEADING_PORT))
    setup_text = setup.read_text() if setup.is_file() else ""
    fold_text = committed_fold.read_text() if committed_fold.is_file() else ""
    previous_m7 = work / "layer_rc_release_2_1_m7.tcl"
    previous_m7.write_text(replaced(setup_text, r"(set_layer_rc -layer M7 .*-capacitance )(\S+)", 1.42241E-01 / 1.38101E-01))

    # BAD INPUTS
    signal_r = work / "layer_rc_signal_r_error.tcl"
    signal_r.write_text(replaced(setup_text, r"(set_wire_rc -signal -resistance )(\S+)", 1.10))
    signal_c = work / "layer_rc_signal_c_error.tcl"
    signal_c.write_text(replaced(setup_text, r"(set_wire_rc -signal .*-capacitance )(\S+)", 0.90))
    m4_c = work / "layer_rc_m4_c_error.tcl"
    m4_c.write_text(replaced(setup_text, r"(set_layer_rc -layer M4 .*-capacitance )(\S+)", 1.10))
    stale_fold = work / "layer_rc_fold_0982480.tcl"
    stale_fold.write_text(fold_0982480(recorded=True))
    bare_fold = work / "layer_rc_fold_0982480_bare.tcl"
    bare_fold.write_text(fold_0982480(recorded=False))
    resistance_fold = work / "layer_rc_fold_m3_r_error.tcl"
    resistance_fold.write_text(replaced(fold_text, r"(set_layer_rc -layer M3 -resistance )(\S+)", 1.10))
    stray_fold = work / "layer_rc_fold_stray.tcl"
    stray_fold.write_text(fold_text + "set_layer_rc -via V2 -resistance 0.03956\n")
    no_m4 = work / "layer_rc_setup_no_m4.tcl"
    no_m4.write_text("".join(line + "\n" for line in setup_text.splitlines() if "-layer M4 " not in line))

    # Each estimate is judged with a fold written from it, as before a judged run.
    def fold(name, data, estimate):
        written = work / f"layer_rc_fold_{re.sub(r'[^A-Za-z0-9]+', '_', name)}.tcl"
        command = [sys.executable, str(SCRIPTS / "via_capacitance.py"), str(data), "--setup", str(estimate),
                   "--source", f"the test table {data.name}", "--write", str(written)]
        return written, (f"via_capacitance fold, {name}", command, True)

    good_fold, good_fold_case = fold("good", table, work / "layer_rc_good.tcl")
    error_fold, error_fold_case = fold("M4 10% off", table, work / "layer_rc_error.tcl")
    m7_error_fold, m7_error_fold_case = fold("M7 10% off", table, work / "layer_rc_m7_error.tcl")
    fitted_fold, fitted_fold_case = fold("fit", table, fitted)
    refitted_fold, refitted_fold_case = fold("M7 refit", table, refitted)
    pooled_fold, pooled_fold_case = fold("M7 pooled refit", table, pooled)
    lone_fold, lone_fold_case = fold("M7 lone refit", sparse, lone)
    previous_fold, previous_fold_case = fold("release 2.1's lone M7", leading, previous_m7)
    m4_c_fold, m4_c_fold_case = fold("M4 C 10% off", leading, m4_c)
    script = [sys.executable, str(SCRIPTS / "layer_rc.py"), "--data", str(table), "--work", str(work / "layer_rc")]
    release = [sys.executable, str(SCRIPTS / "layer_rc.py"), "--work", str(work / "layer_rc")]
    release_2_2 = release + ["--data", str(leading)]
    return [
        good_fold_case,
        error_fold_case,
        m7_error_fold_case,
        ("layer_rc good", script + ["--estimate", str(work / "layer_rc_good.tcl"), "--fold", str(good_fold),
                                    "--write", str(fitted)], True),
        ("layer_rc M4 10% off", script + ["--estimate", str(work / "layer_rc_error.tcl"), "--fold", str(error_fold)],
         False, None, "set-up M4, global route M4"),
        fitted_fold_case,
        ("layer_rc fit read back", script + ["--estimate", str(fitted), "--fold", str(fitted_fold)], True),
        ("layer_rc M7 10% off, refit", script + ["--estimate", str(work / "layer_rc_m7_error.tcl"),
                                                 "--fold", str(m7_error_fold), "--refit", "M7",
                                                 "--write", str(refitted)], False, None, "set-up M7"),
        refitted_fold_case,
        ("layer_rc M7 refit read back", script + ["--estimate", str(refitted), "--fold", str(refitted_fold)], True),
        ("layer_rc M7 10% off, pooled refit", script + ["--estimate", str(work / "layer_rc_m7_error.tcl"),
                                                        "--fold", str(m7_error_fold), "--refit", "M7", "--m7",
                                                        "pooled", "--write", str(pooled)], False, None, "set-up M7"),
        pooled_fold_case,
        ("layer_rc M7 pooled refit read back", script + ["--estimate", str(pooled), "--fold", str(pooled_fold)], True),
        ("layer_rc M7 refit without neighbours", [sys.executable, str(SCRIPTS / "layer_rc.py"), "--data", str(bare),
                                                  "--work", str(work / "layer_rc"), "--estimate",
                                                  str(work / "layer_rc_good.tcl"), "--fold", str(good_fold),
                                                  "--refit", "M7", "--write", str(work / "layer_rc_bare_fit.tcl")],
         False, None, "neighbour share cannot be fitted"),
        ("layer_rc missing database", [sys.executable, str(SCRIPTS / "layer_rc.py"), str(work / "absent.odb"),
                                       "--work", str(work / "layer_rc")], False, None, "routed database .* is missing"),
        ("layer_rc set-up, sparse M7", release + ["--data", str(sparse), "--estimate", str(setup)], True),
        ("layer_rc set-up, release 2.1 M7", release + ["--data", str(dense), "--estimate", str(setup)], False, None,
         "set-up M7"),
        ("layer_rc M7 lone refit", release + ["--data", str(dense), "--estimate", str(setup), "--refit", "M7",
                                              "--m7", "lone", "--write", str(lone)], False, None, "set-up M7"),
        lone_fold_case,
        ("layer_rc M7 lone refit read back", release + ["--data", str(sparse), "--estimate", str(lone),
                                                        "--fold", str(lone_fold)], True),
        ("layer_rc set-up, leading-port pass", release_2_2 + ["--estimate", str(setup)], True),
        previous_fold_case,
        ("layer_rc release 2.1's lone M7, leading-port pass", release_2_2 + ["--estimate", str(previous_m7),
                                                                            "--fold", str(previous_fold)],
         False, None, "set-up M7, global route M7"),

        # GLOBAL ROUTE AND PLACEMENT
        ("layer_rc set-up and its fold, release 2.2", release_2_2 + ["--estimate", str(setup),
                                                                     "--fold", str(committed_fold)], True),
        ("layer_rc fold of 0982480, release 2.2", release_2_2 + ["--estimate", str(setup), "--fold", str(stale_fold)],
         False, None, "FAIL: fold file not written from the set-up in force, global route M7 \\("),
        ("layer_rc fold of 0982480 unrecorded", release_2_2 + ["--estimate", str(setup), "--fold", str(bare_fold)],
         False, None, "records no wire R and C"),
        ("layer_rc signal R 10% off", release_2_2 + ["--estimate", str(signal_r)], False, None, "FAIL: placement"),
        ("layer_rc signal C 10% off", release_2_2 + ["--estimate", str(signal_c)], False, None, "FAIL: placement"),
        m4_c_fold_case,
        ("layer_rc fold and set-up M4 C 10% off", release_2_2 + ["--estimate", str(m4_c), "--fold", str(m4_c_fold)],
         False, None, "FAIL: set-up M4, global route M4 \\("),
        ("layer_rc fold M3 R 10% off", release_2_2 + ["--estimate", str(setup), "--fold", str(resistance_fold)],
         False, None, "FAIL: global route M3 \\("),
        ("layer_rc fold with a stray line", release_2_2 + ["--estimate", str(setup), "--fold", str(stray_fold)],
         False, None, "unparsed line"),
        ("layer_rc fold missing", release_2_2 + ["--estimate", str(setup), "--fold", str(work / "absent_fold.tcl")],
         False, None, "fold file .* is missing"),
        ("via_capacitance set-up without M4", [sys.executable, str(SCRIPTS / "via_capacitance.py"), str(leading),
                                               "--setup", str(no_m4), "--source", "the test table",
                                               "--write", str(work / "layer_rc_fold_no_m4.tcl")],
         False, None, "sets no resistance and capacitance for M4"),
    ]


# STAGE REPORTS
# Worst slack per stage in ps; a stage's report takes the form of the flow's report_metrics. The clock
# tree's stock report is older than the flow's own and holds the slack before repair, which must be
# passed over. The unrepaired reports and the ECO round's log line give each stage's WNS before its
# own repair.
STAGE_SLACK = {"3_detailed_place.rpt": 120.0, "4_cts_unrepaired.rpt": 50.0, "4_clock_tree.rpt": 80.0,
               "5_1_grt_unrepaired.rpt": 20.0, "5_global_route.rpt": 45.0, "5_detailed_route.rpt": 30.0,
               "7_eco.log": 30.0, "6_finish.rpt": 28.0}


def stage_reports(folder, slack, left_out=None):
    folder.mkdir(parents=True, exist_ok=True)
    for report in [*folder.glob("*.rpt"), *folder.glob("*.log")]:
        report.unlink()
    stale = folder / "4_cts_final.rpt"
    stale.write_text("tns max -90000.00\nwns max -500.00\nworst slack max -500.00\n")
    os.utime(stale, (time.time() - 3600, time.time() - 3600))
    for name, value in slack.items():
        if name == left_out:
            continue
        if name.endswith(".log"):
            (folder / name).write_text(f"[INFO FLW-0981] routed: setup WNS {value:.1f} TNS 0.0 ps, hold WNS 5.0 TNS 0.0 ps, "
                                       "slew violated in 0 corners, capacitance in 0\n")
        else:
            (folder / name).write_text(f"tns max 0.00\nwns max 0.00\nworst slack max {value:.2f}\n")
    if left_out != "report.json":
        (folder / "report.json").write_text(json.dumps({"verdict": "FAIL", "figures": {"setup_slack_ns": 0.025}}))


def stage_cases(work):
    cases = []
    shrunk = {**STAGE_SLACK, "4_clock_tree.rpt": 20.0, "5_global_route.rpt": -30.0}
    # Global route's repair wins back what it lost, so a loss taken after that repair would read 35 ps,
    # within the clock tree's 80.
    repaired_away = {**STAGE_SLACK, "5_1_grt_unrepaired.rpt": -10.0}
    for name, slack, left_out, expect_pass in (("good", STAGE_SLACK, None, True),
                                               ("missing global route", STAGE_SLACK, "5_global_route.rpt", False),
                                               ("margin short", shrunk, None, False),
                                               ("loss hidden by the next repair", repaired_away, None, False),
                                               ("missing unrepaired clock tree", STAGE_SLACK, "4_cts_unrepaired.rpt", False),
                                               ("missing ECO log", STAGE_SLACK, "7_eco.log", False),
                                               ("missing sign-off report", STAGE_SLACK, "report.json", False)):
        folder = work / "stages" / name.replace(" ", "_")
        stage_reports(folder, slack, left_out)
        command = [sys.executable, str(SCRIPTS / "stage_margins.py"), "--reports", str(folder), "--logs", str(folder),
                   "--eco-log", str(folder / "7_eco.log"), "--signoff", str(folder / "report.json"),
                   "--out", str(folder / "stage_margins.rst")]
        cases.append((f"stage_margins {name}", command, expect_pass))
    return cases


# RAM POWER VIEW
# The view is written from the kit's Liberty. Fed its own output, or a library without the RAM, the
# writer must stop.
def ram_view_cases(work):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    script = [sys.executable, str(SCRIPTS / "ram_power_view.py")]
    view = work / "ram_view.lib"
    return [
        ("ram_view kit view", script + [str(kit / "fakeregfile_32x46.lib"), str(view)], True),
        ("ram_view written view", script + [str(view), str(work / "ram_view_again.lib")], False),
        ("ram_view no RAM", script + [str(kit / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"),
                                      str(work / "ram_view_flops.lib")], False),
    ]


# ROUTER MARKERS
# Two markers on the clock test's database. A marker whose box the map cannot read, or a missing
# report, must stop it.
MARKERS = """violation type: Short
\tsrcs: net:din net:dout
\tbbox = (1.0000, 1.0000) - (1.0500, 1.0180) on Layer M2
violation type: Rect Only
\tsrcs: net:clk
\tbbox = (2.0000, 2.0000) - (2.0240, 2.0480) on Layer M4
"""


def marker_cases(work):
    database = work / "tree" / "tree_good.odb"
    if not database.exists():
        clock_cases(work)
    good, bad = work / "markers_good.rpt", work / "markers_bad.rpt"
    good.write_text(MARKERS)
    bad.write_text(MARKERS.replace("bbox = (2.0000, 2.0000)", "bbox = (2.0000 2.0000)"))
    command = ["openroad", "-python", "-no_splash", "-exit", str(SCRIPTS / "route_markers.py")]
    cases = []
    for name, report, expect_pass in (("good", good, True), ("unparsed", bad, False),
                                      ("absent", work / "absent.rpt", False)):
        environment = {"MARKER_ODB": str(database), "MARKER_REPORT": str(report),
                       "MARKER_OUT": str(work / f"markers_{name}")}
        cases.append((f"route_markers {name}", command, expect_pass, environment))
    return cases


# HAND-OFF VIEWS
# The views of make views, read back as built, with one pin moved 2.16 um along its edge in the
# abstract, and with the setup arc of one input cut from the slow model.
VIEWS = ROOT / "build/views"
VIEWS_REFERENCE = ROOT / "build/checks/views"


def views_copy(work, name, replaced):
    folder = work / f"views_{name}"
    folder.mkdir(exist_ok=True)
    for path in VIEWS.iterdir():
        target = folder / path.name
        target.unlink(missing_ok=True)
        if path.name in replaced:
            target.write_text(replaced[path.name])
        else:
            target.symlink_to(path)
    return folder


def moved_pin(text, pin):
    block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, flags=re.S)
    shape = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in shape.groups())
    moved = block.group(0).replace(shape.group(0), f"RECT  {x0 + 2.16:g} {y0:g} {x1 + 2.16:g} {y1:g} ;")
    return text.replace(block.group(0), moved)


def cut_arc(text, pin, kind):
    start = text.index(f'pin("{pin}")')
    begin = text.rindex("timing() {", start, text.index(f"timing_type : {kind};", start))
    depth = 0
    for end in range(text.index("{", begin), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[:begin] + text[end + 1:]
    raise ValueError(f"the {kind} arc of {pin} does not close")


def views_cases(work):
    for name in ("dorris_iq.lef", "dorris_iq_func_slow.lib"):
        if not (VIEWS / name).is_file():
            sys.exit(f"views: {VIEWS / name} is missing, make views builds it")
    lef = (VIEWS / "dorris_iq.lef").read_text()
    library = (VIEWS / "dorris_iq_func_slow.lib").read_text()
    folders = {"good": VIEWS,
               "moved pin": views_copy(work, "moved_pin", {"dorris_iq.lef": moved_pin(lef, "wk_valid[0]")}),
               "cut arc": views_copy(work, "cut_arc",
                                     {"dorris_iq_func_slow.lib": cut_arc(library, "disp_uop[0]", "setup_rising")})}
    cases = []
    for name, folder in folders.items():
        command = [sys.executable, str(SCRIPTS / "views_readback.py"), "--views", str(folder),
                   "--reference", str(VIEWS_REFERENCE), "--work", str(work / f"views_{name.replace(' ', '_')}_readback")]
        cases.append((f"views_readback {name}", command, name == "good"))
    return cases


CASES = {"scan": scan_cases, "shift": shift_cases, "reorder": reorder_cases, "reset": reset_cases, "clock": clock_cases, "vt": vt_cases, "layer_rc": layer_rc_cases,
         "stages": stage_cases, "ram_view": ram_view_cases,
         "route_markers": marker_cases, "views": views_cases}

# The views exist only after a routed build, so make views runs their group and the default set
# leaves it out.
DEFAULT = sorted(set(CASES) - {"views"})


def main():
    arguments = argparse.ArgumentParser(description="Run each check on a good and a bad input.")
    arguments.add_argument("only", nargs="*", help=f"groups to run, of {', '.join(CASES)} (default all but views)")
    options = arguments.parse_args()
    unknown = set(options.only) - set(CASES)
    if unknown:
        arguments.error(f"unknown group {', '.join(sorted(unknown))}")
    WORK.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for group in options.only or DEFAULT:
        for name, command, expect_pass, *environment in CASES[group](WORK):
            log = WORK / (name.replace(" ", "_") + ".log")
            if run(name, command, expect_pass, log, *environment):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
