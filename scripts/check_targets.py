#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_PS = 888.0
UTILIZATION = {"bkh_slice": 48.0, "bkh_comp": 54.0}
UTILIZATION_BAND = 1.0
HOLD_AREA_LIMIT = 10.0
SLVT_LIMIT = 32.0
ECO_TOUCH_LIMIT = 5.0  # the ECOs touch at most this share of each level's standard cells against A0
STEPPING = "a0"

# The specification gives no skew figure of its own, so every register of a
# level, and each partition's mean against the top's, is held to the
# command's bound for port registers on ASAP7: 5% of the period from the mean.
SKEW_LIMIT_PS = 0.05 * PERIOD_PS
PARTITION_LEFS = ("bkh_slice", "bkh_comp")


class Table:
    def __init__(self):
        self.rows = []

    def add(self, key, level, figure, limit, good, note=""):
        self.rows.append((key, level, figure, limit, good, note))

    def print(self):
        print("%-17s %-10s %-6s %-20s %s" % ("target", "level", "result", "limit", "figure"))
        for key, level, figure, limit, good, note in self.rows:
            print("%-17s %-10s %-6s %-20s %s" % (key, level, "pass" if good else "MISS", limit, figure))
        misses = [row for row in self.rows if not row[4]]
        if misses:
            print("\npending rows:")
            for key, level, figure, limit, good, note in misses:
                print("check_targets/%s/%s  %s against %s%s" % (key, level, figure, limit, ", " + note if note else ""))
        print("targets: %d passed, %d failed" % (len(self.rows) - len(misses), len(misses)))
        return 1 if misses else 0


# LAYOUT
def read_lefs(levels_with_views):
    paths = sorted(glob.glob(os.path.join(check_floorplan.PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(check_floorplan.PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_128x64")]
    paths += levels_with_views
    return check_floorplan.read_lefs(paths)


def is_physical(master, lefs):
    kind = lefs[master]["class"]
    return kind in ("CORE SPACER", "CORE WELLTAP") or master.startswith(("FILLER", "DECAP"))


def is_fill(master, lefs):
    return lefs[master]["class"] == "CORE SPACER" or master.startswith(("FILLER", "DECAP"))


def folder(level):
    """The build folder of a level's layout in the stepping. B1 keeps the B0 slice, and the top's
    B1 layout is its B0 layout, whose hold cell lists stay in the B0 folder."""
    if STEPPING == "a0":
        return level
    if STEPPING == "b1" and level == "bkh_comp":
        return level + "_b1"
    return level + "_b0"


def hold_cell_names(level):
    names = set()
    for path in glob.glob(os.path.join(ROOT, "build", folder(level), "hold_cells_*.txt")):
        with open(path) as handle:
            names.update(line.strip() for line in handle if line.strip())
    return names


def eco_cells_rows(level, table):
    """Share of the A0 standard cells that the B0 ECO added, resized, moved or removed."""
    path = os.path.join(ROOT, "build", level + "_b0", "eco_cells.txt")
    if not os.path.exists(path):
        table.add("eco_cells", level, "not measured", "%.0f%%" % ECO_TOUCH_LIMIT, False, "no " + path)
        return
    with open(path) as handle:
        counts = dict(line.split() for line in handle if line.strip())
    touched = sum(int(counts[key]) for key in ("added", "resized", "moved", "removed"))
    share = 100.0 * touched / int(counts["start_cells"])
    table.add("eco_cells", level, "%.2f%% (%d of %s)" % (share, touched, counts["start_cells"]),
              "%.0f%%" % ECO_TOUCH_LIMIT, share <= ECO_TOUCH_LIMIT)


def changed_against_a0(level, design, lefs, table):
    """Standard cells of the stepping's layout added, resized, moved or removed against A0's routed layout."""
    path = os.path.join(ROOT, "build", level, "final", level + ".def")
    if not os.path.exists(path):
        table.add("eco_cells_a0", level, "not measured", "%.0f%%" % ECO_TOUCH_LIMIT, False, "no " + path)
        return
    start = check_floorplan.read_def(path)["components"]

    def standard(components):
        return {name: component for name, component in components.items()
                if not lefs[component["master"]]["class"].startswith("BLOCK") and not is_fill(component["master"], lefs)
                and not is_physical(component["master"], lefs)}

    before = standard(start)
    after = standard(design["components"])
    added = len(set(after) - set(before))
    removed = len(set(before) - set(after))
    resized = sum(1 for name in set(after) & set(before) if after[name]["master"] != before[name]["master"])
    moved = sum(1 for name in set(after) & set(before) if after[name]["master"] == before[name]["master"]
                and (after[name]["x"], after[name]["y"]) != (before[name]["x"], before[name]["y"]))
    share = 100.0 * (added + removed + resized + moved) / max(len(before), 1)
    table.add("eco_cells_a0", level, "%.2f%% (%d added, %d resized, %d moved, %d removed of %d)"
              % (share, added, resized, moved, removed, len(before)), "%.0f%%" % ECO_TOUCH_LIMIT, share <= ECO_TOUCH_LIMIT)


def layout_figures(level, design, lefs):
    """Cell counts and areas of one level's own layout."""
    figures = {"cell_area": 0.0, "macro_area": 0.0, "cells": 0, "slvt": 0, "hold_area": 0.0}
    hold = hold_cell_names(level)
    for name, component in design["components"].items():
        master = component["master"]
        width, height = lefs[master]["size"]
        if lefs[master]["class"].startswith("BLOCK"):
            figures["macro_area"] += width * height
            continue
        if is_fill(master, lefs):
            continue
        # Taps count in the utilization, as the plan defines it, but are no
        # logic cells for the threshold share.
        figures["cell_area"] += width * height
        if is_physical(master, lefs):
            continue
        figures["cells"] += 1
        figures["slvt"] += master.endswith("_SL")
        if name in hold:
            figures["hold_area"] += width * height
    box = check_floorplan.core_box(design, check_floorplan.read_settings())
    figures["core_area"] = (box[2] - box[0]) * (box[3] - box[1])
    figures["holds_recorded"] = bool(hold)
    return figures


# FLOORPLAN CHECK
# Outline ratio, channel widths and pin sides are the floorplan check's own
# items, taken here from its output rather than measured again.
FLOORPLAN_ITEMS = [
    ("outline_ratio", re.compile(r"die .* width over height")),
    ("channel", re.compile(r"channel [\d.]+ um")),
    ("pin_sides", re.compile(r"pins .* on the \w+ edge")),
]


def floorplan_items(level, def_file, table):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), level, "--def", def_file],
                            capture_output=True, text=True)
    found = 0
    for line in result.stdout.splitlines():
        match = re.match(r"(ok|FAIL)\s+(.*)", line)
        if not match:
            continue
        for key, pattern in FLOORPLAN_ITEMS:
            if pattern.search(match.group(2)):
                table.add(key, level, match.group(2), "floorplan check", match.group(1) == "ok")
                found += 1
    if found == 0:
        table.add("floorplan_check", level, "no output", "runs", False, result.stderr.strip()[-200:])


# CLOCKS
def clock_rows(path, table, corner):
    if not path or not os.path.exists(path):
        table.add("clock_skew", "all", "not measured", "%.0f ps" % SKEW_LIMIT_PS, False,
                  "clock arrivals come from flat timing on routed levels with propagated clocks")
        table.add("clock_insertion", "all", "not measured", "reported", False,
                  "clock arrivals come from flat timing on routed levels with propagated clocks")
        return
    arrivals = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            arrivals.setdefault(row["level"], []).append(float(row["arrival_ps"]))
    if "bkh_top" not in arrivals:
        table.add("clock_insertion", "bkh_top", "no registers", "reported", False)
        return
    top_mean = sum(arrivals["bkh_top"]) / len(arrivals["bkh_top"])
    for level in sorted(arrivals):
        values = arrivals[level]
        mean = sum(values) / len(values)
        table.add("clock_insertion", level, "%.1f ps mean (%.1f to %.1f)" % (mean, min(values), max(values)), "reported at %s" % corner, True)
        offset = max(max(values) - mean, mean - min(values))
        table.add("clock_skew", level, "%.1f ps, %.1f ps from the mean" % (max(values) - min(values), offset),
                  "%.0f ps from the mean" % SKEW_LIMIT_PS, offset <= SKEW_LIMIT_PS)
        if level != "bkh_top":
            table.add("clock_boundary", level, "%+.1f ps against the top" % (mean - top_mean), "%.0f ps" % SKEW_LIMIT_PS,
                      abs(mean - top_mean) <= SKEW_LIMIT_PS)


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not measure")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=DEF")
    parser.add_argument("--clock-arrivals", help="register clock arrivals written by flat timing")
    parser.add_argument("--clock-corner", default="SS")
    parser.add_argument("--stage", default="routed", help="what the DEFs are, for the pending rows")
    parser.add_argument("--stepping", default="a0", choices=("a0", "b0", "b1"),
                        help="b0 and b1 read the ECOs' layouts and count their changed cells")
    arguments = parser.parse_args()
    global STEPPING
    STEPPING = arguments.stepping

    defs = dict(entry.split("=", 1) for entry in arguments.defs)
    table = Table()
    missing = [path for path in defs.values() if not os.path.exists(path)]
    for path in missing:
        table.add("input", "-", "missing", "present", False, path)
    if missing:
        return table.print()
    view_lefs = [os.path.join(ROOT, "build", name, "place", name + ".lef") for name in PARTITION_LEFS]
    lefs = read_lefs([path for path in view_lefs if os.path.exists(path)])
    designs = {level: check_floorplan.read_def(path) for level, path in defs.items()}
    figures = {level: layout_figures(level, design, lefs) for level, design in designs.items()}
    stage_note = "" if arguments.stage in ("routed", "signoff") else "%s database" % arguments.stage

    # UTILIZATION
    for level, target in UTILIZATION.items():
        if level not in figures:
            table.add("utilization", level, "no layout", "%.0f%%" % target, False)
            continue
        value = 100.0 * (figures[level]["cell_area"] + figures[level]["macro_area"]) / figures[level]["core_area"]
        table.add("utilization", level, "%.1f%%" % value, "%.0f%% +- %.0f point" % (target, UTILIZATION_BAND),
                  abs(value - target) <= UTILIZATION_BAND, stage_note)

    # THRESHOLDS AND HOLD BUFFERS
    # The whole block counts each slice four times.
    copies = {"bkh_slice": 4, "bkh_comp": 1, "bkh_top": 1}
    totals = {"cells": 0, "slvt": 0, "cell_area": 0.0, "hold_area": 0.0}
    for level in ("bkh_slice", "bkh_comp", "bkh_top"):
        if level not in figures:
            continue
        level_figures = figures[level]
        for key in totals:
            totals[key] += copies[level] * level_figures[key]
        share = 100.0 * level_figures["slvt"] / max(level_figures["cells"], 1)
        table.add("slvt_cells", level, "%.1f%% of %d cells" % (share, level_figures["cells"]), "%.0f%%" % SLVT_LIMIT, share <= SLVT_LIMIT, stage_note)
        share = 100.0 * level_figures["hold_area"] / max(level_figures["cell_area"], 1e-9)
        # Hold repair runs from the clock tree on, so a routed level without
        # the flow's list of hold cells cannot be measured.
        if level_figures["holds_recorded"] or arguments.stage == "placed":
            table.add("hold_buffer_area", level, "%.2f%%" % share, "%.0f%%" % HOLD_AREA_LIMIT, share <= HOLD_AREA_LIMIT, stage_note)
        else:
            table.add("hold_buffer_area", level, "not measured", "%.0f%%" % HOLD_AREA_LIMIT, False,
                      "no list of hold cells in build/%s" % folder(level))
    if len(figures) == 3:
        share = 100.0 * totals["slvt"] / max(totals["cells"], 1)
        table.add("slvt_cells", "block", "%.1f%% of %d cells" % (share, totals["cells"]), "%.0f%%" % SLVT_LIMIT, share <= SLVT_LIMIT, stage_note)
        share = 100.0 * totals["hold_area"] / max(totals["cell_area"], 1e-9)
        table.add("hold_buffer_area", "block", "%.2f%%" % share, "%.0f%%" % HOLD_AREA_LIMIT, share <= HOLD_AREA_LIMIT, stage_note)

    # CHANGED CELLS
    if arguments.stepping == "b0":
        for level in sorted(defs):
            eco_cells_rows(level, table)
    if arguments.stepping == "b1":
        for level in sorted(defs):
            changed_against_a0(level, designs[level], lefs, table)

    # FLOORPLAN ITEMS
    for level, path in sorted(defs.items()):
        floorplan_items(level, path, table)

    # CLOCKS
    clock_rows(arguments.clock_arrivals, table, arguments.clock_corner)
    return table.print()


if __name__ == "__main__":
    sys.exit(main())
