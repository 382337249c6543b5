#!/usr/bin/env python3
"""Congestion map of a global route: routing guides over the tracks left free."""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef_macros(paths):
    """{macro: (width, height, {layer: [rects in um]})}"""
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            obs = {}
            block = re.search(r"\bOBS\b(.*?)\bEND\b", body, re.S)
            if block:
                layer = None
                for line in block.group(1).splitlines():
                    words = line.replace(";", " ").split()
                    if len(words) >= 2 and words[0] == "LAYER":
                        layer = words[1]
                    elif len(words) >= 5 and words[0] == "RECT" and layer:
                        obs.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
            macros[name] = (float(size.group(1)), float(size.group(2)), obs)
    return macros


def read_def(path, macros):
    """Units, die, tracks, power shapes, placed macros and nets with a rule."""
    units = None
    die = None
    tracks = {}
    shapes = {}
    placed = []
    rule_nets = set()
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith("TRACKS"):
                words = text.split()
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks.setdefault((layer, axis), set()).update(range(start, start + count * step, step))
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("SPECIALNETS "):
                section = "special"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                section = None
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                if "+ NONDEFAULTRULE" in text:
                    rule_nets.add(net)
            elif section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match and match.group(2) in macros:
                    if match.group(5) != "N":
                        fail(f"{path}: macro {match.group(1)} is not placed R0")
                    placed.append((match.group(2), int(match.group(3)), int(match.group(4))))
            elif section == "special":
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", text)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    shapes.setdefault(layer, []).append(box)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return units, die, tracks, shapes, placed, rule_nets


def read_guides(path):
    """[(net, layer, x1, y1, x2, y2)] in DEF units."""
    boxes = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4].startswith("M"):
                boxes.append((net, words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])))
    if not boxes:
        fail(f"{path}: no guide boxes")
    return boxes


def gcell_size(boxes):
    widths = {}
    for net, layer, x1, y1, x2, y2 in boxes:
        widths[x2 - x1] = widths.get(x2 - x1, 0) + 1
        widths[y2 - y1] = widths.get(y2 - y1, 0) + 1
    return max(widths, key=widths.get)


def capacity(layer, horizontal, tracks, shapes, blocks, die, step, columns, rows, adjustment):
    """Free tracks of one layer through each gcell, less the adjustment."""
    positions = sorted(tracks.get((layer, "Y" if horizontal else "X"), ()))
    if not positions:
        fail(f"no tracks of {layer} in the DEF")
    count = len(positions)
    along = columns if horizontal else rows
    free = np.ones((count, along), dtype=bool)
    coords = np.array(positions)
    for x1, y1, x2, y2 in shapes.get(layer, []) + blocks.get(layer, []):
        low, high = (y1, y2) if horizontal else (x1, x2)
        start, end = (x1, x2) if horizontal else (y1, y2)
        first = np.searchsorted(coords, low, side="left")
        last = np.searchsorted(coords, high, side="right")
        if first >= last:
            continue
        # A gcell counts as covered where the shape covers over half of it.
        a = max(0, int(round((start - die[0 if horizontal else 1]) / step)))
        b = min(along, int(round((end - die[0 if horizontal else 1]) / step)))
        free[first:last, a:b] = False
    # Each track belongs to the gcell band that holds it.
    band = np.minimum((coords - die[1 if horizontal else 0]) // step, (rows if horizontal else columns) - 1)
    grid = np.zeros((rows, columns))
    for index in range(count):
        if horizontal:
            grid[band[index], :] += free[index]
        else:
            grid[:, band[index]] += free[index]
    return grid * (1.0 - adjustment)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue at 0, yellow at 0.8, red at 1.0, white above."""
    r = np.clip(ratio / 0.8, 0, 1)
    rgb = np.zeros(ratio.shape + (3,))
    rgb[..., 0] = 40 + 215 * r
    rgb[..., 1] = 40 + 200 * r
    rgb[..., 2] = 120 * (1 - r)
    hot = (ratio > 0.8) & (ratio <= 1.0)
    g = np.clip((1.0 - ratio) / 0.2, 0, 1)
    rgb[hot, 0] = 255
    rgb[hot, 1] = 240 * g[hot]
    rgb[hot, 2] = 0
    over = ratio > 1.0
    rgb[over] = 255
    return rgb


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the placed macros")
    parser.add_argument("--adjustment", required=True, help="as the flow's layer_adjustment: 'M2 0.15 M3 0.25 ...'")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--zoom", help="X1,Y1,X2,Y2,SCALE: a second picture of that window in um, SCALE pixels a gcell")
    parser.add_argument("--zoom-png")
    parser.add_argument("--edge", action="append", default=[], help="X,Y in um of a gcell to print, as the router names it")
    args = parser.parse_args()

    words = args.adjustment.split()
    adjustment = {}
    for layer, value in zip(words[0::2], words[1::2]):
        if "-" in layer:
            low, high = (int(v[1:]) for v in layer.split("-"))
            for number in range(low, high + 1):
                adjustment[f"M{number}"] = float(value)
        else:
            adjustment[layer] = float(value)
    macros = read_lef_macros(args.lef)
    units, die, tracks, shapes, placed, rule_nets = read_def(args.def_file, macros)
    boxes = read_guides(args.guides)
    step = gcell_size(boxes)
    columns = -(-(die[2] - die[0]) // step)
    rows = -(-(die[3] - die[1]) // step)
    scale = units / 1.0

    blocks = {}
    for master, x, y in placed:
        for layer, rects in macros[master][2].items():
            for x1, y1, x2, y2 in rects:
                blocks.setdefault(layer, []).append((x + int(x1 * scale), y + int(y1 * scale), x + int(x2 * scale), y + int(y2 * scale)))

    # Demand is counted here from the guides, so the map is an estimate of
    # its own and not the global router's count.
    demand = {}
    for layer in HORIZONTAL + VERTICAL:
        demand[layer] = np.zeros((rows, columns))
    for net, layer, x1, y1, x2, y2 in boxes:
        if layer not in demand:
            continue
        # A net with a non-default rule counts twice, since its width and
        # spacing take about two tracks.
        weight = 2 if net in rule_nets else 1
        # A guide box counts once on each gcell edge inside it, the east edge
        # on a horizontal layer and the north edge on a vertical one.
        c1, c2 = (x1 - die[0]) // step, (x2 - die[0] - 1) // step
        r1, r2 = (y1 - die[1]) // step, (y2 - die[1] - 1) // step
        if layer in HORIZONTAL and c2 > c1:
            demand[layer][r1:r2 + 1, c1:c2] += weight
        elif layer in VERTICAL and r2 > r1:
            demand[layer][r1:r2, c1:c2 + 1] += weight

    cap = {}
    for layer in HORIZONTAL + VERTICAL:
        cap[layer] = capacity(layer, layer in HORIZONTAL, tracks, shapes, blocks, die, step, columns, rows, adjustment.get(layer, 0.0))
    used_h = sum(demand[layer] for layer in HORIZONTAL)
    used_v = sum(demand[layer] for layer in VERTICAL)
    cap_h = sum(cap[layer] for layer in HORIZONTAL)
    cap_v = sum(cap[layer] for layer in VERTICAL)
    # The last row and column of gcells may end at the die's edge, short of a
    # full gcell; they are left out.
    full = np.zeros((rows, columns), dtype=bool)
    full[:(die[3] - die[1]) // step, :(die[2] - die[0]) // step] = True
    used_h = np.where(full, used_h, 0)
    used_v = np.where(full, used_v, 0)
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio_h = np.where(cap_h > 0, used_h / cap_h, np.where(used_h > 0, np.inf, 0))
        ratio_v = np.where(cap_v > 0, used_v / cap_v, np.where(used_v > 0, np.inf, 0))

    # The picture: north up, horizontal layers above the vertical ones.
    gap = 8
    image = np.full((2 * rows + gap, columns, 3), 255.0)
    top = colour(ratio_h)
    blocked = (cap_h <= 0) & (used_h <= 0)
    top[blocked] = 150
    bottom = colour(ratio_v)
    image[:rows] = top[::-1]
    image[rows + gap:] = bottom[::-1]
    write_png(args.png, image)
    if args.zoom:
        if not args.zoom_png:
            fail("--zoom needs --zoom-png")
        x1, y1, x2, y2, factor = (float(v) for v in args.zoom.split(","))
        c1, c2 = int(x1 * units - die[0]) // step, int(x2 * units - die[0]) // step
        r1, r2 = int(y1 * units - die[1]) // step, int(y2 * units - die[1]) // step
        parts = [top[r1:r2, c1:c2][::-1], np.full((gap, c2 - c1, 3), 255.0), bottom[r1:r2, c1:c2][::-1]]
        window = np.concatenate(parts)
        window = np.repeat(np.repeat(window, int(factor), axis=0), int(factor), axis=1)
        write_png(args.zoom_png, window)

    um = lambda value: value / units
    with open(args.report, "w") as out:
        out.write(f"gcell {um(step):.3f} um, {columns} x {rows} gcells; adjustment {args.adjustment}\n")
        for name, ratio, used, cap_sum in (("horizontal", ratio_h, used_h, cap_h), ("vertical", ratio_v, used_v, cap_v)):
            finite = np.isfinite(ratio)
            out.write(f"{name} edges with demand: {int((used > 0).sum())}; over 80%: {int((ratio > 0.8).sum())}, "
                      f"over 90%: {int((ratio > 0.9).sum())}, over 100%: {int((ratio > 1.0).sum())}, "
                      f"with demand and no free track: {int((~finite).sum())}\n")
            order = np.argsort(np.where(finite, ratio, 1e9), axis=None)[::-1][:12]
            for flat in order:
                row, column = divmod(int(flat), columns)
                out.write(f"  {name} gcell at ({um(die[0] + column * step):.2f}, {um(die[1] + row * step):.2f}) um: "
                          f"{used[row, column]:.0f} nets over {cap_sum[row, column]:.1f} tracks\n")
        for item in args.edge:
            x, y = (float(v) for v in item.split(","))
            column, row = int(round(x * units - die[0])) // step, int(round(y * units - die[1])) // step
            parts = " ".join(f"{layer} {demand[layer][row, column]:.0f}/{cap[layer][row, column]:.1f}" for layer in HORIZONTAL + VERTICAL)
            out.write(f"gcell ({x}, {y}): horizontal {used_h[row, column]:.0f}/{cap_h[row, column]:.1f}, "
                      f"vertical {used_v[row, column]:.0f}/{cap_v[row, column]:.1f}; {parts}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
