#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from netlist import KIT, RESULTS, SPARE_PREFIX, CheckError, read_netlist, require

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes():
    sizes = {}
    for path in KIT.glob("lef/asap7sc7p5t_28_*.lef"):
        text = path.read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    return sizes


# Both readers return the logic's masters and the spare cells' masters apart, each as
# {master: (count, area)}.
def masters_of_netlist(path):
    sizes = lef_sizes()
    counts = ({}, {})
    for master, name, _ in read_netlist(path).instances:
        part = counts[name.startswith(SPARE_PREFIX)]
        part[master] = part.get(master, 0) + 1
    return tuple({name: (count, sizes.get(name)) for name, count in part.items()} for part in counts)


def masters_of_database(path):
    require(path, "database")
    script = Path(__file__).with_suffix(".tcl")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                            text=True, env={**os.environ, "VT_SHARE_DB": str(path), "VT_SHARE_SPARE_PREFIX": SPARE_PREFIX})
    masters = ({}, {})
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] in (["MASTER"], ["SPARE"]):
            masters[fields[0] == "SPARE"][fields[1]] = (int(fields[2]), float(fields[3]) * float(fields[4]))
    if result.returncode != 0 or not masters[0]:
        raise CheckError(f"openroad could not list the masters of {path}: {result.stderr.strip()[-300:]}")
    return masters


def flavors(masters):
    count = {flavor: 0 for flavor in FLAVORS.values()}
    area = {flavor: 0.0 for flavor in FLAVORS.values()}
    physical = 0
    other = []
    for name, (number, size) in masters.items():
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", name)
        if match is None:
            other.append(f"{name} x{number}")
            continue
        if PHYSICAL.match(name):
            physical += number
            continue
        if size is None:
            raise CheckError(f"no size for {name}")
        flavor = FLAVORS[match.group(1)]
        count[flavor] += number
        area[flavor] += number * size
    return count, area, physical, other


def main():
    arguments = argparse.ArgumentParser(description="Share of SLVT, LVT and RVT standard cells by count and area.")
    arguments.add_argument("design", nargs="?", default=str(RESULTS / "6_final.odb"),
                           help="netlist (.v) or database (.odb)")
    arguments.add_argument("--max-slvt-pct", type=float, default=28.0)
    options = arguments.parse_args()

    # MASTERS
    if options.design.endswith(".odb"):
        masters, spare_masters = masters_of_database(options.design)
    else:
        masters, spare_masters = masters_of_netlist(options.design)

    # FLAVORS
    # The share is that of the logic alone. Spare cells are counted apart, so that they neither
    # dilute nor add to it.
    count, area, physical, other = flavors(masters)
    cells = sum(count.values())
    if cells == 0:
        raise CheckError(f"{options.design} holds no standard cell")
    total_area = sum(area.values())
    spare_count, spare_area, _, spare_other = flavors(spare_masters)

    # REPORT
    print(f"{options.design}: {cells} standard cells, {total_area:.1f} um2; "
          f"{physical} taps, fillers and decaps and {len(other)} other masters left out")
    for name in other:
        print(f"  left out: {name}")
    spare_flavors = [f"{flavor} {spare_count[flavor]}" for flavor in ("LVT", "RVT", "SLVT", "SRAM") if spare_count[flavor]]
    spare_flavors += [f"other {name}" for name in spare_other]
    print(f"{sum(spare_count.values())} spare cells ({SPARE_PREFIX}*) counted apart, {sum(spare_area.values()):.1f} um2"
          + (f": {', '.join(spare_flavors)}" if spare_flavors else ""))
    print(f"{'flavor':6} {'cells':>8} {'cells %':>8} {'area um2':>10} {'area %':>7}")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavor:6} {count[flavor]:>8} {100 * count[flavor] / cells:>8.1f} "
              f"{area[flavor]:>10.1f} {100 * area[flavor] / total_area:>7.1f}")
    share = 100 * count["SLVT"] / cells
    if share > options.max_slvt_pct:
        print(f"VT SHARE FAIL: SLVT is {share:.1f}% of cells, limit {options.max_slvt_pct:g}%")
        return 1
    print(f"VT SHARE PASS: SLVT is {share:.1f}% of cells, limit {options.max_slvt_pct:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"VT SHARE FAIL: {error}")
        sys.exit(2)
