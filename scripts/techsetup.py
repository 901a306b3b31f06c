#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_LAYERS = ["M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SPARSE_TRACKS = ["M7"]

# DONT-USE PATTERNS
# The kit's own bars stay whole, except that the positive-edge scan flop is freed:
# the flow swaps every flop for it and must be able to size it.
FREED = ["SDFH*"]
PROJECT_BARS = {
    "DFFHQx4_*": "no scan twin, so every flop must map to DFFHQN",
    "DFFLQ*": "falling-edge flop, the design has one rising-edge clock",
    "DFFLQN*": "falling-edge flop, the design has one rising-edge clock",
    "DFFASRHQN*": "asynchronous set and reset, which no scan flop of the kit has",
    "DHL*": "latch, the design has none",
    "DLL*": "latch, the design has none and one clock needs no lockup",
}

# SUPPLY RESISTANCE
# The kit gives M8 and M9 no resistance, which stops the flow's drop analysis.
SUPPLY_RESISTANCE = {"M8": 8.4e-3, "M9": 8.9e-3}


def read_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)


def kit_libraries(kit, vt, corner):
    folder = kit / "lib" / "NLDM"
    found = []
    for family in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        names = sorted(folder.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
        names = [name for name in names if "FAKE" not in name.name]
        if not names:
            sys.exit(f"techsetup: no {family} {vt} {corner} library in {folder}")
        found.append(names[0])
    return found


def kit_bars(kit):
    bars = []
    for line in (kit / "config.mk").read_text().splitlines():
        found = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if found:
            bars = (bars if found.group(1) == "+=" else []) + found.group(2).split()
    if not bars:
        sys.exit(f"techsetup: no DONT_USE_CELLS in {kit / 'config.mk'}")
    return bars


def matches(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def parse_layer_rc(path):
    layers = {}
    vias = {}
    wires = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "set_layer_rc" and "-layer" in words:
            options = parse_options(words[1:])
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in words:
            options = parse_options(words[1:])
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            options = parse_options(words[1:])
            kind = "-clock" if "-clock" in words else "-signal"
            wires[kind] = options
    return layers, vias, wires


def parse_options(words):
    options = {}
    index = 0
    while index < len(words):
        word = words[index]
        if index + 1 < len(words) and not words[index + 1].startswith("-"):
            options[word] = words[index + 1]
            index += 2
        else:
            options[word] = True
            index += 1
    return options


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()[:16]


# A file is rewritten only when its content changes, so that stages keyed on it keep their results.
def write_text(path, text):
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_list(path, names):
    write_text(path, "".join(f"{name}\n" for name in names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--vt", default="LVT RVT SLVT")
    parser.add_argument("--rc-fit", type=Path)
    args = parser.parse_args()

    vts = args.vt.split()
    for vt in vts:
        if vt not in VT_TAGS:
            sys.exit(f"techsetup: unknown threshold flavour {vt}")
    primary = VT_TAGS[vts[0]]
    args.out.mkdir(parents=True, exist_ok=True)

    # CELLS OF THE CHOSEN FLAVOURS
    cells = {}
    sources = []
    for vt in vts:
        libraries = kit_libraries(args.kit, vt, "SS")
        sources += libraries
        cells[vt] = sorted({name for library in libraries for name in read_cells(library)})
    every_cell = sorted({name for names in cells.values() for name in names})
    primary_cells = set(cells[vts[0]])

    def primary_cell(base):
        name = f"{base}_ASAP7_75t_{primary}"
        if name not in primary_cells:
            sys.exit(f"techsetup: the kit has no {name}")
        return name

    # DONT-USE LIST
    reasons = {pattern: "barred by the kit" for pattern in kit_bars(args.kit)}
    if "SDF*" in reasons:
        del reasons["SDF*"]
        reasons["SDFL*"] = "falling-edge scan flop"
    reasons.update(PROJECT_BARS)
    bars = list(reasons)
    for pattern in bars:
        if not any(matches(name, pattern) for name in every_cell):
            sys.exit(f"techsetup: dont-use pattern {pattern} matches no cell of the kit")
    freed = [name for name in every_cell if any(matches(name, pattern) for pattern in FREED)]
    if not freed:
        sys.exit("techsetup: the kit has no positive-edge scan flop")
    barred = sorted(name for name in every_cell if any(matches(name, pattern) for pattern in bars))
    usable = [name for name in every_cell if name not in barred]
    write_list(args.out / "dont_use.txt", barred)
    write_list(args.out / "dont_use_patterns.txt", [f"{pattern} : {reasons[pattern]}" for pattern in bars])
    write_list(args.out / "usable.txt", usable)

    # ROLES
    clock_buffers = [primary_cell(base) for base in ["BUFx4", "BUFx8", "BUFx12", "BUFx16f"]]
    clock_inverters = [primary_cell(base) for base in ["CKINVDCx10", "CKINVDCx20"]]
    hold_buffers = [primary_cell("BUFx2")]
    tie_high = primary_cell("TIEHIx1")
    tie_low = primary_cell("TIELOx1")
    tap = f"TAPCELL_ASAP7_75t_{primary}"
    fillers = []
    for vt in vts:
        tag = VT_TAGS[vt]
        fillers += [f"FILLERxp5_ASAP7_75t_{tag}", f"FILLER_ASAP7_75t_{tag}"]
        fillers += [f"DECAPx{size}_ASAP7_75t_{tag}" for size in [1, 2, 4, 6, 10]]
    scan_flops = sorted(name for name in freed if name.endswith(f"_{primary}"))
    for name in clock_buffers + hold_buffers + [tie_high, tie_low] + scan_flops:
        if name in barred:
            sys.exit(f"techsetup: {name} is both chosen and barred")
    for name in fillers + [tap]:
        vt_tag = name.rsplit("_", 1)[1]
        lef = args.kit / "lef" / f"asap7sc7p5t_28_{vt_tag}_1x_220121a.lef"
        if f"MACRO {name}\n" not in lef.read_text():
            sys.exit(f"techsetup: {name} is not in {lef.name}")
    write_list(args.out / "clock_cells.txt", clock_buffers + clock_inverters)
    write_list(args.out / "hold_cells.txt", hold_buffers)
    write_list(args.out / "tie_cells.txt", [tie_high, tie_low])
    write_list(args.out / "filler_cells.txt", fillers)
    write_list(args.out / "scan_cells.txt", scan_flops)
    write_list(args.out / "vt.txt", [f"{vt} {VT_TAGS[vt]} {len(cells[vt])}" for vt in vts])

    # LAYER RC
    setrc = args.kit / "setRC.tcl"
    layers, vias, wires = parse_layer_rc(setrc)
    fitted = set()
    if args.rc_fit:
        fit_layers, fit_vias, fit_wires = parse_layer_rc(args.rc_fit)
        for name in fit_layers:
            if name not in SIGNAL_LAYERS + ["M1"]:
                sys.exit(f"techsetup: the fit names {name}, which carries no signal")
        layers.update(fit_layers)
        vias.update(fit_vias)
        wires.update(fit_wires)
        fitted = set(fit_layers)
    for name in ["M1"] + SIGNAL_LAYERS:
        if name not in layers:
            sys.exit(f"techsetup: no resistance and capacitance for {name}")
    lines = []
    for name in ["M1"] + SIGNAL_LAYERS:
        resistance, capacitance = layers[name]
        source = "fit" if name in fitted else "kit"
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5E} -capacitance {capacitance:.5E} ;# {source}")
    for name in SUPPLY_LAYERS:
        lines.append(f"set_layer_rc -layer {name} -resistance {SUPPLY_RESISTANCE[name]}")
    for via in sorted(vias):
        lines.append(f"set_layer_rc -via {via} -resistance {vias[via]:.3E}")
    signal = wires["-signal"]
    lines.append(f"set_wire_rc -signal -resistance {float(signal['-resistance']):.5E} -capacitance {float(signal['-capacitance']):.5E}")
    # The kit estimates clock wires at M2-like resistance, while the tree is routed on M4 and up.
    lines.append("set_wire_rc -clock -layer M5")
    write_text(args.out / "layer_rc.tcl", "\n".join(lines) + "\n")

    # TRACKS
    # M7 keeps every other track of the kit's, so that no wire has another net on the adjacent track
    # and its C per micron is a lone wire's (Dorris-IQ flow, section Layer RC correlation).
    tracks = []
    for line in (args.kit / "openRoad" / "make_tracks.tcl").read_text().splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] != "Pad":
            if words[1] in SPARSE_TRACKS:
                for option in ("-x_pitch", "-y_pitch"):
                    words[words.index(option) + 1] = f"{2 * float(words[words.index(option) + 1]):.3f}"
                line = " ".join(words)
            tracks.append(line.strip())
    for name in ["M1"] + SIGNAL_LAYERS + SUPPLY_LAYERS:
        if not any(line.split()[1] == name for line in tracks):
            sys.exit(f"techsetup: the kit gives no tracks on {name}")
    write_text(args.out / "make_tracks.tcl", "\n".join(tracks) + "\n")

    # ROUTING LAYERS
    route = [
        f"set_global_routing_layer_adjustment {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]} 0.25",
        f"set_routing_layers -signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}",
        f"set_routing_layers -clock {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[-1]}",
    ]
    write_text(args.out / "fastroute.tcl", "\n".join(route) + "\n")

    # MAKE SETTINGS
    out = args.out.resolve()
    settings = {
        "ASAP7_USE_VT": " ".join(vts),
        "DONT_USE_CELLS": " ".join(bars),
        "CTS_BUF_LIST": " ".join(clock_buffers),
        "HOLD_BUF_CELL": hold_buffers[0],
        "TIEHI_CELL_AND_PORT": f"{tie_high} H",
        "TIELO_CELL_AND_PORT": f"{tie_low} L",
        "MIN_BUF_CELL_AND_PORTS": f"{primary_cell('BUFx2')} A Y",
        "ABC_DRIVER_CELL": primary_cell("BUFx2"),
        "TAP_CELL_NAME": tap,
        "FILL_CELLS": " ".join(fillers),
        "SCAN_FLOPS": " ".join(scan_flops),
        "MIN_ROUTING_LAYER": SIGNAL_LAYERS[0],
        "MAX_ROUTING_LAYER": SIGNAL_LAYERS[-1],
        "MIN_CLK_ROUTING_LAYER": CLOCK_LAYERS[0],
        "SUPPLY_LAYERS": " ".join(SUPPLY_LAYERS),
        "LAYER_PARASITICS_FILE": f"{out}/layer_rc.tcl",
        "MAKE_TRACKS": f"{out}/make_tracks.tcl",
        "FASTROUTE_TCL": f"{out}/fastroute.tcl",
        "TECH_KIT_DIGEST": digest(sources + [setrc]),
    }
    text = "".join(f"export {key} = {value}\n" for key, value in settings.items())
    write_text(args.out / "tech.mk", text)

    print(f"techsetup: {len(vts)} flavours {' '.join(vts)}, {len(every_cell)} cells, {len(barred)} barred")
    print(f"techsetup: layer RC from {'the fit for ' + ' '.join(sorted(fitted)) if fitted else 'the kit'}")


if __name__ == "__main__":
    main()
