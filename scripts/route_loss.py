import csv
import math
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"route_loss.py: ERROR: {message}")


def read_tsv(path):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as stream:
        rows = [line for line in stream if not line.startswith("#")]
    return list(csv.DictReader(rows, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


# WIRE LENGTH REPORT
def read_lengths(path, names):
    if not path.is_file():
        fail(f"missing {path}")
    layers = None
    lengths = {"grt:": {}, "drt:": {}}
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tool":
                layers = [field[:-3] for field in fields[5:] if field.endswith("_wl")]
                continue
            if fields[0] not in lengths or layers is None or len(fields) != 5 + len(layers):
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            per_layer = {layer: float(value) for layer, value in zip(layers, fields[5:])}
            lengths[fields[0]][plain(fields[1])] = {
                "length": float(fields[2]),
                "vias": int(fields[4]),
                "layers": per_layer,
            }
    for tool, table in lengths.items():
        missing = [name for name in names if name not in table]
        if missing:
            fail(f"{path}: no {tool[:-1]} length for {len(missing)} nets, first {missing[0]}")
    return lengths["grt:"], lengths["drt:"]


# LAYER RC
def read_layer_caps(paths):
    caps = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing {path}")
        found = 0
        for line in path.open():
            fields = line.split(";")[0].split()
            if fields[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in fields:
                caps[fields[2]] = float(fields[fields.index("-capacitance") + 1])
                found += 1
        if not found:
            fail(f"{path}: no set_layer_rc -layer line with a capacitance")
    return caps


def layer_cap(per_layer, caps, name):
    total = 0.0
    for layer, length in per_layer.items():
        if length <= 0:
            continue
        if layer not in caps:
            fail(f"net {name} has {length} um on {layer}, which the layer RC file gives no C")
        total += length * caps[layer]
    return total


# SPEF
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, names):
    if not path.is_file():
        fail(f"missing {path}")
    wanted = set(names)
    index = {}
    result = {}
    scale = {}
    coupling_entries = 0
    design = {"total": 0.0, "coupling": 0.0}

    def node(token):
        key, _, pin = token.partition(":")
        key = plain(index.get(key, key))
        return f"{key}:{pin}" if pin else key

    with path.open() as stream:
        section = None
        current = None
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in UNITS:
                    fail(f"{path} line {number}: unknown unit {line.strip()!r}")
                scale[fields[0][1]] = float(fields[1]) * UNITS[fields[2]]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    index[fields[0]] = fields[1].strip()
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                if "C" not in scale or "R" not in scale:
                    fail(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                fields = line.split()
                name = plain(index.get(fields[1], fields[1]))
                total = float(fields[2]) * scale["C"]
                design["total"] += total
                current = None
                if name in wanted:
                    current = {"total": total, "ground": 0.0, "coupling": 0.0,
                               "resistance": 0.0, "caps": {}, "resistors": [], "pins": {}}
                    result[name] = current
                section = "net"
                continue
            if line.startswith("*END"):
                current = None
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if section not in ("conn", "cap", "res"):
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "cap" and len(fields) == 4:
                design["coupling"] += float(fields[3]) * scale["C"]
            if current is None:
                continue
            if section == "conn":
                if fields[0] in ("*I", "*P") and len(fields) >= 3:
                    current["pins"][node(fields[1])] = fields[2]
                    continue
                fail(f"{path} line {number}: cannot parse connection {line.strip()!r}")
            elif section == "cap":
                if len(fields) == 3:
                    value = float(fields[2]) * scale["C"]
                    current["ground"] += value
                elif len(fields) == 4:
                    value = float(fields[3]) * scale["C"]
                    current["coupling"] += value
                    coupling_entries += 1
                else:
                    fail(f"{path} line {number}: cannot parse capacitance {line.strip()!r}")
                owner = node(fields[1])
                current["caps"][owner] = current["caps"].get(owner, 0.0) + value
            else:
                if len(fields) != 4:
                    fail(f"{path} line {number}: cannot parse resistance {line.strip()!r}")
                value = float(fields[3]) * scale["R"]
                current["resistance"] += value
                current["resistors"].append((node(fields[1]), node(fields[2]), value))
    missing = [name for name in names if name not in result]
    if missing:
        fail(f"{path}: no *D_NET for {len(missing)} path nets, first {missing[0]}")
    return result, coupling_entries, ratio(design["coupling"], design["total"])


# Coupling C is taken to ground, as the timer reads it, and every load pin carries the mean pin C
# of its net. Loops in the extracted network are cut where the search from the driver first
# closes them.
def sink_delay(net, name, driver, sink, path, load_cap):
    driver = driver.replace("/", ":") if driver not in net["pins"] else driver
    sink = sink.replace("/", ":") if sink not in net["pins"] else sink
    for pin in (driver, sink):
        if pin not in net["pins"]:
            fail(f"{path}: net {name} has no pin {pin}")
    neighbours = {}
    for first, second, value in net["resistors"]:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    parent = {driver: (None, 0.0)}
    order = [driver]
    for current in order:
        for other, value in neighbours.get(current, []):
            if other not in parent:
                parent[other] = (current, value)
                order.append(other)
    if sink not in parent:
        fail(f"{path}: net {name} has no resistor path from {driver} to {sink}")
    downstream = {key: net["caps"].get(key, 0.0) for key in order}
    for pin in net["pins"]:
        if pin != driver and pin in downstream:
            downstream[pin] += load_cap
    for key in reversed(order[1:]):
        downstream[parent[key][0]] += downstream[key]
    resistance = 0.0
    elmore = 0.0
    key = sink
    while parent[key][0] is not None:
        upper, value = parent[key]
        resistance += value
        elmore += value * downstream[key] * 1e-3
        key = upper
    return resistance, elmore


def ratio(numerator, denominator):
    return numerator / denominator if denominator > 0 else float("nan")


def mean(values):
    return sum(values) / len(values)


def layer_list(per_layer):
    total = sum(per_layer.values())
    if total <= 0:
        return "-"
    return ",".join(f"{layer}:{round(100 * value / total)}" for layer, value in per_layer.items()
                    if value >= 0.05 * total)


def weighted(nets, key):
    pairs = [(net["weight"], net[key]) for net in nets
             if net["weight"] > 0 and not math.isnan(net[key])]
    total = sum(weight for weight, _ in pairs)
    return sum(weight * value for weight, value in pairs) / total if total > 0 else float("nan")


CAUSES = {
    "gain_route": "routed length and layers",
    "gain_over_rc": "routed C above layer RC",
    "gain_short": "estimate C below its guides",
}


def cause(net):
    gain = net["routed_cap"] - net["estimate_cap"]
    cap_ratio = ratio(net["routed_cap"], net["estimate_cap"])
    if net["loss"] > 0 and net["wire_loss"] >= 0.5 * net["loss"] \
            and net["sink_r_ratio"] > cap_ratio:
        return "R to the sink"
    if gain <= max(1.0, 0.05 * net["estimate_cap"]):
        if net["slew_gain"] > 1.0:
            return "input slew, own C gain under 1 fF"
        return "no wire C gain"
    return CAUSES[max(CAUSES, key=lambda key: net[key])]


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: route_loss.py OUT_DIR SPEF")
    out_dir = Path(sys.argv[1])
    run = {row[0]: row[1] for row in
           (line.rstrip("\n").split("\t", 1) for line in (out_dir / "run.tsv").open()
            if not line.startswith("#"))}
    nets = {plain(row["net"]): row for row in read_tsv(out_dir / "nets.tsv")}
    stages = read_tsv(out_dir / "stages.tsv")
    paths = read_tsv(out_dir / "paths.tsv")
    path_total = len(paths)
    if path_total == 0 or not stages:
        fail("no paths or stages to compare")
    names = list(nets)
    estimate_lengths, routed_lengths = read_lengths(out_dir / "wire_length.csv", names)
    spef, coupling_entries, design_coupling = read_spef(Path(sys.argv[2]), names)
    estimate_spef, _, _ = read_spef(out_dir / "estimate.spef", names)
    # The via C file overrides the layer C as it does in the estimate.
    if "via_c" not in run:
        fail(f"{out_dir / 'run.tsv'} names no via C file")
    caps = read_layer_caps([Path(run["layer_rc"])]
                           + ([] if run["via_c"] == "none" else [Path(run["via_c"])]))

    # PER NET
    for stage in stages:
        stage["loss"] = float(stage["routed_stage_ps"]) - float(stage["estimate_stage_ps"])
        stage["wire_loss"] = float(stage["routed_wire_ps"]) - float(stage["estimate_wire_ps"])
        stage["slew_gain"] = (float(stage["routed_slew_in_ps"])
                              - float(stage["estimate_slew_in_ps"]))
        name = plain(stage["net"])
        driver = plain(stage["driver"])
        sink = plain(stage["sink"])
        load_cap = float(nets[name]["pin_cap_ff"]) / max(int(nets[name]["fanout"]), 1)
        stage["estimate_r"], stage["estimate_elmore"] = sink_delay(
            estimate_spef[name], name, driver, sink, "estimate.spef", load_cap)
        stage["routed_r"], stage["routed_elmore"] = sink_delay(
            spef[name], name, driver, sink, sys.argv[2], load_cap)
    for name, net in nets.items():
        own = [stage for stage in stages if plain(stage["net"]) == name]
        worst = max(own, key=lambda stage: stage["loss"])
        estimate = estimate_lengths[name]
        routed = routed_lengths[name]
        parasitics = spef[name]
        net.update({
            "paths": len({stage["path"] for stage in own}),
            "loss": worst["loss"],
            "wire_loss": worst["wire_loss"],
            "slew_gain": worst["slew_gain"],
            "estimate_sink_r": worst["estimate_r"],
            "routed_sink_r": worst["routed_r"],
            "estimate_elmore": worst["estimate_elmore"],
            "routed_elmore": worst["routed_elmore"],
            "loss_sum": sum(stage["loss"] for stage in own),
            "estimate_length": estimate["length"],
            "routed_length": routed["length"],
            "estimate_vias": estimate["vias"],
            "routed_vias": routed["vias"],
            "estimate_layers": layer_list(estimate["layers"]),
            "routed_layers": layer_list(routed["layers"]),
            "estimate_cap": float(net["estimate_wire_cap_ff"]),
            "routed_cap": float(net["routed_wire_cap_ff"]),
            "spef_cap": parasitics["total"],
            "coupling_share": ratio(parasitics["coupling"], parasitics["total"]),
            "resistance": parasitics["resistance"],
            "hpwl": float(net["hpwl_um"]),
        })
        net["length_ratio"] = ratio(net["routed_length"], net["estimate_length"])
        net["detour"] = ratio(net["routed_length"], net["hpwl"])
        net["estimate_per_micron"] = ratio(net["estimate_cap"], net["estimate_length"])
        net["routed_per_micron"] = ratio(net["routed_cap"], net["routed_length"])
        net["routed_ground_per_micron"] = ratio(parasitics["ground"], net["routed_length"])
        net["per_micron_ratio"] = ratio(net["routed_per_micron"], net["estimate_per_micron"])
        net["estimate_layer_cap"] = layer_cap(estimate["layers"], caps, name)
        net["routed_layer_cap"] = layer_cap(routed["layers"], caps, name)
        net["gain_route"] = net["routed_layer_cap"] - net["estimate_layer_cap"]
        net["gain_over_rc"] = net["routed_cap"] - net["routed_layer_cap"]
        net["gain_short"] = net["estimate_layer_cap"] - net["estimate_cap"]
        net["via_ratio"] = ratio(net["routed_vias"], net["estimate_vias"])
        net["sink_r_ratio"] = ratio(net["routed_sink_r"], net["estimate_sink_r"])
        net["weight"] = max(net["loss"], 0.0)
        net["cause"] = cause(net)
    ranked = sorted(nets.items(), key=lambda item: item[1]["loss"], reverse=True)

    # FULL NET TABLE
    columns = ["net", "class", "cell", "fanout", "paths", "loss", "wire_loss", "slew_gain",
               "loss_sum",
               "estimate_length", "routed_length", "length_ratio", "hpwl", "detour",
               "estimate_cap", "estimate_layer_cap", "routed_layer_cap", "routed_cap",
               "spef_cap", "gain_short", "gain_route", "gain_over_rc", "per_micron_ratio",
               "routed_ground_per_micron", "estimate_per_micron", "coupling_share",
               "estimate_vias", "routed_vias", "estimate_layers", "routed_layers", "resistance",
               "estimate_sink_r", "routed_sink_r", "estimate_elmore", "routed_elmore",
               "cause"]
    with (out_dir / "net_loss.tsv").open("w") as stream:
        stream.write("# generated by scripts/route_loss.py from route_loss.tcl's tables\n")
        stream.write("\t".join(columns) + "\n")
        for name, net in ranked:
            values = [name] + [net[column] for column in columns[1:]]
            stream.write("\t".join(f"{value:.4g}" if isinstance(value, float) else str(value)
                                   for value in values) + "\n")

    # SUMMARY
    estimate_slack = [float(path["estimate_slack_ps"]) for path in paths]
    routed_slack = [float(path["routed_slack_ps"]) for path in paths]
    arrival_loss = [float(path["routed_arrival_ps"]) - float(path["estimate_arrival_ps"])
                    for path in paths]
    required_gain = [float(path["routed_required_ps"]) - float(path["estimate_required_ps"])
                     for path in paths]
    lines = [
        "# generated by scripts/route_loss.py from route_loss.tcl's tables",
        f"database   {run['odb']}",
        f"spef       {run['spef']}",
        "estimate   the database's route guides (estimate_parasitics -global_routing)",
        f"layer RC   {run['layer_rc']}, via C {run['via_c']}",
        f"worst slack, estimate {float(run['estimate_wns_ps']):.1f} ps, "
        f"routed {float(run['routed_wns_ps']):.1f} ps",
        f"paths      {path_total} worst routed setup paths, one per endpoint; "
        f"{len(nets)} nets, {len(stages)} stages",
        f"mean slack, estimate {mean(estimate_slack):.1f} ps, routed {mean(routed_slack):.1f} ps, "
        f"loss {mean(estimate_slack) - mean(routed_slack):.1f} ps "
        f"(arrival {mean(arrival_loss):+.1f}, required {mean(required_gain):+.1f})",
        f"worst routed path, {paths[0]['startpoint']} to {paths[0]['endpoint']}: "
        f"estimate {estimate_slack[0]:.1f} ps, routed {routed_slack[0]:.1f} ps",
    ]
    if coupling_entries == 0:
        lines.append("coupling   the SPEF holds no coupling capacitors on these nets: "
                     "coupling share not measured")
    else:
        lines.append(f"coupling   {coupling_entries} coupling capacitors on these nets in the SPEF")
    spef_mismatch = [name for name, net in nets.items()
                     if abs(net["spef_cap"] - net["routed_cap"]) > 0.02 * max(net["spef_cap"], 1)]
    lines.append(f"check      timer's routed wire C against SPEF total: "
                 f"{len(spef_mismatch)} nets differ by more than 2%")
    estimate_mismatch = [name for name, net in nets.items()
                         if abs(estimate_spef[name]["total"] - net["estimate_cap"])
                         > 0.02 * max(net["estimate_cap"], 1)]
    lines.append(f"check      timer's estimated wire C against the estimate's SPEF: "
                 f"{len(estimate_mismatch)} nets differ by more than 2%")

    lines += ["", "TOP NETS BY STAGE DELAY LOST (worst stage through the net; ps, um, fF)", ""]
    rows = []
    for rank, (name, net) in enumerate(ranked[:20], 1):
        rows.append([rank, name, net["class"], net["cell"], net["fanout"], net["paths"],
                     f"{net['loss']:+.1f}", f"{net['wire_loss']:+.1f}",
                     f"{net['slew_gain']:+.1f}",
                     f"{net['estimate_length']:.1f}", f"{net['routed_length']:.1f}",
                     f"{net['length_ratio']:.2f}", f"{net['detour']:.2f}",
                     f"{net['estimate_cap']:.1f}", f"{net['estimate_layer_cap']:.1f}",
                     f"{net['routed_layer_cap']:.1f}", f"{net['routed_cap']:.1f}",
                     f"{net['coupling_share']:.2f}",
                     f"{net['estimate_vias']}/{net['routed_vias']}",
                     f"{net['estimate_sink_r']:.0f}", f"{net['routed_sink_r']:.0f}",
                     f"{net['estimate_elmore']:.1f}", f"{net['routed_elmore']:.1f}",
                     net["estimate_layers"], net["routed_layers"]])
    lines += table(["#", "net", "class", "driver", "fo", "paths", "loss", "wire", "slew_in",
                    "L_est", "L_rt", "L_ratio", "detour", "C_est", "C_rc_est", "C_rc_rt", "C_rt",
                    "cc_share", "vias", "R_est", "R_rt", "E_est", "E_rt", "layers_est(%)",
                    "layers_rt(%)"], rows)
    lines += ["", "loss is the stage's delay lost (driver input to the sink on the path), wire its "
              "part from the driver's output to the sink, slew_in the change of the slew at the "
              "driver's input. "
              "C_est and C_rt are the wire C that the timer read from the estimate and from the "
              "SPEF. C_rc_est and C_rc_rt are the estimate's C per micron (the layer RC file, raised "
              "by the via C file where one is read) times the guide and the routed length on "
              "each layer. R_est and R_rt are the resistance (ohm) from the "
              "driver to the path's sink in the estimate's and the routed parasitics, E_est and "
              "E_rt the Elmore delay (ps) to that sink, with coupling C to ground and the net's "
              "mean pin C at each load."]

    def group_row(label, members, loss):
        return [label, len(members), f"{loss:+.1f}", f"{round(100 * ratio(loss, mean_loss)):d}%",
                f"{sum(net['estimate_cap'] for net in members):.0f}",
                f"{sum(net['gain_short'] for net in members):+.0f}",
                f"{sum(net['gain_route'] for net in members):+.0f}",
                f"{sum(net['gain_over_rc'] for net in members):+.0f}",
                f"{weighted(members, 'length_ratio'):.2f}",
                f"{weighted(members, 'per_micron_ratio'):.2f}",
                f"{weighted(members, 'coupling_share'):.2f}",
                f"{weighted(members, 'detour'):.2f}",
                f"{weighted(members, 'via_ratio'):.2f}",
                f"{weighted(members, 'sink_r_ratio'):.2f}"]

    group_headers = ["nets", "loss/path", "share", "C_est", "dC_short", "dC_route", "dC_over_rc",
                     "L_ratio", "C/um_ratio", "cc_share", "detour", "via_ratio", "R_ratio"]
    mean_loss = sum(stage["loss"] for stage in stages) / path_total

    def grouped(key):
        rows = []
        for label in sorted({net[key] for net in nets.values()}):
            members = [net for net in nets.values() if net[key] == label]
            rows.append(group_row(label, members,
                                  sum(net["loss_sum"] for net in members) / path_total))
        rows.sort(key=lambda row: float(row[2]), reverse=True)
        return rows

    lines += ["", "LOSS BY NET CLASS (stage loss summed over the paths, per path; ps, fF)", ""]
    rows = grouped("class")
    rows.append(group_row("all", list(nets.values()), mean_loss))
    lines += table(["class"] + group_headers, rows)

    lines += ["", "LOSS BY CAUSE (each net's main cause; ps, fF)", ""]
    lines += table(["cause"] + group_headers, grouped("cause"))
    lines += ["", "A net's cause is R to the sink when its wire delay carries at least half of its "
              "stage loss and the resistance to the sink grew more than its wire C. Otherwise a "
              "wire C gain under 1 fF (or 5%) leaves the input slew when that grew by more than "
              "1 ps, and a larger gain is named by its largest part.",
              "The wire C gain C_rt - C_est splits into dC_short (C_rc_est - C_est, the "
              "estimate's C below its own guides at the layer RC), dC_route (C_rc_rt - C_rc_est, "
              "routed length and layers against the guides) and dC_over_rc (C_rt - C_rc_rt, "
              "routed C above the layer RC: vias, pin access and coupling above the fit's mean). "
              "Ratios are weighted by each net's worst stage loss; nets that lost no delay weigh "
              "nothing. cc_share is the SPEF's coupling C over the net's total C; the design's "
              f"nets average {design_coupling:.2f}."]

    # C ABOVE THE LAYER RC
    # The layer RC file carries C per micron of wire alone, so the C that the router's vias and pin
    # access add is fitted here over the path nets, against routed vias and routed length.
    samples = [(net["routed_vias"], net["routed_length"], net["gain_over_rc"])
               for net in nets.values()]
    a11 = sum(v * v for v, _, _ in samples)
    a12 = sum(v * length for v, length, _ in samples)
    a22 = sum(length * length for _, length, _ in samples)
    b1 = sum(v * c for v, _, c in samples)
    b2 = sum(length * c for _, length, c in samples)
    determinant = a11 * a22 - a12 * a12
    if determinant <= 0:
        fail("cannot fit the C above the layer RC: the path nets have no vias or no wire")
    per_via = (b1 * a22 - b2 * a12) / determinant
    per_micron = (a11 * b2 - a12 * b1) / determinant
    total = sum(c for _, _, c in samples)
    mean_gain = total / len(samples)
    residual = sum((c - per_via * v - per_micron * length) ** 2 for v, length, c in samples)
    spread = sum((c - mean_gain) ** 2 for _, _, c in samples)
    via_part = per_via * sum(v for v, _, _ in samples)
    over_rc = ratio(sum(net["routed_cap"] for net in nets.values()),
                    sum(net["routed_layer_cap"] for net in nets.values()))
    lines += ["", "C ABOVE THE LAYER RC, FITTED OVER THE PATH NETS", "",
              f"dC_over_rc = {per_via:.4f} fF per routed via + {per_micron:.4f} fF per routed um "
              f"(R2 {1 - residual / spread:.2f}, {len(samples)} nets)",
              f"of its {total:.0f} fF, {via_part:.0f} fF on the {sum(v for v, _, _ in samples)} "
              f"routed vias and {total - via_part:.0f} fF on the "
              f"{sum(length for _, length, _ in samples):.0f} um of routed wire",
              f"routed C over the layer RC at the routed length: {over_rc:.3f}"]

    text = "\n".join(lines) + "\n"
    (out_dir / "summary.txt").write_text(text)
    sys.stdout.write(text)


main()
