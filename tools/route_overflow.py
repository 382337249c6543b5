#!/usr/bin/env python3
"""Global-route overflow that detailed routing starts from, read from laypnr's logs.

The flow's global-route stage and the B0 ECO print a line of their own,
"global route end: LABEL", after each global_route call. laypnr ends a route
that leaves gcell edges over the adjusted capacity with GRT-9010 ("N gcell
edges exceed the adjusted capacity by T tracks"), and prints nothing of the
kind for a route without overflow. Each route's overflow is therefore the
GRT-9010 line between its end line and the one before.

Each log is given as NAME=PATH. The check prints every route's overflow and
passes only if the last route of every log ends with none. A missing or empty
log, a log without an end line, lines after the last end line that belong to
a route, or a GRT-9010 line in another form fail it.
"""
import argparse
import re
import sys

END = re.compile(r"^global route end: (\S+)\s*$")
OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
ROUTE_LINE = re.compile(r"GRT-(9010|9038|0752)")


def read_routes(path):
    """Returns [(label, edges, tracks)] and a list of faults."""
    faults = []
    routes = []
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return routes, [f"cannot read {path}: {error.strerror}"]
    over = None
    open_route = False
    for number, line in enumerate(lines, 1):
        end = END.match(line)
        if end:
            edges, tracks = over if over else (0, 0)
            routes.append((end.group(1), edges, tracks))
            over = None
            open_route = False
            continue
        if ROUTE_LINE.search(line):
            open_route = True
        if "GRT-9010" in line:
            match = OVER.search(line)
            if not match:
                faults.append(f"{path}:{number}: GRT-9010 line not understood: {line.strip()}")
                continue
            over = (int(match.group(1)), int(match.group(2)))
    if not routes:
        faults.append(f"{path}: no 'global route end' line, so no route is known to have finished")
    if open_route or over:
        faults.append(f"{path}: route messages after the last 'global route end' line")
    return routes, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", metavar="NAME=PATH")
    args = parser.parse_args()
    failed = False
    for item in args.logs:
        name, sep, path = item.partition("=")
        if not sep or not name or not path:
            print(f"FAIL argument {item!r} is not NAME=PATH")
            failed = True
            continue
        routes, faults = read_routes(path)
        for label, edges, tracks in routes:
            print(f"route {name} {label}: {tracks} tracks over on {edges} gcell edges")
        for fault in faults:
            print(f"FAIL {name}: {fault}")
        if faults:
            failed = True
            continue
        label, edges, tracks = routes[-1]
        verdict = "pass" if tracks == 0 and edges == 0 else "fail"
        print(f"verdict {name}: last route ({label}) {tracks} tracks over: {verdict}")
        failed = failed or verdict != "pass"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
