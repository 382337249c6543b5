#!/usr/bin/env python3
"""Routed wires across gcell edges, from a routed DEF."""
import argparse
import re
import sys

HORIZONTAL = {"M2": 0.039, "M4": 0.048, "M6": 0.064}
SEGMENT = re.compile(
    r"(?:NEW|ROUTED)\s+(M\d+)\s+(?:TAPER\s+|STYLE\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
    r"\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def edge(text):
    try:
        x, ylo, yhi = (float(v) for v in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"edge {text!r} is not X,YLO,YHI")
    if yhi <= ylo:
        raise argparse.ArgumentTypeError(f"edge {text!r} has YHI at or below YLO")
    return x, ylo, yhi


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    # Each edge is a vertical line (X,YLO,YHI in um), so only the horizontal
    # layers are counted across it.
    parser.add_argument("edges", nargs="+", type=edge)
    args = parser.parse_args()

    units = None
    crossing = {e: {layer: set() for layer in HORIZONTAL} for e in args.edges}
    in_nets = False
    net = None
    segments = 0
    with open(args.def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif in_nets:
                if text.startswith("- "):
                    net = text.split()[1]
                match = SEGMENT.search(text)
                if not match:
                    continue
                segments += 1
                layer = match.group(1)
                if layer not in HORIZONTAL:
                    continue
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                if y1 != y2:
                    continue
                low, high = sorted((x1, x2))
                for e in args.edges:
                    x, ylo, yhi = (v * units for v in e)
                    if low < x < high and ylo <= y1 < yhi:
                        crossing[e][layer].add((net, y1))
    if units is None:
        sys.exit(f"{args.def_file}: no UNITS DISTANCE MICRONS line")
    if segments == 0:
        sys.exit(f"{args.def_file}: no routed segment in its NETS section")

    for e in args.edges:
        x, ylo, yhi = e
        span = yhi - ylo
        cells = []
        used = tracks = 0
        for layer, pitch in sorted(HORIZONTAL.items()):
            count = len(crossing[e][layer])
            used += count
            tracks += span / pitch
            cells.append(f"{layer} {count} of {span / pitch:.1f}")
        print(f"x {x:g} um, y {ylo:g}-{yhi:g} um: " + ", ".join(cells) + f"; all {used} of {tracks:.1f}")


if __name__ == "__main__":
    main()
