# Written by scripts/stepping_configs.py from signoff/bkh_comp.toml: edit that file and run it again.
include = "signoff/bkh_comp.limits.toml"
design = "designs/bkh_comp.json"

[[mode]]
name = "func"
sdc = ["constraints/bkh_comp.func.sdc", "eco/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bkh_comp.shift.sdc", "eco/b0.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "res*"
input_ns = [0.0, 0.461]  # 400 ps in the slice and 61 ps of wire
output_ns = [0.0, 0.461]

[[timing.port]]
name = "out*"
input_ns = [0.0, 0.461]  # wire and the top's output buffer
output_ns = [0.0, 0.461]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.561]  # the top's reset synchronizer and wire

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]  # the top's 3 ns scan budget plus the route across its channels
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.461]  # chain ends stay near their pins, like the result link

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# B0 is an ECO on the routed A0 layout: the tree, macros, pins and outline stay.
[frozen]
start = "build/bkh_comp/final/bkh_comp.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the production stepping's hold and transition targets, met by added, resized and re-thresholded cells alone"

[files]
synth = "build/bkh_comp/synth/bkh_comp.v"
def = "build/bkh_comp_b0/final/bkh_comp.def"
gds = "build/bkh_comp_b0/final/bkh_comp.gds"
