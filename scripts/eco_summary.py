#!/usr/bin/env python3
"""Table of the B0 or B1 ECO per level, from a build folder."""
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["bkh_slice", "bkh_comp", "bkh_top"]
B1_LEVELS = ["bkh_comp"]
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402


def fail(message):
    sys.exit(f"eco_summary: {message}")


def counts(build, level, folder):
    path = build / folder / "eco_cells.txt"
    if not path.is_file():
        fail(f"no {path}")
    found = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            fail(f"{path}: unparsed line {line!r}")
        found[parts[0]] = float(parts[1])
    for key in ("start_cells", "added", "resized", "moved", "removed", "touched_pct"):
        if key not in found:
            fail(f"{path}: no {key}")
    return found


def timing(build, level, folder):
    path = build / folder / "logs" / "eco.log"
    if not path.is_file():
        fail(f"no {path}")
    phase = None
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith("before the ECO"):
            phase = "before"
        elif line.startswith("after the ECO"):
            phase = "after"
        match = re.match(r"figure: (setup_wns_SS_ps|hold_wns_FF_ps|hold_cell_area_pct) (\S+)$", line)
        if match and phase:
            found[(phase, match.group(1))] = float(match.group(2))
    for phase in ("before", "after"):
        for key in ("setup_wns_SS_ps", "hold_wns_FF_ps"):
            if (phase, key) not in found:
                fail(f"{path}: no {key} {phase} the ECO")
    if ("after", "hold_cell_area_pct") not in found:
        fail(f"{path}: no hold_cell_area_pct after the ECO")
    return found


def slowest(build, config):
    path = build / "signoff" / config / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    report = json.loads(path.read_text())
    try:
        items = report["checks"]["electrical"]["items"]
    except KeyError:
        fail(f"{path}: no electrical check")
    for item in items:
        if item.get("name") == "slew/func/SS":
            match = re.search(r"worst (\S+) (\S+) ns", item.get("text", ""))
            if not match:
                fail(f"{path}: unparsed slew item {item.get('text')!r}")
            return match.group(1), float(match.group(2)) * 1000
    fail(f"{path}: no slew/func/SS item")


def against_a0(build, level, folder):
    """Standard cells added, resized, moved and removed from the A0 layout to the stepping's."""
    components = []
    for path in (build / level / "final" / f"{level}.def", build / folder / "final" / f"{level}.def"):
        if not path.is_file():
            fail(f"no {path}")
        design = check_floorplan.read_def(str(path))
        components.append({name: (item["master"], item["x"], item["y"]) for name, item in design["components"].items()
                           if not item["master"].startswith(("FILLER", "DECAP", "TAPCELL", "fakeram", "bkh_"))})
    before, after = components
    added = len(set(after) - set(before))
    removed = len(set(before) - set(after))
    common = set(after) & set(before)
    resized = sum(1 for name in common if after[name][0] != before[name][0])
    moved = sum(1 for name in common if after[name][0] == before[name][0] and after[name][1:] != before[name][1:])
    return len(before), added, resized, moved, removed


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path)
    parser.add_argument("--stepping", default="b0", choices=("b0", "b1"))
    args = parser.parse_args()
    if args.stepping == "b1":
        return b1_tables(args.build)

    cells = []
    slow = []
    for level in LEVELS:
        count = counts(args.build, level, f"{level}_b0")
        times = timing(args.build, level, f"{level}_b0")
        cells.append([f"``{level}``", f"{count['start_cells']:,.0f}", f"{count['added']:,.0f}",
                      f"{count['resized']:,.0f}", f"{count['moved']:,.0f}", f"{count['removed']:,.0f}",
                      f"{count['touched_pct']:.1f}%",
                      f"{times[('before', 'setup_wns_SS_ps')]:+.1f} / {times[('after', 'setup_wns_SS_ps')]:+.1f}",
                      f"{times[('before', 'hold_wns_FF_ps')]:+.1f} / {times[('after', 'hold_wns_FF_ps')]:+.1f}",
                      f"{times[('after', 'hold_cell_area_pct')]:.1f}%"])
        a0_pin, a0_ps = slowest(args.build, level)
        b0_pin, b0_ps = slowest(args.build, f"{level}_b0")
        slow.append([f"``{level}``", f"{a0_ps:.1f} ps", f"``{a0_pin}``", f"{b0_ps:.1f} ps", f"``{b0_pin}``"])
    print(table(["level", "A0 cells", "added", "resized", "moved", "removed", "changed",
                 "setup SS, ps", "hold FF, ps", "hold cells"], cells))
    print()
    print(table(["level", "A0 slowest", "pin", "B0 slowest", "pin"], slow))


def b1_tables(build):
    cells = []
    against = []
    slow = []
    for level in B1_LEVELS:
        count = counts(build, level, f"{level}_b1")
        times = timing(build, level, f"{level}_b1")
        cells.append([f"``{level}``", f"{count['start_cells']:,.0f}", f"{count['added']:,.0f}",
                      f"{count['resized']:,.0f}", f"{count['moved']:,.0f}", f"{count['removed']:,.0f}",
                      f"{count['touched_pct']:.2f}%",
                      f"{times[('before', 'setup_wns_SS_ps')]:+.1f} / {times[('after', 'setup_wns_SS_ps')]:+.1f}",
                      f"{times[('before', 'hold_wns_FF_ps')]:+.1f} / {times[('after', 'hold_wns_FF_ps')]:+.1f}",
                      f"{times[('after', 'hold_cell_area_pct')]:.1f}%"])
        start, added, resized, moved, removed = against_a0(build, level, f"{level}_b1")
        share = 100.0 * (added + resized + moved + removed) / start
        against.append([f"``{level}``", f"{start:,}", f"{added:,}", f"{resized:,}", f"{moved:,}", f"{removed:,}", f"{share:.2f}%"])
        b0_pin, b0_ps = slowest(build, f"{level}_b0")
        b1_pin, b1_ps = slowest(build, f"{level}_b1")
        slow.append([f"``{level}``", f"{b0_ps:.1f} ps", f"``{b0_pin}``", f"{b1_ps:.1f} ps", f"``{b1_pin}``"])
    print(table(["level", "B0 cells", "added", "resized", "moved", "removed", "changed",
                 "setup SS, ps", "hold FF, ps", "hold cells"], cells))
    print()
    print(table(["level", "A0 cells", "added", "resized", "moved", "removed", "changed"], against))
    print()
    print(table(["level", "B0 slowest", "pin", "B1 slowest", "pin"], slow))


if __name__ == "__main__":
    main()
