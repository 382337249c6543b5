#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SCAN_LIMIT = 500
TOLERANCE = 0.01


# SETTINGS
def read_settings():
    settings = {}
    for name in ("floorplan", "place"):
        with open(os.path.join(ROOT, "flow", "settings", name + ".tcl")) as text:
            for line in text:
                match = re.match(r"\s*set\s+(\w+)(?:\((\w+)\))?\s+(\S+)", line)
                if match:
                    key = match.group(1) + ("(" + match.group(2) + ")" if match.group(2) else "")
                    settings[key] = match.group(3)
    return settings


def number(settings, key):
    return float(settings[key])


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as text:
            name = None
            pin = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF
def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (float(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    design["tracks"] = []
    for match in re.finditer(r"^TRACKS ([XY]) (\S+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"].append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5)))
    design["units"] = units
    design["m7_straps"] = []
    design["m9_straps"] = []
    for statement in def_statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        for match in re.finditer(r"(M7|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", statement):
            layer, width, x1, y1, x2, y2 = match.group(1), *(int(value) for value in match.groups()[1:])
            if x1 != x2:
                continue
            if layer == "M7":
                design["m7_straps"].append((x1, width))
            else:
                design["m9_straps"].append((net, x1 / units, width / units, min(y1, y2) / units, max(y1, y2) / units))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "net": net.group(1) if net else None,
            "special": "+ SPECIAL" in statement,
        }
    design["pins"] = pins
    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    design["nets"] = nets
    return design


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print("ok    %s" % text)
        else:
            self.failed += 1
            print("FAIL  %s" % text)


def core_box(design, settings):
    margin = number(settings, "core_margin")
    die = design["die"]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def blocks(design, lefs):
    return {name: component for name, component in design["components"].items()
            if lefs.get(component["master"], {}).get("class", "").startswith("BLOCK")}


def bbox(component, lefs):
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(report, design, lefs, settings, level):
    box = core_box(design, settings)
    core_area = (box[2] - box[0]) * (box[3] - box[1])
    used = 0.0
    for component in design["components"].values():
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        width, height = lefs[component["master"]]["size"]
        used += width * height
    utilization = used / core_area
    target = number(settings, "utilization(%s)" % level)
    growth = number(settings, "routing_growth(%s)" % level)
    low = target / (1 + growth) - 0.06
    report.check(low <= utilization <= target + TOLERANCE,
                 "utilization %.1f%% lies between %.1f%% and the target %.1f%% (growth to routing still to come)"
                 % (100 * utilization, 100 * low, 100 * target))


def check_keepouts(report, design, lefs, halo):
    macro_boxes = [bbox(component, lefs) for component in blocks(design, lefs).values()]
    intruders = 0
    for name, component in design["components"].items():
        if lefs[component["master"]]["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cell = bbox(component, lefs)
        for macro in macro_boxes:
            if (cell[0] < macro[2] + halo - TOLERANCE and macro[0] - halo + TOLERANCE < cell[2] and
                    cell[1] < macro[3] + halo - TOLERANCE and macro[1] - halo + TOLERANCE < cell[3]):
                intruders += 1
                break
    report.check(intruders == 0, "no standard cell within %.2f um of a macro (%d found)" % (halo, intruders))


def check_placed(report, design):
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))


def check_taps(report, design, lefs):
    taps = {}
    for component in design["components"].values():
        if lefs[component["master"]]["class"] == "CORE WELLTAP":
            taps.setdefault(round(component["y"], 3), []).append(component["x"])
    bare = 0
    for x_low, y, x_high in design["rows"]:
        if not any(x_low - TOLERANCE <= x < x_high for x in taps.get(round(y, 3), [])):
            bare += 1
    report.check(bare == 0, "every row piece has a tap (%d of %d without)" % (bare, len(design["rows"])))


def pin_edge(design, pin):
    die = design["die"]
    x, y = pin["x"], pin["y"]
    distances = {"left": abs(x - die[0]), "right": abs(die[2] - x), "bottom": abs(y - die[1]), "top": abs(die[3] - y)}
    return min(distances, key=distances.get)


def check_pin_sides(report, design, rules):
    for pattern, edge, span in rules:
        names = [name for name in design["pins"] if re.fullmatch(pattern, name)]
        wrong = [name for name in names if pin_edge(design, design["pins"][name]) != edge]
        outside = []
        if span is not None:
            outside = [name for name in names
                       if not span[0] - TOLERANCE <= design["pins"][name]["y" if edge in ("left", "right") else "x"] <= span[1] + TOLERANCE]
        report.check(names and not wrong and not outside,
                     "%d pins %s on the %s edge%s" % (len(names), pattern, edge,
                                                      "" if span is None else " within %.1f to %.1f um" % span))


def check_pin_layers(report, design, top_layer):
    limit = int(top_layer[1:])
    high = [name for name, pin in design["pins"].items()
            if not pin["special"] and pin["layer"] and int(pin["layer"][1:]) > limit]
    report.check(not high, "signal pins on %s or below (%d above)" % (top_layer, len(high)))


def check_supply_pins(report, design, layer):
    supplies = [name for name, pin in design["pins"].items() if pin["special"]]
    wrong = [name for name in supplies if design["pins"][name]["layer"] != layer]
    report.check(supplies and not wrong, "supply pins %s on %s" % (" ".join(sorted(supplies)), layer))


# SCAN
def driver(design, lefs, net):
    for owner, pin in design["nets"].get(net, []):
        if owner == "PIN":
            if pin in design["pins"]:
                return ("PIN", pin)
        elif owner in design["components"]:
            master = design["components"][owner]["master"]
            if lefs[master]["pins"].get(pin) == "OUTPUT":
                return (owner, pin)
    return None


def build_pin_index(design):
    index = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            index[connection] = net
    return index


def clock_root(design, lefs, index, flop):
    net = index.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source = driver(design, lefs, net)
        if source is None:
            return None
        owner, pin = source
        if owner == "PIN":
            return pin
        master = design["components"][owner]["master"]
        inputs = [name for name, direction in lefs[master]["pins"].items() if direction == "INPUT"]
        follow = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
        if follow is None:
            return None
        net = index.get((owner, follow))
    return None


def is_repeater(master):
    return re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master) is not None


def through_repeaters(design, lefs, index, net, wanted):
    """Nets reached from net through buffers and inverters, up to the first that holds a wanted pin."""
    frontier = [net]
    # A routed chain end can run through a long row of repeaters to its pin.
    for _ in range(64):
        following = []
        for current in frontier:
            connections = design["nets"].get(current, [])
            if any(wanted(owner, pin) for owner, pin in connections):
                return current
            for owner, pin in connections:
                component = design["components"].get(owner)
                if component and is_repeater(component["master"]) and lefs[component["master"]]["pins"].get(pin) == "INPUT":
                    following.append(index.get((owner, "Y")))
        frontier = [candidate for candidate in following if candidate]
        if not frontier:
            return None
    return None


def check_chains(report, design, lefs, level, settings):
    index = build_pin_index(design)
    flops = {name for name, component in design["components"].items() if re.match(r"SDF[HL]x", component["master"])}
    loads = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if pin == "SI" and owner in flops:
                loads.setdefault(net, []).append(owner)
    chained = set()
    chains = []
    broken = []
    for port in sorted(design["pins"], key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        if not re.fullmatch(r"scan_in\[\d+\]", port):
            continue
        def takes_scan(owner, pin):
            return pin == "SI" and owner in flops or owner == "PIN" and pin.startswith("scan_out")

        net = through_repeaters(design, lefs, index, design["pins"][port]["net"], takes_scan)
        members = []
        while net is not None and len(loads.get(net, [])) == 1 and len(members) <= len(flops):
            flop = loads[net][0]
            members.append(flop)
            net = through_repeaters(design, lefs, index, index.get((flop, "QN")), takes_scan)
        if not members:
            continue
        ends = [pin for owner, pin in design["nets"].get(net, []) if owner == "PIN"]
        expected = port.replace("scan_in", "scan_out")
        if expected not in ends:
            broken.append(port)
        chains.append((port, members))
        chained.update(members)
    report.check(not broken, "each chain from scan_in[i] ends on scan_out[i] (%d do not: %s)" % (len(broken), " ".join(broken[:4])))
    report.check(chained == flops, "every scan flop is on a chain (%d of %d)" % (len(chained & flops), len(flops)))
    longest = max((len(members) for _, members in chains), default=0)
    report.check(chains and longest <= SCAN_LIMIT, "%d chains, the longest %d flops (limit %d)" % (len(chains), longest, SCAN_LIMIT))
    mixed = []
    domains = {}
    for port, members in chains:
        roots = {clock_root(design, lefs, index, flop) for flop in members}
        if len(roots) != 1 or None in roots:
            mixed.append(port)
        else:
            domains[port] = roots.pop()
    report.check(not mixed, "no chain mixes or loses clock domains (%d do: %s)" % (len(mixed), " ".join(mixed[:4])))
    first_stages = [port for port, members in chains if re.search(r"stage1|sync", members[-1])]
    report.check(not first_stages, "no chain ends on a synchronizer's first stage")
    if level == "bkh_top":
        core = sum(1 for root in domains.values() if root == "core_clk")
        apb = sum(1 for root in domains.values() if root == "apb_clk")
        report.check(core == int(settings["top_core_chains"]) and apb == int(settings["top_apb_chains"]),
                     "top chains by domain: core_clk %d, apb_clk %d" % (core, apb))
        check_partition_scan(report, design, lefs)
    else:
        inputs = [name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)]
        report.check(len(chains) == len(inputs), "every scan_in bit of the partition starts a chain (%d of %d)" % (len(chains), len(inputs)))


def check_partition_scan(report, design, lefs):
    index = build_pin_index(design)
    wrong = []
    for name, component in blocks(design, lefs).items():
        for pin in lefs[component["master"]]["pins"]:
            if not re.fullmatch(r"scan_(in|out)\[\d+\]", pin):
                continue
            net = index.get((name, pin))
            source = driver(design, lefs, net) if pin.startswith("scan_in") else None
            while source and source[0] != "PIN" and is_repeater(design["components"][source[0]]["master"]):
                net = index.get((source[0], "A"))
                source = driver(design, lefs, net)
            if pin.startswith("scan_out"):
                net = through_repeaters(design, lefs, index, net, lambda owner, other: owner == "PIN")
            ports = [other for owner, other in design["nets"].get(net, []) if owner == "PIN"]
            if len(ports) != 1 or not ports[0].startswith(pin.split("[")[0]):
                wrong.append("%s/%s" % (name, pin))
    report.check(not wrong, "each partition scan pin is wired to its own top-level scan port (%d are not)" % len(wrong))


# LEVELS
def check_slice(report, design, lefs, settings):
    macros = blocks(design, lefs)
    box = core_box(design, settings)
    middle = (design["die"][0] + design["die"][2]) / 2
    report.check(len(macros) == 4, "four line buffer macros (%d)" % len(macros))
    for name, macro in sorted(macros.items()):
        outline = bbox(macro, lefs)
        west = outline[0] < middle
        orient = ORIENT_NAMES[macro["orient"]]
        flush = abs(outline[0] - box[0]) < TOLERANCE if west else abs(outline[2] - box[2]) < TOLERANCE
        report.check(orient == ("MY" if west else "R0") and flush,
                     "%s is %s on the %s side, flush with the core edge" % (name, orient, "west" if west else "east"))
    check_keepouts(report, design, lefs, number(settings, "macro_halo") - 0.1)
    check_pin_sides(report, design, [
        (r"st_\w+(\[\d+\])?", "bottom", None),
        (r"res_\w+(\[\d+\])?", "top", None),
        (r"scan_\w+(\[\d+\])?|rst_n|core_clk", "bottom", None),
        (r"core_clk", "bottom", (middle - 1.0, middle + 1.0)),
    ])


def check_comp(report, design, lefs, settings):
    macros = blocks(design, lefs)
    report.check(len(macros) == 8, "eight accumulator macros (%d)" % len(macros))
    outline_file = os.path.join(ROOT, "build", "bkh_slice", "place", "outline.tcl")
    slice_x = {}
    slice_width = None
    if os.path.exists(outline_file):
        with open(outline_file) as text:
            for line in text:
                match = re.match(r"set slice_result_x\((\S+)\) (\S+)", line)
                if match:
                    slice_x[match.group(1)] = float(match.group(2))
                match = re.match(r"set slice_die_width (\S+)", line)
                if match:
                    slice_width = float(match.group(1))
    report.check(slice_width is not None, "the slice outline is at hand for alignment")
    gap = number(settings, "partition_gap")
    for lane in range(4):
        middle = lane * (slice_width or 0) + lane * gap + (slice_width or 0) / 2
        pair = sorted((bbox(macro, lefs)[0], ORIENT_NAMES[macro["orient"]], name) for name, macro in macros.items()
                      if abs(bbox(macro, lefs)[0] + lefs[macro["master"]]["size"][0] - middle) < 20 or
                      abs(bbox(macro, lefs)[0] - middle) < 20)
        report.check(len(pair) == 2 and pair[0][1] == "R0" and pair[1][1] == "MY" and
                     all("lane%d" % lane in name for _, _, name in pair),
                     "lane %d macros back to back, the west one R0 and the east one MY (pins facing the lane's logic)" % lane)
        misplaced = []
        for pin, x in slice_x.items():
            name = pin.replace("res_", "res%d_" % lane)
            if name not in design["pins"] or abs(design["pins"][name]["x"] - (lane * (slice_width + gap) + x)) > 0.05:
                misplaced.append(name)
        report.check(slice_x and not misplaced, "lane %d result pins stand above the slice's (%d off)" % (lane, len(misplaced)))
    check_keepouts(report, design, lefs, number(settings, "macro_halo") - 0.1)
    check_pin_sides(report, design, [
        (r"res\d_\w+(\[\d+\])?", "bottom", None),
        (r"out\d_\w+(\[\d+\])?", "right", None),
        (r"scan_\w+(\[\d+\])?|rst_n|core_clk", "bottom", None),
    ])


def check_top(report, design, lefs, settings):
    parts = blocks(design, lefs)
    slices = sorted((bbox(part, lefs), name) for name, part in parts.items() if part["master"] == "bkh_slice")
    comps = [(bbox(part, lefs), name) for name, part in parts.items() if part["master"] == "bkh_comp"]
    report.check(len(slices) == 4 and len(comps) == 1, "four slices and one compositor")
    if len(slices) != 4 or len(comps) != 1:
        return
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = number(settings, "top_aspect")
    report.check(abs(width / height - aspect) <= 0.01 * aspect, "die %.1f x %.1f um, width over height %.3f (%.1f)" % (width, height, width / height, aspect))
    orients = {ORIENT_NAMES[parts[name]["orient"]] for _, name in slices + comps}
    report.check(orients == {"R0"}, "partitions all R0")
    report.check(len({round(outline[1], 3) for outline, _ in slices}) == 1, "slices in one row")
    comp = comps[0][0]
    limit = number(settings, "channel_limit")
    channels = {
        "west": slices[0][0][0] - die[0],
        "east": die[2] - slices[-1][0][2],
        "south": slices[0][0][1] - die[1],
        "under the strip": comp[1] - slices[0][0][3],
        "north": die[3] - comp[3],
    }
    for index in range(3):
        channels["between slices %d and %d" % (index, index + 1)] = slices[index + 1][0][0] - slices[index][0][2]
    for name, value in channels.items():
        report.check(0 < value <= limit + TOLERANCE, "%s channel %.2f um (at most %.1f)" % (name, value, limit))
    report.check(abs(comp[0] - slices[0][0][0]) < TOLERANCE and abs(comp[2] - slices[-1][0][2]) < TOLERANCE,
                 "compositor strip spans the row of slices")
    check_keepouts(report, design, lefs, number(settings, "partition_halo") - 0.1)
    half = (die[1] + die[3]) / 2
    check_pin_sides(report, design, [
        (r"s_pix_\w+(\[\d+\])?", "left", (die[1], half)),
        (r"apb_p\w+(\[\d+\])?", "left", (half, die[3])),
        (r"m_out\d_\w+(\[\d+\])?", "right", (die[1], half)),
        (r"scan_\w+(\[\d+\])?", "bottom", None),
    ])
    check_reserved_tracks(report, design, settings)


def check_reserved_tracks(report, design, settings):
    period = int(settings["reserved_track_period"])
    patterns = [track for track in design["tracks"] if track[4] == "M7" and track[0] == "X"]
    steps = {track[3] for track in patterns}
    pitch = min(steps) // period if steps else 0
    origin = min(track[1] for track in patterns) - pitch if patterns else 0
    reserved_used = [track for track in patterns if (track[1] - origin) % (period * pitch) == 0 or track[3] != period * pitch]
    report.check(patterns and len(patterns) == period - 1 and not reserved_used,
                 "M7 keeps every %s track free: %d track patterns of step %s" % (
                     ["", "", "second", "third"][period] if period < 4 else period, len(patterns), sorted(steps)))
    straps = [(x, width) for x, width in design["m7_straps"]]
    covering = [x for x, width in straps
                if pitch and min((x - origin) % (period * pitch), period * pitch - (x - origin) % (period * pitch)) < width / 2 + 16 + 32]
    report.check(straps and not covering, "M7 supply straps stay off the reserved tracks (%d of %d on them)" % (len(covering), len(straps)))


def check_bumps(report, design, level):
    path = os.path.join(ROOT, "build", level, "place", "bumps.csv")
    bumps = []
    if os.path.exists(path):
        with open(path) as text:
            for line in text.read().splitlines()[1:]:
                net, layer, x, y = line.split(",")
                bumps.append((net, float(x), float(y)))
    missed = [bump for bump in bumps
              if not any(net == bump[0] and abs(x - bump[1]) <= width / 2 and low <= bump[2] <= high
                         for net, x, width, low, high in design["m9_straps"])]
    report.check(bumps and not missed, "every bump lands on an M9 strap of its net (%d of %d miss)" % (len(missed), len(bumps)))


def check_routing_settings(report, settings, level):
    with open(os.path.join(ROOT, "signoff", level + ".limits.toml"), "rb") as limits:
        expected = tomllib.load(limits).get("routing", {}).get("top_layer")
    layer = settings.get("top_routing_layer(%s)" % level)
    report.check(expected is not None and layer == expected,
                 "flow routes %s up to %s, the limit's top layer %s" % (level, layer, expected))
    return layer or expected


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("level", choices=["bkh_slice", "bkh_comp", "bkh_top"])
    parser.add_argument("--def", dest="def_file", help="placed DEF; default: the level's latest placement stage")
    arguments = parser.parse_args()
    level = arguments.level
    def_file = arguments.def_file
    if def_file is None:
        stages = sorted(glob.glob(os.path.join(ROOT, "build", level, "place", "[0-9]_*.def")))
        def_file = stages[-1] if stages else None
    report = Report()
    if def_file is None or not os.path.exists(def_file):
        print("FAIL  no placed DEF for %s" % level)
        print("floorplan check %s: 0 passed, 1 failed" % level)
        return 1
    print("floorplan check %s on %s" % (level, os.path.relpath(def_file, ROOT)))
    settings = read_settings()
    lef_paths = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_paths += [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_128x64")]
    lef_paths += [os.path.join(ROOT, "build", name, "place", name + ".lef") for name in ("bkh_slice", "bkh_comp") if level == "bkh_top"]
    lefs = read_lefs(lef_paths)
    design = read_def(def_file)

    layer = check_routing_settings(report, settings, level)
    check_placed(report, design)
    check_taps(report, design, lefs)
    check_pin_layers(report, design, layer)
    if level == "bkh_slice":
        check_utilization(report, design, lefs, settings, level)
        check_supply_pins(report, design, "M6")
        check_slice(report, design, lefs, settings)
    elif level == "bkh_comp":
        check_utilization(report, design, lefs, settings, level)
        check_supply_pins(report, design, "M6")
        check_comp(report, design, lefs, settings)
    else:
        check_top(report, design, lefs, settings)
        check_bumps(report, design, level)
    check_chains(report, design, lefs, level, settings)
    print("floorplan check %s: %d passed, %d failed" % (level, report.passed, report.failed))
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
