#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

# Feed points closer than this belong to one bump (points lie 4 um apart along a strap, straps
# 6.48 um apart, bumps 50 um apart).
BUMP_REACH = 10.0
PROFILE_STEP = 4.0


def fail(message):
    print(f"DROP MAP FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# CONFIGURATION
def read_configuration(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    limit = configuration.get("limits", {}).get("ir_drop_pct")
    include = configuration.get("include")
    if limit is None and include:
        included = ROOT / include
        if not included.is_file():
            fail(f"{included}, included by {path}, is missing")
        with open(included, "rb") as handle:
            limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail(f"{path} and its include give no limits.ir_drop_pct")

    sources = configuration.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{path} has no power.sources")
    feeds = {}
    for rail, points in sources.items():
        if not points:
            fail(f"power.sources.{rail} in {path} is empty")
        feeds[rail] = []
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) or not all(isinstance(value, (int, float))
                                                                           for value in point[1:]):
                fail(f"power.sources.{rail} in {path} has an entry that is not [layer, x, y]: {point}")
            feeds[rail].append((point[0], float(point[1]), float(point[2])))
    return feeds, float(limit)


# SIGN-OFF'S RUN
def read_run_script(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not volts or not sources:
        fail(f"{path} sets no ::so::volts or no ::so::sources")
    points = set()
    for layer, x0, y0, x1, y1 in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                            sources.group(1)):
        points.add((layer, (int(x0) + int(x1)) // 2, (int(y0) + int(y1)) // 2))
    if not points:
        fail(f"{path} lists no source boxes")
    return float(volts.group(1)), points


def printed_value(text):
    mantissa = text.lower().split("e")[0]
    digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
    exponent = int(text.lower().split("e")[1]) if "e" in text.lower() else 0
    return float(text), 0.5 * 10.0 ** (exponent - digits)


def read_log(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    found = {}
    for key, label, unit in [("supply", "Supply voltage", "V"), ("worst", "Worstcase IR drop", "V"),
                             ("percent", "Percentage drop", "%")]:
        match = re.search(rf"^{label}\s*:\s*(\S+) {unit}$", text, re.M)
        if not match:
            fail(f"{path} has no '{label}' line")
        try:
            found[key] = printed_value(match.group(1))
        except ValueError:
            fail(f"{path}: '{label}' is not parsed: {match.group(1)}")
    return found


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} is missing")
    names, layers, xs, ys, volts = [], [], [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        if len(header) != 6 or header[0] != "Instance" or header[5] != "Voltage":
            fail(f"{path} line 1 is not Instance,Terminal,Layer,X,Y,Voltage: {','.join(header)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {number} is not parsed: {','.join(row)}")
            names.append(row[0])
            layers.append(row[2])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        fail(f"{path} holds no nodes")
    return names, np.array(layers), np.array(xs), np.array(ys), np.array(volts)


# LAYOUT
def read_macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        if not lef.is_file():
            fail(f"{lef} is missing")
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no MACRO with a SIZE in {', '.join(map(str, lefs))}")
    return sizes


def read_def(path, sizes):
    if not path.is_file():
        fail(f"{path} is missing")
    scale, outline, macros = 1000.0, None, []
    statement, in_components = "", False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                outline = list(zip(values[0::2], values[1::2]))
                if len(outline) == 2:
                    (x0, y0), (x1, y1) = outline
                    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[2] not in sizes:
                    continue
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not placed:
                    continue
                width, height = sizes[words[2]]
                if placed.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
                macros.append((words[1].replace("\\", ""), (x, y, x + width, y + height)))
    if outline is None:
        fail(f"{path} has no DIEAREA")
    return outline, macros


def inside_polygon(polygon, xs, ys):
    inside = np.zeros(np.shape(xs), dtype=bool)
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if y0 == y1:
            continue
        crosses = (ys >= min(y0, y1)) & (ys < max(y0, y1))
        at = x0 + (ys - y0) * (x1 - x0) / (y1 - y0)
        inside ^= crosses & (xs < at)
    return inside


# The inner corner of an L whose upper-right quarter is cut away, else None.
def notch_corner(polygon):
    xs, ys = [x for x, _ in polygon], [y for _, y in polygon]
    inner = [(x, y) for x, y in polygon if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(inner) != 1 or (max(xs), max(ys)) in polygon:
        return None
    return inner[0]


def region_of(x, y, notch):
    if notch is None:
        return "die"
    if x >= notch[0] and y >= notch[1]:
        return "notch"
    if y >= notch[1]:
        return "upper-left arm"
    if x >= notch[0]:
        return "lower-right arm"
    return "lower-left corner"


def group_bumps(points):
    groups = []
    for point in points:
        near = [group for group in groups if any(math.dist(point, other) <= BUMP_REACH for other in group)]
        merged = [point] + [member for group in near for member in group]
        groups = [group for group in groups if group not in near] + [merged]
    return groups


# PICTURE
# 5 x 7 font for ASCII 32 to 126, five column bytes a glyph, bit 0 at the top.
FONT = (
    "000000000000005f00000007000700147f147f14242a7f2a12231308646236495522500005030000001c2241000041221c00"
    "082a1c2a0808083e080800503000000808080808006060000020100804023e5149453e00427f400042615149462141454b31"
    "1814127f1027454545393c4a49493001710905033649494936064949291e0036360000005636000008142241001414141414"
    "00412214080201510906324979413e7e1111117e7f494949363e414141227f4141221c7f494949417f090909013e4149497a"
    "7f0808087f00417f41002040413f017f081422417f404040407f020c027f7f0408107f3e4141413e7f090909063e4151215e"
    "7f09192946464949493101017f01013f4040403f1f2040201f3f4038403f631408146307087008076151494543007f414100"
    "02040810200041417f0004020102044040404040000102040020545454787f484444383844444420384444487f3854545418"
    "087e0901020c5252523e7f0804047800447d40002040443d007f1028440000417f40007c041804787c080404783844444438"
    "7c14141408081414187c7c080404084854545420043f4440203c4040207c1c2040201c3c4030403c44281028440c5050503c"
    "4464544c44000836410000007f000000413608000804081008"
)


def glyph(character):
    index = ord(character) - 32
    if not 0 <= index < len(FONT) // 10:
        index = ord("?") - 32
    return [int(FONT[index * 10 + 2 * column:index * 10 + 2 * column + 2], 16) for column in range(5)]


def draw_text(image, x, y, text, scale=2, colour=(0, 0, 0)):
    for offset, character in enumerate(text):
        for column, bits in enumerate(glyph(character)):
            for row in range(7):
                if bits >> row & 1:
                    left = x + (offset * 6 + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = colour


def text_width(text, scale=2):
    return len(text) * 6 * scale


def draw_line(image, start, end, colour, width=1, dash=0):
    (x0, y0), (x1, y1) = start, end
    steps = max(int(max(abs(x1 - x0), abs(y1 - y0))), 1)
    for step in range(steps + 1):
        if dash and (step // dash) % 2:
            continue
        x = round(x0 + (x1 - x0) * step / steps)
        y = round(y0 + (y1 - y0) * step / steps)
        image[max(y - width // 2, 0):y + (width + 1) // 2, max(x - width // 2, 0):x + (width + 1) // 2] = colour


def draw_ring(image, centre, radius, width, colour):
    height, size = image.shape[:2]
    rows, columns = np.ogrid[:height, :size]
    distance = np.hypot(columns - centre[0], rows - centre[1])
    image[(distance >= radius - width / 2) & (distance <= radius + width / 2)] = colour


VIRIDIS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
           (1.0, (253, 231, 37))]


def colour_of(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    stops = np.array([stop for stop, _ in VIRIDIS])
    return np.stack([np.interp(fraction, stops, [colour[channel] for _, colour in VIRIDIS])
                     for channel in range(3)], axis=-1).astype(np.uint8)


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, rail, grid, limit_mv, supply, outline, macros, feeds, worst, nearest, bin_size):
    worst_bins, counts, inside, x_bins, y_bins = grid
    cell = 6
    left, top, right, bottom = 64, 72, 112, 52
    width, height = left + x_bins * cell + right, top + y_bins * cell + bottom
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return left + x / bin_size * cell, top + y_bins * cell - y / bin_size * cell

    # MAP
    colours = colour_of(worst_bins / limit_mv)
    colours[worst_bins > limit_mv] = (200, 0, 0)
    colours[inside & (counts == 0)] = (215, 215, 215)
    colours[~inside] = (255, 255, 255)
    tiles = np.repeat(np.repeat(colours.transpose(1, 0, 2)[::-1], cell, axis=0), cell, axis=1)
    image[top:top + y_bins * cell, left:left + x_bins * cell] = tiles

    for _, (x0, y0, x1, y1) in macros:
        corners = [pixel(x0, y0), pixel(x0, y1), pixel(x1, y1), pixel(x1, y0)]
        for start, end in zip(corners, corners[1:] + corners[:1]):
            draw_line(image, start, end, (0, 0, 0))
    corners = [pixel(x, y) for x, y in outline]
    for start, end in zip(corners, corners[1:] + corners[:1]):
        draw_line(image, start, end, (0, 0, 0), width=2)

    draw_line(image, pixel(worst[0], worst[1]), pixel(nearest[0], nearest[1]), (255, 255, 255), width=2, dash=4)
    for _, x, y in feeds:
        cx, cy = (round(value) for value in pixel(x, y))
        image[cy - 3:cy + 4, cx - 3:cx + 4] = (0, 0, 0)
        image[cy - 2:cy + 3, cx - 2:cx + 3] = (255, 255, 255)
    centre = pixel(worst[0], worst[1])
    draw_ring(image, centre, 9, 3, (255, 255, 255))
    draw_ring(image, centre, 9, 1.2, (220, 0, 0))

    # AXES
    x_max, y_max = x_bins * bin_size, y_bins * bin_size
    for value in range(0, int(max(x_max, y_max)) + 1, 40):
        if value <= x_max:
            px, py = pixel(value, 0)
            draw_line(image, (px, py + 2), (px, py + 6), (0, 0, 0))
            draw_text(image, round(px - text_width(str(value)) / 2), round(py + 10), str(value))
        if value <= y_max:
            px, py = pixel(0, value)
            draw_line(image, (px - 6, py), (px - 2, py), (0, 0, 0))
            draw_text(image, round(px - 10 - text_width(str(value))), round(py - 7), str(value))
    draw_text(image, left + x_bins * cell // 2 - text_width("x (um)") // 2, height - 20, "x (um)")
    draw_text(image, 4, top - 24, "y (um)")

    # COLOUR BAR
    bar_left = left + x_bins * cell + 14
    for row in range(y_bins * cell):
        image[top + row, bar_left:bar_left + 14] = colour_of(1.0 - row / (y_bins * cell))
    step = supply * 10.0
    for index in range(int(limit_mv / step + 1e-6) + 1):
        value = index * step
        py = round(top + y_bins * cell - value / limit_mv * y_bins * cell)
        draw_line(image, (bar_left + 14, py), (bar_left + 18, py), (0, 0, 0))
        draw_text(image, bar_left + 22, py - 7, f"{value:.0f}")
        draw_text(image, bar_left + 22 + text_width("00 "), py - 7, f"{index}%", colour=(110, 110, 110))
    draw_text(image, bar_left - 2, top - 24, "mV")

    # TITLE AND KEY
    draw_text(image, left, 8, f"{rail} static drop, worst M1 node per {bin_size:g} um bin")
    draw_text(image, left, 28, f"worst {worst[2]:.2f} mV, {worst[3]:.2f}%, at {worst[0]:.2f}, {worst[1]:.2f}")
    notch = notch_corner(outline)
    if notch is not None:
        key_x, key_y = (round(value) for value in pixel(notch[0] + 6, y_max - 6))
        keys = [("feed point", "feed"), ("worst node", "worst"), ("nearest feed", "line"), ("RAM", "ram"),
                ("no M1 node", "empty"), (f"above {limit_mv / supply / 10:g}%", "over")]
        for row, (label, kind) in enumerate(keys):
            y = key_y + row * 22
            if kind == "feed":
                image[y + 3:y + 10, key_x + 3:key_x + 10] = (0, 0, 0)
                image[y + 4:y + 9, key_x + 4:key_x + 9] = (255, 255, 255)
            elif kind == "worst":
                draw_ring(image, (key_x + 6, y + 6), 6, 1.5, (220, 0, 0))
            elif kind == "line":
                draw_line(image, (key_x, y + 6), (key_x + 14, y + 6), (0, 0, 0), width=2, dash=4)
            elif kind == "ram":
                image[y:y + 13, key_x:key_x + 14] = (0, 0, 0)
                image[y + 1:y + 12, key_x + 1:key_x + 13] = (255, 255, 255)
            else:
                image[y:y + 13, key_x:key_x + 14] = (215, 215, 215) if kind == "empty" else (200, 0, 0)
            draw_text(image, key_x + 22, y, label)
    write_png(path, image)


# ANALYSIS
def analyse(rail, folder, feeds, limit, outline, macros, bin_size):
    volts, run_points = read_run_script(folder / f"{rail}.tcl")
    log = read_log(folder / f"{rail}.log")
    names, layers, xs, ys, node_volts = read_voltages(folder / f"{rail}.voltage.csv")

    configured = {(layer, round(x * 1000), round(y * 1000)) for layer, x, y in feeds}
    if configured != run_points:
        fail(f"{rail}: the run was fed at {len(run_points)} points and the configuration lists {len(configured)}, "
             f"{len(configured ^ run_points)} of them differ")

    bottom = layers == "M1"
    if not bottom.any():
        fail(f"{folder / (rail + '.voltage.csv')} has no M1 node")
    ground = log["supply"][0] == 0.0
    drops = (node_volts * 1000.0) if ground else (volts - node_volts) * 1000.0
    index = int(np.argmax(np.where(bottom, drops, -np.inf)))
    worst_mv = float(drops[index])
    worst_pct = worst_mv / (volts * 10.0)

    logged, tolerance = log["worst"]
    if abs(worst_mv / 1000.0 - logged) > tolerance + 1e-9:
        fail(f"{rail}: the csv's worst drop {worst_mv:.3f} mV is not the log's {logged * 1000:.2f} mV")
    logged, tolerance = log["percent"]
    if abs(worst_pct - logged) > tolerance + 1e-9:
        fail(f"{rail}: the csv's worst drop {worst_pct:.3f}% is not the log's {logged:g}%")

    wx, wy = float(xs[index]), float(ys[index])
    close = np.flatnonzero(bottom & (np.hypot(xs - wx, ys - wy) <= 2.0) & (drops >= worst_mv - 0.05))
    cells = sorted({names[i].replace("\\", "") for i in close}, key=lambda name: (name.startswith(("FILLER", "TAP", "PHY_")), name))

    # Bins
    x_bins = math.ceil(max(x for x, _ in outline) / bin_size)
    y_bins = math.ceil(max(y for _, y in outline) / bin_size)
    column = np.clip((xs[bottom] / bin_size).astype(int), 0, x_bins - 1)
    row = np.clip((ys[bottom] / bin_size).astype(int), 0, y_bins - 1)
    flat = column * y_bins + row
    worst_bins = np.full(x_bins * y_bins, -np.inf)
    np.maximum.at(worst_bins, flat, drops[bottom])
    counts = np.bincount(flat, minlength=x_bins * y_bins)
    worst_bins = worst_bins.reshape(x_bins, y_bins)
    counts = counts.reshape(x_bins, y_bins)
    centres_x, centres_y = np.meshgrid((np.arange(x_bins) + 0.5) * bin_size, (np.arange(y_bins) + 0.5) * bin_size,
                                       indexing="ij")
    inside = inside_polygon(outline, centres_x, centres_y)
    covered = inside & (counts > 0)
    worst_bins[~covered] = 0.0

    # Feeds
    points = [(x, y) for _, x, y in feeds]
    distances = [math.dist((wx, wy), point) for point in points]
    nearest = points[int(np.argmin(distances))]
    bumps = []
    for group in group_bumps(points):
        gx = (min(x for x, _ in group) + max(x for x, _ in group)) / 2
        gy = (min(y for _, y in group) + max(y for _, y in group)) / 2
        bumps.append((min(math.dist((wx, wy), point) for point in group), gx, gy, len(group)))
    bumps.sort()

    lines = [f"{rail}: supply {volts:g} V, {int(bottom.sum())} M1 nodes, fed at {len(points)} points "
             f"({len(bumps)} bumps)",
             f"  worst node   {wx:.3f}, {wy:.3f} um on M1: {worst_mv:.2f} mV, {worst_pct:.2f}% "
             f"(limit {limit:g}%; log {log['worst'][0] * 1000:g} mV, {log['percent'][0]:g}%)",
             f"  instances    {', '.join(cells[:4])}{' ...' if len(cells) > 4 else ''} (within 2 um and 0.05 mV)",
             f"  region       {region_of(wx, wy, notch_corner(outline))}"]
    if macros:
        def gap(box):
            return math.hypot(max(box[0] - wx, 0, wx - box[2]), max(box[1] - wy, 0, wy - box[3]))
        name, box = min(macros, key=lambda item: gap(item[1]))
        lines.append(f"  nearest RAM  {name} at {box[0]:.2f}, {box[1]:.2f} to {box[2]:.2f}, {box[3]:.2f}, "
                     f"{gap(box):.2f} um away")
        # The solver reports each RAM as one node at its centre.
        drop_of = {names[i].replace("\\", ""): drops[i] for i in range(len(names))}
        rams = sorted(((drop_of[name], name) for name, _ in macros if name in drop_of), reverse=True)
        if rams:
            lines.append(f"  RAM nodes    {len(rams)}, worst {rams[0][0]:.2f} mV ({rams[0][1]}), "
                         f"least {rams[-1][0]:.2f} mV")
    lines.append("  nearest bumps (centre of their feed points, distance to the nearest point)")
    for distance, gx, gy, count in bumps[:3]:
        lines.append(f"    {gx:7.2f}, {gy:7.2f}  {count:2} points  {distance:6.1f} um")

    length = math.dist((wx, wy), nearest)
    lines.append(f"  drop along the line to the feed point at {nearest[0]:.2f}, {nearest[1]:.2f} "
                 f"(worst node of each {bin_size:g} um bin)")
    samples = [step * PROFILE_STEP for step in range(math.ceil(length / PROFILE_STEP))] + [length]
    for distance in samples:
        x = wx + (nearest[0] - wx) * distance / length if length else wx
        y = wy + (nearest[1] - wy) * distance / length if length else wy
        bin_x, bin_y = min(int(x / bin_size), x_bins - 1), min(int(y / bin_size), y_bins - 1)
        value = f"{worst_bins[bin_x, bin_y]:6.2f} mV" if covered[bin_x, bin_y] else "   no M1 node"
        lines.append(f"    {distance:5.1f} um  {x:7.2f}, {y:7.2f}  {value}")

    share = covered.sum()
    above = [(level, 100.0 * (worst_bins[covered] > level * volts * 10.0).sum() / share) for level in (1, 2, limit)]
    lines.append(f"  share of the {share} bins with M1 nodes inside the outline "
                 f"({int((inside & (counts == 0)).sum())} bins without): "
                 + ", ".join(f"{value:.1f}% above {level:g}%" for level, value in above))

    grid = (worst_bins, counts, inside, x_bins, y_bins)
    return lines, grid, (wx, wy, worst_mv, worst_pct), nearest, volts


def main():
    parser = argparse.ArgumentParser(description="Static drop maps of a sign-off run's ir folder.")
    parser.add_argument("ir", nargs="?", default=str(ROOT / "build/signoff/full/ir"), help="sign-off's ir folder")
    parser.add_argument("--config", default=str(ROOT / "signoff/dorris_iq.toml"))
    parser.add_argument("--def", dest="definition", help="layout DEF (default: the run's layout/final.def)")
    parser.add_argument("--lef", action="append", help="LEF of the macros to outline (default: the kit's RAM)")
    parser.add_argument("--pictures", help="folder for drop_RAIL[_SUFFIX].png (default: the ir folder)")
    parser.add_argument("--suffix", default="")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    arguments = parser.parse_args()

    folder = Path(arguments.ir)
    if not folder.is_dir():
        fail(f"{folder} is not a folder")
    feeds, limit = read_configuration(Path(arguments.config))
    definition = Path(arguments.definition) if arguments.definition else folder.parent / "layout/final.def"
    lefs = [Path(lef) for lef in arguments.lef] if arguments.lef else [KIT_LEF / "fakeregfile_32x46.lef"]
    outline, macros = read_def(definition, read_macro_sizes(lefs))
    pictures = Path(arguments.pictures) if arguments.pictures else folder
    pictures.mkdir(parents=True, exist_ok=True)

    # Every rail is read before any picture is written, so that a bad input leaves no partial set.
    results = {rail: analyse(rail, folder, feeds[rail], limit, outline, macros, arguments.bin) for rail in feeds}
    for rail, (lines, grid, worst, nearest, volts) in results.items():
        name = pictures / f"drop_{rail.lower()}{'_' + arguments.suffix if arguments.suffix else ''}.png"
        picture(name, rail, grid, limit * volts * 10.0, volts, outline, macros, feeds[rail], worst, nearest,
                arguments.bin)
        print("\n".join(lines))
        print(f"  picture      {name}")


if __name__ == "__main__":
    main()
