#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from netlist import CHECKS, KIT, RESULTS, ROOT, CheckError, require

WIRE_LAYERS = [f"M{index}" for index in range(1, 8)]
CUT_LAYERS = [f"V{index}" for index in range(1, 8)]
CHECKED = [f"M{index}" for index in range(2, 8)]
MIN_LAYER_LENGTH_UM = 500.0

# M7's C per micron follows its coupling to M7 wires of other nets on the adjacent tracks (ASAP7
# M7 pitch 0.064 um). A wire counts as a neighbour within one and a half pitches, centre to centre.
NEIGHBOUR_LAYER = "M7"
NEIGHBOUR_COLUMN = "M7_neighbour_um"
NEIGHBOUR_DISTANCE_UM = 0.096


# ESTIMATE
# set_layer_rc takes the Liberty's units per micron: kOhm and fF on ASAP7.
def read_estimate(path):
    layers = {}
    for line in require(path, "layer RC file").read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
        match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers["signal"] = (float(match.group(1)) * 1000.0, float(match.group(2)))
    missing = [layer for layer in CHECKED if layer not in layers]
    if missing:
        raise CheckError(f"{path} sets no resistance and capacitance for {', '.join(missing)}")
    return layers


# GLOBAL ROUTE'S FOLD
# Global route reads each layer's R and a C with the via C folded in from the file that
# scripts/via_capacitance.py writes. The file records the wire R and C it folded from, and every
# line must be its header, such a record or a set_layer_rc.
FOLD_HEADER = re.compile(r"# Written by scripts/via_capacitance\.py from (.+); do not edit$")
FOLD_WIRE = re.compile(r"# wire -layer (\S+) -resistance (\S+) -capacitance (\S+)$")
FOLD_SET = re.compile(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$")


def read_fold(path):
    lines = require(path, "global route's fold file").read_text().splitlines()
    header = FOLD_HEADER.match(lines[0]) if lines else None
    if header is None:
        raise CheckError(f"{path} does not begin with the header of scripts/via_capacitance.py")
    wire = {}
    folded = {}
    for number, line in enumerate(lines[1:], 2):
        for pattern, values in ((FOLD_WIRE, wire), (FOLD_SET, folded)):
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        layer = match.group(1)
        if layer not in CHECKED or layer in values:
            raise CheckError(f"{path}:{number}: {layer} is not one of M2 to M7 or is given twice")
        try:
            values[layer] = (float(match.group(2)) * 1000.0, float(match.group(3)))
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed value: {line}")
    for what, values in (("records no wire R and C", wire), ("sets no R and C", folded)):
        missing = [layer for layer in CHECKED if layer not in values]
        if missing:
            raise CheckError(f"{path} {what} for {', '.join(missing)}")
    return header.group(1), wire, folded


# Sources named in a fit written here, by layer, else the whole file as the source.
def read_sources(path):
    sources = {}
    for line in path.read_text().splitlines():
        match = re.match(r"#\s+((?:M\d|signal)(?:\s+(?:M\d|signal))*):\s+(.*)$", line)
        if match:
            sources.update(dict.fromkeys(match.group(1).split(), match.group(2)))
            continue
        match = re.match(r"#\s+Written by scripts/layer_rc\.py from OpenRCX extraction of (.*); do not edit$", line)
        if match and "the routed databases below" not in match.group(1):
            sources.update(dict.fromkeys(CHECKED + ["signal"], match.group(1)))
    for name in CHECKED + ["signal"]:
        sources.setdefault(name, os.path.relpath(os.path.abspath(path), ROOT))
    return sources


# EXTRACTION
def extract(database, out):
    script = Path(__file__).with_suffix(".tcl")
    environment = {**os.environ, "LAYER_RC_DB": str(database), "LAYER_RC_OUT": str(out)}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                            capture_output=True, text=True, env=environment)
    (out / "openroad.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (out / "extracted.spef").is_file():
        raise CheckError(f"extraction failed, see {out / 'openroad.log'}")


def read_spef(path):
    names = {}
    totals = {}
    net = None
    section = None
    scale_r = scale_c = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                scale_c = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif fields[0] == "*R_UNIT":
                scale_r = float(fields[1]) * {"OHM": 1.0, "KOHM": 1000.0}[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "names"
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                totals[net] = [0.0, float(fields[2]) * scale_c]
                section = None
            elif fields[0] == "*RES":
                section = "res"
            elif fields[0].startswith("*") and section == "names" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif fields[0] in ("*CONN", "*CAP", "*END"):
                section = None
            elif section == "res" and len(fields) >= 4:
                totals[net][0] += float(fields[3]) * scale_r
    if scale_c is None or scale_r is None:
        raise CheckError(f"{path} gives no *C_UNIT or *R_UNIT")
    return totals


def read_def(path):
    text = require(path, "DEF").read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    vias_section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", vias_section.group(1) if vias_section else "", re.S):
        layer = re.search(r"\bV(\d)\b", body)
        if layer:
            cuts[name] = f"V{layer.group(1)}"
    nets_section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if nets_section is None:
        raise CheckError(f"{path} has no NETS section")
    nets = {}
    segments = []
    clock_nets = 0
    for statement in nets_section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        # Clock nets stay out of the fit but their M7 wires are still neighbours of signal wires.
        clock = "CLOCK" in tokens or "NONDEFAULTRULE" in tokens
        clock_nets += clock
        lengths = dict.fromkeys(WIRE_LAYERS + CUT_LAYERS, 0.0)
        layer = None
        point = None
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[position + 1]
                point = None
                position += 2
                continue
            if token == "+":
                layer = None
            elif layer is None:
                pass
            elif token == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                x = point[0] if x == "*" else float(x)
                y = point[1] if y == "*" else float(y)
                if point is not None and layer in lengths:
                    lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / units
                    if layer == NEIGHBOUR_LAYER and (x, y) != point:
                        segments.append((name, point[0] / units, point[1] / units, x / units, y / units))
                point = (x, y)
                position = tokens.index(")", position) + 1
                continue
            elif token in ("RECT", "VIRTUAL"):
                closing = tokens.index(")", position)
                if token == "VIRTUAL":
                    point = (float(tokens[position + 2]), float(tokens[position + 3]))
                position = closing + 1
                continue
            elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                position += 1 if token == "TAPER" else 2
                continue
            else:
                digits = re.match(r"VIA(\d)\d", token)
                cut = cuts.get(token) or (f"V{digits.group(1)}" if digits else None)
                if cut is None:
                    raise CheckError(f"{path}: via {token} has no known cut layer")
                if cut in lengths:
                    lengths[cut] += 1
            position += 1
        if any(lengths.values()) and not clock:
            nets[name] = lengths
    for name, length in neighbour_lengths(segments).items():
        if name in nets:
            nets[name][NEIGHBOUR_COLUMN] = length
    for lengths in nets.values():
        lengths.setdefault(NEIGHBOUR_COLUMN, 0.0)
    return nets, clock_nets


# M7 NEIGHBOURS
# Each net's length of M7 that has another net's M7 beside it, counted on each side, so that a wire
# between two neighbours over its whole length counts twice its length.
def neighbour_lengths(segments):
    lines = {True: [], False: []}
    for name, x0, y0, x1, y1 in segments:
        vertical = x0 == x1
        across, start, end = (x0, y0, y1) if vertical else (y0, x0, x1)
        lines[vertical].append((across, min(start, end), max(start, end), name))
    totals = {}
    for group in lines.values():
        group.sort()
        positions = [line[0] for line in group]
        for across, start, end, name in group:
            sides = {-1: [], 1: []}
            first = bisect.bisect_left(positions, across - NEIGHBOUR_DISTANCE_UM)
            last = bisect.bisect_right(positions, across + NEIGHBOUR_DISTANCE_UM)
            for other_across, other_start, other_end, other in group[first:last]:
                if other != name and other_across != across and other_start < end and other_end > start:
                    sides[1 if other_across > across else -1].append((max(start, other_start), min(end, other_end)))
            covered = 0.0
            for spans in sides.values():
                reach = start
                for low, high in sorted(spans):
                    low = max(low, reach)
                    if high > low:
                        covered += high - low
                        reach = high
            totals[name] = totals.get(name, 0.0) + covered
    return totals


# LEAST SQUARES
def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[index][:] + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            raise CheckError("the fit is singular: some layer has no wire")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def fit(samples, terms, target):
    normal = [[0.0] * len(terms) for _ in terms]
    right = [0.0] * len(terms)
    for sample in samples:
        values = [sample[term] for term in terms]
        for row, value in enumerate(values):
            if value:
                right[row] += value * sample[target]
                for column, other in enumerate(values):
                    normal[row][column] += value * other
    return dict(zip(terms, solve(normal, right)))


def main():
    arguments = argparse.ArgumentParser(description="Per-layer R and C of the flow's estimate against OpenRCX.")
    arguments.add_argument("database", nargs="?", default=str(RESULTS / "6_final.odb"))
    arguments.add_argument("--estimate", help="set_layer_rc file in force (default: the flow's set-up, else the kit's)")
    arguments.add_argument("--fold", default=str(ROOT / "flow/via_capacitance_fit.tcl"),
                           help="global route's layer RC with the via C folded in (default: the flow's)")
    arguments.add_argument("--data", action="append",
                           help="per-net table from an earlier run, in place of extraction; given more than once, "
                           "the tables of several routed passes are fitted together")
    arguments.add_argument("--data-source", help="the routed database that the --data table was extracted from, "
                           "named in the written fit")
    arguments.add_argument("--bound-pct", type=float, default=5.0)
    arguments.add_argument("--bootstrap", type=int, default=0, metavar="N",
                           help="also show each layer's C fit spread over N resamples of the nets (seed 1)")
    arguments.add_argument("--write", help="write the fitted values as set_layer_rc commands")
    arguments.add_argument("--refit", nargs="+", metavar="LAYER", choices=CHECKED,
                           help="write only these layers from this data, and the other layers and set_wire_rc "
                           "-signal as they are in the estimate in force")
    arguments.add_argument("--m7", choices=("environment", "pooled", "lone"), default="environment",
                           help="write M7's C at its neighbour share (default), from the pooled fit that judges it, "
                           "or as a wire with no other net on the adjacent track")
    arguments.add_argument("--work", default=str(CHECKS / "layer_rc"))
    options = arguments.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # ESTIMATE IN FORCE
    estimate_path = Path(options.estimate) if options.estimate else ROOT / "build/tech/layer_rc.tcl"
    if not options.estimate and not estimate_path.is_file():
        estimate_path = KIT / "setRC.tcl"
    estimate = read_estimate(estimate_path)
    print(f"estimate: {estimate_path}")
    fold_path = Path(options.fold)
    fold_source, fold_wire, fold_values = read_fold(fold_path)
    print(f"global route's fold file: {fold_path}, written from {fold_source}")

    # PER-NET TABLE
    columns = ["net", "resistance_ohm", "capacitance_ff"] + WIRE_LAYERS + CUT_LAYERS + [NEIGHBOUR_COLUMN]
    if options.data:
        samples = []
        for table in options.data:
            with open(require(table, "net table")) as handle:
                samples += [{key: (value if key == "net" else float(value)) for key, value in row.items()}
                            for row in csv.DictReader(handle, delimiter="\t")]
        source = " and ".join(options.data)
        if options.data_source:
            source = options.data_source
    else:
        require(options.database, "routed database")
        extract(options.database, work)
        parasitics = read_spef(work / "extracted.spef")
        # Clock nets are left out: their wires follow non-default rules and set_wire_rc -clock.
        wires, clock_nets = read_def(work / "routed.def")
        print(f"clock and non-default nets left out: {clock_nets}")
        samples = []
        for net, lengths in wires.items():
            if net in parasitics:
                samples.append({"net": net, "resistance_ohm": parasitics[net][0],
                                "capacitance_ff": parasitics[net][1], **lengths})
        with open(work / "nets.tsv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, columns, delimiter="\t")
            writer.writeheader()
            writer.writerows(samples)
        source = options.database
    if not options.data_source:
        source = os.path.relpath(os.path.abspath(source), ROOT)
    if not samples:
        raise CheckError(f"no routed net with parasitics in {source}")

    # FIT
    # Net R is wire plus vias, net C is wire to ground and neighbours; both are fitted over every net.
    used = [layer for layer in WIRE_LAYERS + CUT_LAYERS if any(sample[layer] for sample in samples)]
    resistance = fit(samples, used, "resistance_ohm")
    capacitance = fit(samples, used, "capacitance_ff")
    totals = {layer: sum(sample[layer] for sample in samples) for layer in WIRE_LAYERS}
    print(f"nets: {len(samples)} from {source}")

    # SET-UP IN FORCE
    bound = options.bound_pct
    misses = []

    def percent(estimated, fitted):
        return 100.0 * (estimated - fitted) / fitted

    # One row a layer, judged on the errors that errors_of gives and printed by row_of.
    def judge_layers(label, errors_of, row_of):
        for layer in CHECKED:
            if totals[layer] < MIN_LAYER_LENGTH_UM:
                print(f"{layer:5} {totals[layer]:>10.0f} um of wire, too little to fit  FAIL")
                misses.append(f"{label} {layer}")
                continue
            errors = errors_of(layer)
            verdict = "pass" if all(abs(value) <= bound for value in errors) else "FAIL"
            if verdict != "pass":
                misses.append(f"{label} {layer}")
            print(f"{row_of(layer, errors)}  {verdict}")

    print("judged: the set-up in force, R and C per layer, against the extraction fit")
    print(f"{'layer':5} {'wire um':>10} {'est ohm/um':>11} {'fit ohm/um':>11} {'R err %':>8} "
          f"{'est fF/um':>10} {'fit fF/um':>10} {'C err %':>8}  result")
    judge_layers("set-up",
                 lambda layer: [percent(estimate[layer][0], resistance[layer]),
                                percent(estimate[layer][1], capacitance[layer])],
                 lambda layer, errors: f"{layer:5} {totals[layer]:>10.0f} {estimate[layer][0]:>11.2f} "
                                       f"{resistance[layer]:>11.2f} {errors[0]:>8.1f} {estimate[layer][1]:>10.4f} "
                                       f"{capacitance[layer]:>10.4f} {errors[1]:>8.1f}")

    # GLOBAL ROUTE
    # The fold must come from the set-up in force, else global route reads other values than those
    # judged above. Its recorded wire R and C and the R that it sets are judged on their own all the same.
    stale = []
    for layer in CHECKED:
        for index, quantity in enumerate(("R", "C")):
            recorded, set_up = fold_wire[layer][index], estimate[layer][index]
            if abs(recorded - set_up) > 1e-6 * abs(set_up):
                stale.append(f"{layer} {quantity} {recorded:.6g} recorded, {set_up:.6g} set")
    if stale:
        print(f"fold file's wire R and C against the set-up in force: FAIL, folded from other values ({', '.join(stale)})")
        misses.append("fold file not written from the set-up in force")
    else:
        print("fold file's wire R and C against the set-up in force: pass, equal on M2 to M7")
    print("judged: global route's R and C per layer against the extraction fit, that is the wire R and C that the "
          "fold file records and the R that it sets (its C carries the via C and is shown, not judged)")
    print(f"{'layer':5} {'wire ohm/um':>11} {'set ohm/um':>11} {'fit ohm/um':>11} {'R err %':>8} {'set R err %':>11} "
          f"{'wire fF/um':>10} {'fit fF/um':>10} {'C err %':>8} {'set fF/um':>10}  result")
    judge_layers("global route",
                 lambda layer: [percent(fold_wire[layer][0], resistance[layer]),
                                percent(fold_values[layer][0], resistance[layer]),
                                percent(fold_wire[layer][1], capacitance[layer])],
                 lambda layer, errors: f"{layer:5} {fold_wire[layer][0]:>11.2f} {fold_values[layer][0]:>11.2f} "
                                       f"{resistance[layer]:>11.2f} {errors[0]:>8.1f} {errors[1]:>11.1f} "
                                       f"{fold_wire[layer][1]:>10.4f} {capacitance[layer]:>10.4f} {errors[2]:>8.1f} "
                                       f"{fold_values[layer][1]:>10.4f}")

    # M7 ENVIRONMENT
    # C is fitted again with M7's neighbour length as a term of its own, and M7's value is taken at
    # the share of neighbours that its wires have in this data. The pooled fit above stays the judge.
    environment = None
    neighbours = all(NEIGHBOUR_COLUMN in sample for sample in samples)
    if not neighbours:
        print(f"M7 environment: the table has no {NEIGHBOUR_COLUMN} column, so it is not shown")
    elif totals[NEIGHBOUR_LAYER] > 0:
        share = sum(sample[NEIGHBOUR_COLUMN] for sample in samples) / totals[NEIGHBOUR_LAYER]
        alone = split = 0.0
        if share > 0:
            split_fit = fit(samples, used + [NEIGHBOUR_COLUMN], "capacitance_ff")
            alone, split = split_fit[NEIGHBOUR_LAYER], split_fit[NEIGHBOUR_COLUMN]
        else:
            alone = capacitance[NEIGHBOUR_LAYER]
        environment = alone + split * share
        error = 100.0 * (estimate[NEIGHBOUR_LAYER][1] - environment) / environment
        print(f"M7 environment: {share:.3f} neighbours per micron; C {alone:.4f} fF/um alone and {split:+.4f} "
              f"per micron of neighbour, {environment:.4f} at this share (estimate {error:+.1f}%), shown and not judged")

    # SPREAD OF THE FIT
    # The nets are drawn again with replacement and C is fitted on each draw; the standard deviation
    # of a layer's C over the draws shows how far the fit itself can move on that layer. Shown, not judged.
    if options.bootstrap > 1:
        draws = random.Random(1)
        spread = {layer: [] for layer in CHECKED if layer in capacitance}
        if environment is not None and split:
            spread["M7 at its neighbour share"] = []
        for _ in range(options.bootstrap):
            drawn_samples = [draws.choice(samples) for _ in samples]
            drawn = fit(drawn_samples, used, "capacitance_ff")
            for layer in CHECKED:
                if layer in spread:
                    spread[layer].append(drawn[layer])
            if "M7 at its neighbour share" in spread:
                drawn = fit(drawn_samples, used + [NEIGHBOUR_COLUMN], "capacitance_ff")
                drawn_share = (sum(sample[NEIGHBOUR_COLUMN] for sample in drawn_samples)
                               / sum(sample[NEIGHBOUR_LAYER] for sample in drawn_samples))
                spread["M7 at its neighbour share"].append(drawn[NEIGHBOUR_LAYER] + drawn[NEIGHBOUR_COLUMN] * drawn_share)
        parts = []
        for layer, values in spread.items():
            mean = sum(values) / len(values)
            deviation = (sum((value - mean) ** 2 for value in values) / (len(values) - 1)) ** 0.5
            parts.append(f"{layer} {100.0 * deviation / mean:.1f}%")
        print(f"C fit spread over {options.bootstrap} draws of the nets, shown and not judged: {', '.join(parts)}")
    vias = [f"{layer} {resistance[layer]:.1f}" for layer in CUT_LAYERS if layer in resistance]
    print(f"via resistance fit, ohm: {', '.join(vias)}")

    # PLACEMENT AVERAGE
    # Placement reads one set_wire_rc -signal for every layer; it is judged against the fit weighted
    # by routed length, and written with the fit.
    fitted = [layer for layer in CHECKED if layer in resistance]
    length = sum(totals[layer] for layer in fitted)
    mean_r = mean_c = None
    if length > 0:
        mean_r = sum(resistance[layer] * totals[layer] for layer in fitted) / length
        mean_c = sum(capacitance[layer] * totals[layer] for layer in fitted) / length
    if "signal" not in estimate or mean_r is None:
        print(f"judged: placement's set_wire_rc -signal, which {estimate_path} does not set or the fit cannot "
              "weigh  FAIL")
        misses.append("placement")
    else:
        errors = [percent(estimate["signal"][0], mean_r), percent(estimate["signal"][1], mean_c)]
        verdict = "pass" if all(abs(value) <= bound for value in errors) else "FAIL"
        if verdict != "pass":
            misses.append("placement")
        print(f"judged: placement's set_wire_rc -signal against the fit weighted by routed length on M2 to M7: "
              f"{estimate['signal'][0]:.2f} ohm/um against {mean_r:.2f} ({errors[0]:+.1f}%), "
              f"{estimate['signal'][1]:.4f} fF/um against {mean_c:.4f} ({errors[1]:+.1f}%)  {verdict}")

    # FITTED SET-UP
    # M7 is written at its environment by default, since the pooled fit trades its few microns
    # against the V6 vias that end every M7 wire. Where the two differ by more than the bound on the
    # same data, the environment value fails the judge on the very routing it came from, and --m7
    # pooled writes the judge's own value instead. With the set-up's M7 tracks at twice the kit's
    # pitch no wire has a neighbour on the adjacent track, and --m7 lone writes the lone-wire C.
    if options.write:
        refit = options.refit or CHECKED + ["signal"]
        pooled_m7 = options.m7 == "pooled"
        if NEIGHBOUR_LAYER in refit and environment is None and not pooled_m7:
            raise CheckError(f"M7's C at its neighbour share cannot be fitted from {source}: "
                             f"no {NEIGHBOUR_COLUMN} column or no M7 wire")
        kept = read_sources(estimate_path)
        values = {}
        for layer in CHECKED:
            if layer not in refit:
                values[layer] = estimate[layer]
            elif layer in resistance and layer == NEIGHBOUR_LAYER and options.m7 == "lone":
                values[layer] = (resistance[layer], alone)
            elif layer in resistance:
                at_environment = layer == NEIGHBOUR_LAYER and not pooled_m7
                values[layer] = (resistance[layer], environment if at_environment else capacitance[layer])
        signal = (mean_r, mean_c) if mean_r is not None else None
        if options.refit:
            if "signal" not in estimate:
                raise CheckError(f"{estimate_path} sets no set_wire_rc -signal to keep")
            signal = estimate["signal"]
        names = {}
        for layer in [layer for layer in CHECKED if layer in values] + ["signal"]:
            if layer not in refit:
                origin = kept[layer]
            elif layer == NEIGHBOUR_LAYER and options.m7 == "lone":
                origin = f"{source}, C of a lone M7 wire (no neighbour on the adjacent track)"
            elif layer == NEIGHBOUR_LAYER and not pooled_m7:
                origin = f"{source}, C at its {share:.3f} M7 neighbours per micron"
            elif layer == NEIGHBOUR_LAYER:
                origin = f"{source}, C from the pooled fit"
            else:
                origin = source
            names.setdefault(origin, []).append(layer)
        lines = ["# Written by scripts/layer_rc.py from OpenRCX extraction of the routed databases below; do not edit"]
        lines += [f"# {' '.join(layers)}: {origin}" for origin, layers in names.items()]
        for layer, (layer_r, layer_c) in values.items():
            lines.append(f"set_layer_rc -layer {layer} -resistance {layer_r / 1000.0:.5E} -capacitance {layer_c:.5E}")
        if signal is not None:
            lines.append(f"set_wire_rc -signal -resistance {signal[0] / 1000.0:.5E} -capacitance {signal[1]:.5E}")
        Path(options.write).write_text("\n".join(lines) + "\n")
        print(f"fitted values written to {options.write}")

    if misses:
        print(f"LAYER RC FAIL: {', '.join(misses)} (off by more than {bound:g}%, unfitted or not from the set-up in force)")
        return 1
    print(f"LAYER RC PASS: the set-up, global route's fold file and placement's set_wire_rc -signal within {bound:g}% "
          "on every layer")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"LAYER RC FAIL: {error}")
        sys.exit(2)
