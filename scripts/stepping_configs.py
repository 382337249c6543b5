#!/usr/bin/env python3
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("bkh_slice", "bkh_comp", "bkh_top")
PARTITIONS = ("bkh_slice", "bkh_comp")
FROZEN = """# B0 is an ECO on the routed A0 layout: the tree, macros, pins and outline stay.
[frozen]
start = "build/{level}/final/{level}.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the production stepping's hold and transition targets, met by added, resized and re-thresholded cells alone"

"""


def b0_text(level, text):
    for mode in ("func", "shift"):
        old = f'sdc = ["constraints/{level}.{mode}.sdc"]'
        assert old in text, old
        text = text.replace(old, f'sdc = ["constraints/{level}.{mode}.sdc", "eco/b0.sdc"]')
    for name in ("def", "gds"):
        old = f'{name} = "build/{level}/final/{level}.{name}"'
        assert old in text, old
        text = text.replace(old, f'{name} = "build/{level}_b0/final/{level}.{name}"')
    for part in PARTITIONS:
        text = text.replace(f"build/{part}/views/", f"build/{part}_b0/views/")
        text = text.replace(f'gds = "build/{part}/final/{part}.gds"',
                            f'gds = "build/{part}_b0/final/{part}.gds"\nreport = "build/signoff/{part}_b0/report.json"')
    assert "\n[files]" in text
    text = text.replace("\n[files]", "\n" + FROZEN.format(level=level) + "[files]", 1)
    header = f"# Written by scripts/b0_configs.py from signoff/{level}.toml: edit that file and run it again.\n"
    return header + text


for level in LEVELS:
    source = ROOT / "signoff" / f"{level}.toml"
    (ROOT / "signoff" / f"{level}_b0.toml").write_text(b0_text(level, source.read_text()))
