#!/usr/bin/env python3
import argparse
import re
import sys


# One flop in the middle of the netlist has its scan input tied low, which
# breaks the chain that holds it and leaves every other chain whole.
def break_chain(source, target):
    with open(source) as handle:
        text = handle.read()
    inputs = [match for match in re.finditer(r"\.SI\(([^()]+)\)", text) if "scan_in" not in match.group(1)]
    if not inputs:
        raise SystemExit("no scan input found in %s" % source)
    chosen = inputs[len(inputs) // 2]
    flop = re.findall(r"SDF\w+\s+(\S+)\s*\(", text[:chosen.start()])[-1]
    with open(target, "w") as handle:
        handle.write(text[:chosen.start()] + ".SI(1'b0)" + text[chosen.end():])
    print("scan input of %s tied low" % flop)


# The second half of the nets lose their parasitics, while every section
# header stays in place.
def cut_spef(source, target):
    with open(source) as handle:
        text = handle.read()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    if len(starts) < 2:
        raise SystemExit("no nets in %s" % source)
    half = starts[len(starts) // 2]
    with open(target, "w") as handle:
        handle.write(text[:half])
    print("%d of %d nets kept" % (len(starts) // 2, len(starts)))


# Every RVT and LVT cell of the layout becomes its SLVT twin.
def all_slvt(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"(\w+_ASAP7_75t_)(R|L)\b", r"\1SL", text)
    with open(target, "w") as handle:
        handle.write(text)
    print("%d cells moved to SLVT" % count)


def main():
    parser = argparse.ArgumentParser(description="Bad inputs on which the own sign-off checks must fail")
    parser.add_argument("kind", choices=["chain", "spef", "slvt"])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    {"chain": break_chain, "spef": cut_spef, "slvt": all_slvt}[arguments.kind](arguments.source, arguments.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
