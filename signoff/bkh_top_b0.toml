# Written by scripts/b0_configs.py from signoff/bkh_top.toml: edit that file and run it again.
include = "signoff/bkh_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/bkh_top.func.sdc", "eco/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bkh_top.shift.sdc", "eco/b0.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "bkh_slice"
lef = "build/bkh_slice_b0/views/bkh_slice.lef"
gds = "build/bkh_slice_b0/final/bkh_slice.gds"
report = "build/signoff/bkh_slice_b0/report.json"
lib = { slow = "build/bkh_slice_b0/views/bkh_slice_SS.lib", typical = "build/bkh_slice_b0/views/bkh_slice_TT.lib", fast = "build/bkh_slice_b0/views/bkh_slice_FF.lib" }

[[macro]]
name = "bkh_comp"
lef = "build/bkh_comp_b0/views/bkh_comp.lef"
gds = "build/bkh_comp_b0/final/bkh_comp.gds"
report = "build/signoff/bkh_comp_b0/report.json"
lib = { slow = "build/bkh_comp_b0/views/bkh_comp_SS.lib", typical = "build/bkh_comp_b0/views/bkh_comp_TT.lib", fast = "build/bkh_comp_b0/views/bkh_comp_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "outside pins, asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_commit.acknowledge", "u_commit.configured"]
reason = "the commit's four-phase request and acknowledge and the configured level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.width", "u_apb.height", "u_apb.g_threshold[*].value", "u_apb.g_bin[*].radius_value", "u_apb.g_bin[*].reciprocal_value"]
to = ["u_commit.u_staging.*"]
reason = "the shadow set is held stable while the request is up, and the staging set loads only on the synchronized request"

[[allow]]
what = "unread_input"
names = ["s_pix_tlast", "s_pix_tuser"]
reason = "the front end takes row and frame ends from WIDTH and HEIGHT, and the specification accepts these two with each pixel without using them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "s_pix_*"
modes = ["shift"]
input_ns = [0.0, 0.355]  # functional ports keep their budgets at the shift clock
output_ns = [0.0, 0.445]

[[timing.port]]
name = "m_out*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# B0 is an ECO on the routed A0 layout: the tree, macros, pins and outline stay.
[frozen]
start = "build/bkh_top/final/bkh_top.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the production stepping's hold and transition targets, met by added, resized and re-thresholded cells alone"

[files]
synth = "build/bkh_top/synth/bkh_top.v"
def = "build/bkh_top_b0/final/bkh_top.def"
gds = "build/bkh_top_b0/final/bkh_top.gds"

# ISP bumps over the block, from the floorplan's bump list by flow/power_sources.py
[power]
sources.VDD = [
  ["M9", 15.000, 20.000],
  ["M9", 15.000, 70.000],
  ["M9", 15.000, 120.000],
  ["M9", 15.000, 170.000],
  ["M9", 15.000, 220.000],
  ["M9", 65.000, 20.000],
  ["M9", 65.000, 70.000],
  ["M9", 65.000, 120.000],
  ["M9", 65.000, 170.000],
  ["M9", 65.000, 220.000],
  ["M9", 115.000, 20.000],
  ["M9", 115.000, 70.000],
  ["M9", 115.000, 120.000],
  ["M9", 115.000, 170.000],
  ["M9", 115.000, 220.000],
  ["M9", 165.000, 20.000],
  ["M9", 165.000, 70.000],
  ["M9", 165.000, 120.000],
  ["M9", 165.000, 170.000],
  ["M9", 165.000, 220.000],
  ["M9", 215.000, 20.000],
  ["M9", 215.000, 70.000],
  ["M9", 215.000, 120.000],
  ["M9", 215.000, 170.000],
  ["M9", 215.000, 220.000],
  ["M9", 265.000, 20.000],
  ["M9", 265.000, 70.000],
  ["M9", 265.000, 120.000],
  ["M9", 265.000, 170.000],
  ["M9", 265.000, 220.000],
  ["M9", 315.000, 20.000],
  ["M9", 315.000, 70.000],
  ["M9", 315.000, 120.000],
  ["M9", 315.000, 170.000],
  ["M9", 315.000, 220.000],
  ["M9", 365.000, 20.000],
  ["M9", 365.000, 70.000],
  ["M9", 365.000, 120.000],
  ["M9", 365.000, 170.000],
  ["M9", 365.000, 220.000],
  ["M9", 415.000, 20.000],
  ["M9", 415.000, 70.000],
  ["M9", 415.000, 120.000],
  ["M9", 415.000, 170.000],
  ["M9", 415.000, 220.000],
  ["M9", 465.000, 20.000],
  ["M9", 465.000, 70.000],
  ["M9", 465.000, 120.000],
  ["M9", 465.000, 170.000],
  ["M9", 465.000, 220.000],
  ["M9", 515.000, 20.000],
  ["M9", 515.000, 70.000],
  ["M9", 515.000, 120.000],
  ["M9", 515.000, 170.000],
  ["M9", 515.000, 220.000],
]
sources.VSS = [
  ["M9", 40.000, 20.000],
  ["M9", 40.000, 70.000],
  ["M9", 40.000, 120.000],
  ["M9", 40.000, 170.000],
  ["M9", 40.000, 220.000],
  ["M9", 90.000, 20.000],
  ["M9", 90.000, 70.000],
  ["M9", 90.000, 120.000],
  ["M9", 90.000, 170.000],
  ["M9", 90.000, 220.000],
  ["M9", 140.000, 20.000],
  ["M9", 140.000, 70.000],
  ["M9", 140.000, 120.000],
  ["M9", 140.000, 170.000],
  ["M9", 140.000, 220.000],
  ["M9", 190.000, 20.000],
  ["M9", 190.000, 70.000],
  ["M9", 190.000, 120.000],
  ["M9", 190.000, 170.000],
  ["M9", 190.000, 220.000],
  ["M9", 240.000, 20.000],
  ["M9", 240.000, 70.000],
  ["M9", 240.000, 120.000],
  ["M9", 240.000, 170.000],
  ["M9", 240.000, 220.000],
  ["M9", 290.000, 20.000],
  ["M9", 290.000, 70.000],
  ["M9", 290.000, 120.000],
  ["M9", 290.000, 170.000],
  ["M9", 290.000, 220.000],
  ["M9", 340.000, 20.000],
  ["M9", 340.000, 70.000],
  ["M9", 340.000, 120.000],
  ["M9", 340.000, 170.000],
  ["M9", 340.000, 220.000],
  ["M9", 390.000, 20.000],
  ["M9", 390.000, 70.000],
  ["M9", 390.000, 120.000],
  ["M9", 390.000, 170.000],
  ["M9", 390.000, 220.000],
  ["M9", 440.000, 20.000],
  ["M9", 440.000, 70.000],
  ["M9", 440.000, 120.000],
  ["M9", 440.000, 170.000],
  ["M9", 440.000, 220.000],
  ["M9", 490.000, 20.000],
  ["M9", 490.000, 70.000],
  ["M9", 490.000, 120.000],
  ["M9", 490.000, 170.000],
  ["M9", 490.000, 220.000],
]
