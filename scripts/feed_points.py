#!/usr/bin/env python3
"""Writes sign-off's supply feed points for the L of a given box into signoff/dorris_iq.toml.

usage: feed_points.py --box SIDE [--check]
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIGURATION = ROOT / "signoff/dorris_iq.toml"

# BUMPS AND STRAPS
# The chip's bumps lie on a 50 um lattice for each rail, in rows at y = 10, 60, 110 and 160 um,
# VDD and VSS 25 um apart along a row. A 16 um pad lands on every M9 strap of its rail that lies
# wholly under it. The M9 straps are 2.0 um wide every 6.48 um (flow/pdn.tcl), centred at
# x = 7.2 um and 3.96 um plus a multiple of the pitch.
ROWS = [10, 60, 110, 160]
COLUMNS = {"VDD": [26, 76, 126], "VSS": [51, 101, 151]}
STRAP_START = {"VDD": 7.2, "VSS": 3.96}
STRAP_PITCH = 6.48
STRAP_WIDTH = 2.0
PAD = 16.0
POINT_OFFSETS = [-6.0, -2.0, 2.0, 6.0]


def inside_l(box, low_x, low_y, high_x, high_y):
    half = box / 2
    if low_x < 0 or low_y < 0 or high_x > box or high_y > box:
        return False
    return high_x <= half or high_y <= half


def feed_points(box):
    points = {}
    bumps = {}
    for rail, columns in COLUMNS.items():
        points[rail] = []
        bumps[rail] = 0
        for y in ROWS:
            for x in columns:
                if not inside_l(box, x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2):
                    continue
                bumps[rail] += 1
                straps = []
                centre = STRAP_START[rail]
                while centre - STRAP_WIDTH / 2 < x + PAD / 2:
                    if centre - STRAP_WIDTH / 2 >= x - PAD / 2 and centre + STRAP_WIDTH / 2 <= x + PAD / 2:
                        straps.append(centre)
                    centre = round(centre + STRAP_PITCH, 4)
                for strap in sorted(straps, reverse=True):
                    points[rail] += [(strap, y + offset) for offset in POINT_OFFSETS]
    return points, bumps


def toml_lines(rail, points):
    lines = [f"sources.{rail} = ["]
    for start in range(0, len(points), 4):
        group = points[start:start + 4]
        lines.append("  " + " ".join(f'["M9", {x:.2f}, {y:.2f}],' for x, y in group))
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--box", type=float, required=True, help="side of the L's bounding box in um")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
    arguments = parser.parse_args()

    points, bumps = feed_points(arguments.box)
    text = CONFIGURATION.read_text()
    new_text = text
    for rail in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{rail} = \[\n.*?^\]", re.M | re.S)
        if not pattern.search(new_text):
            print(f"feed_points: {CONFIGURATION} has no sources.{rail} list", file=sys.stderr)
            return 1
        new_text = pattern.sub(lambda _: toml_lines(rail, points[rail]), new_text)
    summary = f"box {arguments.box} um: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps"
    if arguments.check:
        if new_text != text:
            print(f"feed_points: MISS {CONFIGURATION} does not hold the feed points of the {summary}")
            return 1
        print(f"feed_points: {CONFIGURATION} holds the feed points of the {summary}")
        return 0
    CONFIGURATION.write_text(new_text)
    print(f"feed_points: wrote the feed points of the {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
