#!/usr/bin/env python3
"""Takes ABC's buffers out of the synthesized netlist, as global placement would.

usage: synthesis_buffers.py NETLIST [--report FILE] [--liberty FILE ...]
       synthesis_buffers.py NETLIST --check ABC_NETLIST

With timing-driven placement the flow removes every buffer before global placement
(remove_buffers) and buffers again with the wire known, so ABC's buffers never reach the
placed design. They are taken out here, so that the synthesized netlist and its count are what
placement starts from. A buffer that drives a port or is driven by one stays, since ports are
buffered by the flow on their own. With --liberty, the report also gives the area taken out, which
the floorplan check subtracts from synthesis's own area report. With --check, the netlist is compared
with ABC's: every pin of every instance left must read the net at the root of its old buffer chain,
bit by bit on bus pins.
"""
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\S+(?: )?) *\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\n|$)", re.M | re.S)
BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_\w+$")


def base(expression):
    return expression.split(" [")[0].split("[")[0]


def escaped(net):
    # an escaped identifier ends at white space
    return net + " " if net.startswith("\\") and " " not in net else net


def read_instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        found[match.group(2).strip()] = (match.group(1), {pin: expression.strip()
                                                          for pin, expression in PIN.findall(match.group(3))})
    return found


def bits(expression):
    if expression.startswith("{") and expression.endswith("}"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def check(netlist, abc_netlist):
    old = read_instances(abc_netlist.read_text())
    new = read_instances(netlist.read_text())
    source = {pins["Y"]: pins["A"] for name, (master, pins) in old.items() if name not in new}

    def root(net):
        while net in source:
            net = source[net]
        return net

    # An escaped identifier must end at white space, or the reader takes the bracket after it.
    differences = [f"escaped identifier not ended by white space: {token}"
                   for token in re.findall(r"\\\S+", netlist.read_text()) if token[-1] in ",)};"]
    for name, (master, pins) in new.items():
        if name not in old or old[name][0] != master:
            differences.append(f"{name} is not in ABC's netlist as {master}")
            continue
        for pin, expression in pins.items():
            before = [root(bit) for bit in bits(old[name][1].get(pin, ""))]
            if before != bits(expression):
                differences.append(f"{name}/{pin} reads {expression}, ABC's netlist {' '.join(before)}")
    if not old or not new:
        print("synthesis_buffers: MISS no instance read", file=sys.stderr)
        return 1
    for line in differences[:10]:
        print(f"synthesis_buffers: {line}")
    verdict = "MISS" if differences else "PASS"
    print(f"synthesis_buffers: {verdict} {len(old) - len(new)} buffers taken out, {len(differences)} pins differ "
          f"from ABC's netlist")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="+")
    parser.add_argument("--check", type=Path, metavar="ABC_NETLIST")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.netlist, arguments.check)

    text = arguments.netlist.read_text()
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: expression.strip() for pin, expression in PIN.findall(match.group(3))}
        instances.append((match.start(), match.end(), match.group(1), match.group(2).strip(), pins))
    if not instances:
        print(f"synthesis_buffers: no instance read from {arguments.netlist}", file=sys.stderr)
        return 1

    # PORTS AND ASSIGNS
    protected = set()
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in ("input", "output", "inout", "assign"):
            protected.update(re.findall(r"\\\S+|[A-Za-z_][\w$]*", line))

    # BUFFERS TO TAKE OUT
    # Each buffer's output net is replaced by its input net wherever it is read; a chain of
    # buffers resolves to the net at its root.
    source = {}
    removed = set()
    for _, _, master, name, pins in instances:
        if not BUFFER.match(master):
            continue
        net_in, net_out = pins.get("A", ""), pins.get("Y", "")
        if not net_in or not net_out or base(net_in) in protected or base(net_out) in protected:
            continue
        if re.search(r"[{}']", net_in + net_out):
            continue
        source[net_out] = net_in
        removed.add(name)

    def root(net):
        seen = 0
        while net in source:
            net = source[net]
            seen += 1
            if seen > len(source):
                raise RuntimeError(f"buffer loop at {net}")
        return net

    # A bus pin is a concatenation of single bits, each resolved on its own.
    def resolved(expression):
        if expression.startswith("{") and expression.endswith("}"):
            bits = [bit.strip() for bit in expression[1:-1].split(",")]
            return "{ " + ", ".join(escaped(root(bit)) for bit in bits) + " }"
        return escaped(root(expression))

    # REWRITE
    kinds = collections.Counter()
    pieces = []
    position = 0
    for start, end, master, name, pins in instances:
        pieces.append(text[position:start])
        block = text[start:end]
        if name in removed:
            kinds[master.split("_")[0]] += 1
            block = ""
        else:
            block = PIN.sub(lambda match: f".{match.group(1)}({resolved(match.group(2).strip())})", block)
        pieces.append(block)
        position = end
    pieces.append(text[position:])
    arguments.netlist.write_text("".join(pieces))

    areas = {}
    for liberty in arguments.liberty or []:
        opener = gzip.open if liberty.suffix == ".gz" else open
        with opener(liberty, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    masters = collections.Counter(master for _, _, master, name, _ in instances if name in removed)
    unknown = sorted(master for master in masters if master not in areas)
    if arguments.liberty and unknown:
        print(f"synthesis_buffers: no area for {' '.join(unknown)} in the Liberty given", file=sys.stderr)
        return 1
    area = sum(areas[master] * count for master, count in masters.items()) if arguments.liberty else None

    left = sum(1 for _, _, master, _, _ in instances if BUFFER.match(master)) - len(removed)
    summary = (f"synthesis_buffers: {len(instances)} instances read, {len(removed)} of ABC's buffers taken out "
               f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), {left} kept at ports, "
               f"{len(instances) - len(removed)} instances left")
    if area is not None:
        summary += f"\nsynthesis_buffers: area taken out {area:.4f} um2"
    print(summary)
    if arguments.report:
        arguments.report.write_text(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
