import csv
import re
import sys

BUMPS = "build/bkh_top/place/bumps.csv"
CONFIG = "signoff/bkh_top.toml"
NOTE = "# ISP bumps over the block, from the floorplan's bump list by flow/power_sources.py\n"


def sources(path):
    points = {"VDD": [], "VSS": []}
    with open(path) as bumps:
        for row in csv.DictReader(bumps):
            points[row["net"]].append(f'["{row["layer"]}", {float(row["x_um"]):.3f}, {float(row["y_um"]):.3f}]')
    return points


def main():
    bumps = sys.argv[1] if len(sys.argv) > 1 else BUMPS
    points = sources(bumps)
    if not points["VDD"] or not points["VSS"]:
        sys.exit(f"power_sources: no bumps of both nets in {bumps}")
    table = NOTE + "[power]\n"
    for net in ("VDD", "VSS"):
        table += f"sources.{net} = [\n" + "".join(f"  {point},\n" for point in points[net]) + "]\n"
    with open(CONFIG) as config:
        text = config.read()
    text = re.sub(r"\n*(# ISP bumps[^\n]*\n)?\[power\]\n(sources\.\w+ = \[\n(  [^\n]*\n)*\]\n)*", "\n", text)
    with open(CONFIG, "w") as config:
        config.write(text.rstrip("\n") + "\n\n" + table)
    print(f"power_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS bumps into {CONFIG}")


main()
