#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from pathlib import Path

from layer_rc import solve
from netlist import CheckError

WIRES = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 8)]
ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"VIA CAPACITANCE FAIL: {message}")
    sys.exit(2)


def read_setup(path):
    if not path.is_file():
        fail(f"set-up {path} is missing")
    wire_c = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in words:
            wire_c[words[2]] = (float(words[words.index("-resistance") + 1]),
                                float(words[words.index("-capacitance") + 1]))
    missing = [layer for layer in WIRES[1:] if layer not in wire_c]
    if missing:
        fail(f"{path} sets no resistance and capacitance for {', '.join(missing)}")
    return wire_c


def main():
    arguments = argparse.ArgumentParser(description="Via C per cut layer, folded into the layer C that global route uses.")
    arguments.add_argument("table", help="per-net table of scripts/layer_rc.py (nets.tsv) from a routed database")
    arguments.add_argument("--setup", required=True, help="the set-up's layer RC file (set_layer_rc per layer)")
    arguments.add_argument("--source", required=True, help="the routed database the table was extracted from")
    arguments.add_argument("--write", required=True)
    options = arguments.parse_args()

    table = Path(options.table)
    if not table.is_file():
        fail(f"net table {table} is missing")
    wire_c = read_setup(Path(options.setup))
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = ["capacitance_ff"] + WIRES + CUTS
    if not rows or any(column not in rows[0] for column in needed):
        fail(f"{table} has no nets or lacks some of the columns {', '.join(needed)}")

    # VIA C
    # The nets' C above the set-up's wire C is fitted to their via counts, one C per cut layer.
    residual = [float(row["capacitance_ff"]) - sum(float(row[layer]) * wire_c.get(layer, (0.0, 0.0))[1]
                                                   for layer in WIRES) for row in rows]
    used = [cut for cut in CUTS if any(float(row[cut]) for row in rows)]
    normal = [[sum(float(row[a]) * float(row[b]) for row in rows) for b in used] for a in used]
    right = [sum(float(row[a]) * value for row, value in zip(rows, residual)) for a in used]
    try:
        via_c = dict(zip(used, solve(normal, right)))
    except CheckError as error:
        fail(str(error))
    total = sum(float(row["capacitance_ff"]) for row in rows)
    on_vias = sum(via_c[cut] * sum(float(row[cut]) for row in rows) for cut in used)
    print(f"nets {len(rows)}, C {total:.0f} fF, on vias {on_vias:.0f} fF ({100.0 * on_vias / total:.1f}%)")
    print("via C fF: " + ", ".join(f"{cut} {value:.4f}" for cut, value in via_c.items()))

    # FOLD
    # The estimate has no M1 wire, so V1's C goes to M2. The C of a higher cut layer goes half to
    # the layer below and half to the layer above, per micron of their routed wire.
    extra = dict.fromkeys(WIRES, 0.0)
    for cut, value in via_c.items():
        level = int(cut[1:])
        count = sum(float(row[cut]) for row in rows)
        if level == 1:
            extra["M2"] += value * count
        elif level < len(WIRES):
            extra[f"M{level}"] += value * count / 2
            extra[f"M{level + 1}"] += value * count / 2
    # The wire R and C folded from are recorded as comments, and scripts/layer_rc.py judges them
    # and holds them to the set-up in force.
    setup = os.path.relpath(os.path.abspath(options.setup), ROOT)
    lines = [f"# Written by scripts/via_capacitance.py from {options.source}, over the wire R and C of {setup} "
             "recorded below; do not edit"]
    lines += [f"# wire -layer {layer} -resistance {wire_c[layer][0]:.6E} -capacitance {wire_c[layer][1]:.6E}"
              for layer in WIRES[1:]]
    for layer in WIRES[1:]:
        length = sum(float(row[layer]) for row in rows)
        if length <= 0:
            fail(f"{table} has no {layer} wire to fold its vias into")
        resistance, capacitance = wire_c[layer]
        folded = capacitance + extra[layer] / length
        print(f"{layer} C {capacitance:.4f} -> {folded:.5f} fF/um ({100.0 * (folded / capacitance - 1.0):+.1f}%)")
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {folded:.5f}")
    Path(options.write).write_text("\n".join(lines) + "\n")
    print(f"written: {os.path.relpath(os.path.abspath(options.write), ROOT)}")


if __name__ == "__main__":
    main()
