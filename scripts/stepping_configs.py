#!/usr/bin/env python3
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("bkh_slice", "bkh_comp", "bkh_top")
PARTITIONS = ("bkh_slice", "bkh_comp")
DESIGNS = {"bkh_slice": "designs/bkh_slice.json", "bkh_comp": "designs/bkh_comp.json", "bkh_top": "design.json"}
HEADER = "# Written by scripts/stepping_configs.py from signoff/{level}.toml: edit that file and run it again.\n"
FROZEN_B0 = """# B0 is an ECO on the routed A0 layout: the tree, macros, pins and outline stay.
[frozen]
start = "build/{level}/final/{level}.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the production stepping's hold and transition targets, met by added, resized and re-thresholded cells alone"

"""
FROZEN_B1 = {
    "bkh_comp": """# B1 is a functional ECO on the routed B0 layout: the tree, macros, pins and outline stay.
[frozen]
start = "build/bkh_comp_b0/final/bkh_comp.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the opaque layer's change, patched into the B0 layout by the cones of the registers it assigns"

""",
    "bkh_top": """# The top's B1 layout is its B0 layout byte for byte, with the B1 compositor
# inside it. Sign-off refuses a start that is the final layout itself, so the
# top is held to its A0 layout as in B0.
[frozen]
start = "build/bkh_top/final/bkh_top.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "only the compositor changes in B1, its views ask no repair of the top, and the top keeps its B0 layout"

""",
}
# The partition of each stepping's top: (folder, sign-off run)
STEPPING_PARTS = {
    "b0": {"bkh_slice": "bkh_slice_b0", "bkh_comp": "bkh_comp_b0"},
    "b1": {"bkh_slice": "bkh_slice_b0", "bkh_comp": "bkh_comp_b1"},
}


def stepping_text(level, text, stepping, frozen):
    for mode in ("func", "shift"):
        old = f'sdc = ["constraints/{level}.{mode}.sdc"]'
        assert old in text, old
        text = text.replace(old, f'sdc = ["constraints/{level}.{mode}.sdc", "eco/b0.sdc"]')
    for name in ("def", "gds"):
        old = f'{name} = "build/{level}/final/{level}.{name}"'
        assert old in text, old
        text = text.replace(old, f'{name} = "build/{level}_{stepping}/final/{level}.{name}"')
    for part, folder in STEPPING_PARTS[stepping].items():
        text = text.replace(f"build/{part}/views/", f"build/{folder}/views/")
        text = text.replace(f'gds = "build/{part}/final/{part}.gds"',
                            f'gds = "build/{folder}/final/{part}.gds"\nreport = "build/signoff/{folder}/report.json"')
    if stepping == "b1":
        old = f'design = "{DESIGNS[level]}"'
        assert old in text, old
        text = text.replace(old, f'design = "designs/{level}_b1.json"')
        if level in PARTITIONS:
            old = f'synth = "build/{level}/synth/{level}.v"'
            assert old in text, old
            text = text.replace(old, f'synth = "build/{level}_b1/synth/{level}.v"')
    assert "\n[files]" in text
    text = text.replace("\n[files]", "\n" + frozen + "[files]", 1)
    return HEADER.format(level=level) + text


# B1 DESIGNS
# The B1 RTL replaces the compositor lane by its patched copy in the build,
# and every bench run takes the B1 model.
def b1_design(level):
    design = json.loads((ROOT / DESIGNS[level]).read_text())
    files = []
    for pattern in design["files"]:
        if pattern == "rtl/comp/*.sv":
            files += ["rtl/comp/bkh_comp.sv", "rtl/comp/bkh_comp_[!l]*.sv", "build/rtl_b1/bkh_comp_lane.sv"]
        else:
            files.append(pattern)
    assert "build/rtl_b1/bkh_comp_lane.sv" in files
    design["files"] = files
    design["bench"]["plusargs"] = [f"{args} +stepping=b1" for args in design["bench"]["plusargs"]]
    return json.dumps(design, indent=2) + "\n"


for level in LEVELS:
    source = (ROOT / "signoff" / f"{level}.toml").read_text()
    (ROOT / "signoff" / f"{level}_b0.toml").write_text(stepping_text(level, source, "b0", FROZEN_B0.format(level=level)))
for level in ("bkh_comp", "bkh_top"):
    source = (ROOT / "signoff" / f"{level}.toml").read_text()
    (ROOT / "signoff" / f"{level}_b1.toml").write_text(stepping_text(level, source, "b1", FROZEN_B1[level]))
    (ROOT / "designs" / f"{level}_b1.json").write_text(b1_design(level))
