# Written by scripts/stepping_configs.py from signoff/bkh_top.toml: edit that file and run it again.
include = "signoff/bkh_top.limits.toml"
design = "designs/bkh_top_b1.json"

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
lef = "build/bkh_comp_b1/views/bkh_comp.lef"
gds = "build/bkh_comp_b1/final/bkh_comp.gds"
report = "build/signoff/bkh_comp_b1/report.json"
lib = { slow = "build/bkh_comp_b1/views/bkh_comp_SS.lib", typical = "build/bkh_comp_b1/views/bkh_comp_TT.lib", fast = "build/bkh_comp_b1/views/bkh_comp_FF.lib" }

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

# The top's B1 layout is its B0 layout byte for byte, with the B1 compositor
# inside it. Sign-off refuses a start that is the final layout itself, so the
# top is held to its A0 layout as in B0.
[frozen]
start = "build/bkh_top/final/bkh_top.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "only the compositor changes in B1, its views ask no repair of the top, and the top keeps its B0 layout"

[files]
synth = "build/bkh_top/synth/bkh_top.v"
def = "build/bkh_top_b1/final/bkh_top.def"
gds = "build/bkh_top_b1/final/bkh_top.gds"

# ISP bumps over the block, each pad fed along the M9 straps of its net, by flow/power_sources.py
[power]
sources.VDD = [
  ["M9", 15.000, 14.000],
  ["M9", 15.000, 17.000],
  ["M9", 15.000, 20.000],
  ["M9", 15.000, 23.000],
  ["M9", 15.000, 26.000],
  ["M9", 15.000, 64.000],
  ["M9", 15.000, 67.000],
  ["M9", 15.000, 70.000],
  ["M9", 15.000, 73.000],
  ["M9", 15.000, 76.000],
  ["M9", 15.000, 114.000],
  ["M9", 15.000, 117.000],
  ["M9", 15.000, 120.000],
  ["M9", 15.000, 123.000],
  ["M9", 15.000, 126.000],
  ["M9", 15.000, 164.000],
  ["M9", 15.000, 167.000],
  ["M9", 15.000, 170.000],
  ["M9", 15.000, 173.000],
  ["M9", 15.000, 176.000],
  ["M9", 15.000, 214.000],
  ["M9", 15.000, 217.000],
  ["M9", 15.000, 220.000],
  ["M9", 15.000, 223.000],
  ["M9", 15.000, 226.000],
  ["M9", 65.000, 14.000],
  ["M9", 65.000, 17.000],
  ["M9", 65.000, 20.000],
  ["M9", 65.000, 23.000],
  ["M9", 65.000, 26.000],
  ["M9", 65.000, 64.000],
  ["M9", 65.000, 67.000],
  ["M9", 65.000, 70.000],
  ["M9", 65.000, 73.000],
  ["M9", 65.000, 76.000],
  ["M9", 65.000, 114.000],
  ["M9", 65.000, 117.000],
  ["M9", 65.000, 120.000],
  ["M9", 65.000, 123.000],
  ["M9", 65.000, 126.000],
  ["M9", 65.000, 164.000],
  ["M9", 65.000, 167.000],
  ["M9", 65.000, 170.000],
  ["M9", 65.000, 173.000],
  ["M9", 65.000, 176.000],
  ["M9", 65.000, 214.000],
  ["M9", 65.000, 217.000],
  ["M9", 65.000, 220.000],
  ["M9", 65.000, 223.000],
  ["M9", 65.000, 226.000],
  ["M9", 115.000, 14.000],
  ["M9", 115.000, 17.000],
  ["M9", 115.000, 20.000],
  ["M9", 115.000, 23.000],
  ["M9", 115.000, 26.000],
  ["M9", 115.000, 64.000],
  ["M9", 115.000, 67.000],
  ["M9", 115.000, 70.000],
  ["M9", 115.000, 73.000],
  ["M9", 115.000, 76.000],
  ["M9", 115.000, 114.000],
  ["M9", 115.000, 117.000],
  ["M9", 115.000, 120.000],
  ["M9", 115.000, 123.000],
  ["M9", 115.000, 126.000],
  ["M9", 115.000, 164.000],
  ["M9", 115.000, 167.000],
  ["M9", 115.000, 170.000],
  ["M9", 115.000, 173.000],
  ["M9", 115.000, 176.000],
  ["M9", 115.000, 214.000],
  ["M9", 115.000, 217.000],
  ["M9", 115.000, 220.000],
  ["M9", 115.000, 223.000],
  ["M9", 115.000, 226.000],
  ["M9", 165.000, 14.000],
  ["M9", 165.000, 17.000],
  ["M9", 165.000, 20.000],
  ["M9", 165.000, 23.000],
  ["M9", 165.000, 26.000],
  ["M9", 165.000, 64.000],
  ["M9", 165.000, 67.000],
  ["M9", 165.000, 70.000],
  ["M9", 165.000, 73.000],
  ["M9", 165.000, 76.000],
  ["M9", 165.000, 114.000],
  ["M9", 165.000, 117.000],
  ["M9", 165.000, 120.000],
  ["M9", 165.000, 123.000],
  ["M9", 165.000, 126.000],
  ["M9", 165.000, 164.000],
  ["M9", 165.000, 167.000],
  ["M9", 165.000, 170.000],
  ["M9", 165.000, 173.000],
  ["M9", 165.000, 176.000],
  ["M9", 165.000, 214.000],
  ["M9", 165.000, 217.000],
  ["M9", 165.000, 220.000],
  ["M9", 165.000, 223.000],
  ["M9", 165.000, 226.000],
  ["M9", 215.000, 14.000],
  ["M9", 215.000, 17.000],
  ["M9", 215.000, 20.000],
  ["M9", 215.000, 23.000],
  ["M9", 215.000, 26.000],
  ["M9", 215.000, 64.000],
  ["M9", 215.000, 67.000],
  ["M9", 215.000, 70.000],
  ["M9", 215.000, 73.000],
  ["M9", 215.000, 76.000],
  ["M9", 215.000, 114.000],
  ["M9", 215.000, 117.000],
  ["M9", 215.000, 120.000],
  ["M9", 215.000, 123.000],
  ["M9", 215.000, 126.000],
  ["M9", 215.000, 164.000],
  ["M9", 215.000, 167.000],
  ["M9", 215.000, 170.000],
  ["M9", 215.000, 173.000],
  ["M9", 215.000, 176.000],
  ["M9", 215.000, 214.000],
  ["M9", 215.000, 217.000],
  ["M9", 215.000, 220.000],
  ["M9", 215.000, 223.000],
  ["M9", 215.000, 226.000],
  ["M9", 265.000, 14.000],
  ["M9", 265.000, 17.000],
  ["M9", 265.000, 20.000],
  ["M9", 265.000, 23.000],
  ["M9", 265.000, 26.000],
  ["M9", 265.000, 64.000],
  ["M9", 265.000, 67.000],
  ["M9", 265.000, 70.000],
  ["M9", 265.000, 73.000],
  ["M9", 265.000, 76.000],
  ["M9", 265.000, 114.000],
  ["M9", 265.000, 117.000],
  ["M9", 265.000, 120.000],
  ["M9", 265.000, 123.000],
  ["M9", 265.000, 126.000],
  ["M9", 265.000, 164.000],
  ["M9", 265.000, 167.000],
  ["M9", 265.000, 170.000],
  ["M9", 265.000, 173.000],
  ["M9", 265.000, 176.000],
  ["M9", 265.000, 214.000],
  ["M9", 265.000, 217.000],
  ["M9", 265.000, 220.000],
  ["M9", 265.000, 223.000],
  ["M9", 265.000, 226.000],
  ["M9", 315.000, 14.000],
  ["M9", 315.000, 17.000],
  ["M9", 315.000, 20.000],
  ["M9", 315.000, 23.000],
  ["M9", 315.000, 26.000],
  ["M9", 315.000, 64.000],
  ["M9", 315.000, 67.000],
  ["M9", 315.000, 70.000],
  ["M9", 315.000, 73.000],
  ["M9", 315.000, 76.000],
  ["M9", 315.000, 114.000],
  ["M9", 315.000, 117.000],
  ["M9", 315.000, 120.000],
  ["M9", 315.000, 123.000],
  ["M9", 315.000, 126.000],
  ["M9", 315.000, 164.000],
  ["M9", 315.000, 167.000],
  ["M9", 315.000, 170.000],
  ["M9", 315.000, 173.000],
  ["M9", 315.000, 176.000],
  ["M9", 315.000, 214.000],
  ["M9", 315.000, 217.000],
  ["M9", 315.000, 220.000],
  ["M9", 315.000, 223.000],
  ["M9", 315.000, 226.000],
  ["M9", 365.000, 14.000],
  ["M9", 365.000, 17.000],
  ["M9", 365.000, 20.000],
  ["M9", 365.000, 23.000],
  ["M9", 365.000, 26.000],
  ["M9", 365.000, 64.000],
  ["M9", 365.000, 67.000],
  ["M9", 365.000, 70.000],
  ["M9", 365.000, 73.000],
  ["M9", 365.000, 76.000],
  ["M9", 365.000, 114.000],
  ["M9", 365.000, 117.000],
  ["M9", 365.000, 120.000],
  ["M9", 365.000, 123.000],
  ["M9", 365.000, 126.000],
  ["M9", 365.000, 164.000],
  ["M9", 365.000, 167.000],
  ["M9", 365.000, 170.000],
  ["M9", 365.000, 173.000],
  ["M9", 365.000, 176.000],
  ["M9", 365.000, 214.000],
  ["M9", 365.000, 217.000],
  ["M9", 365.000, 220.000],
  ["M9", 365.000, 223.000],
  ["M9", 365.000, 226.000],
  ["M9", 415.000, 14.000],
  ["M9", 415.000, 17.000],
  ["M9", 415.000, 20.000],
  ["M9", 415.000, 23.000],
  ["M9", 415.000, 26.000],
  ["M9", 415.000, 64.000],
  ["M9", 415.000, 67.000],
  ["M9", 415.000, 70.000],
  ["M9", 415.000, 73.000],
  ["M9", 415.000, 76.000],
  ["M9", 415.000, 114.000],
  ["M9", 415.000, 117.000],
  ["M9", 415.000, 120.000],
  ["M9", 415.000, 123.000],
  ["M9", 415.000, 126.000],
  ["M9", 415.000, 164.000],
  ["M9", 415.000, 167.000],
  ["M9", 415.000, 170.000],
  ["M9", 415.000, 173.000],
  ["M9", 415.000, 176.000],
  ["M9", 415.000, 214.000],
  ["M9", 415.000, 217.000],
  ["M9", 415.000, 220.000],
  ["M9", 415.000, 223.000],
  ["M9", 415.000, 226.000],
  ["M9", 465.000, 14.000],
  ["M9", 465.000, 17.000],
  ["M9", 465.000, 20.000],
  ["M9", 465.000, 23.000],
  ["M9", 465.000, 26.000],
  ["M9", 465.000, 64.000],
  ["M9", 465.000, 67.000],
  ["M9", 465.000, 70.000],
  ["M9", 465.000, 73.000],
  ["M9", 465.000, 76.000],
  ["M9", 465.000, 114.000],
  ["M9", 465.000, 117.000],
  ["M9", 465.000, 120.000],
  ["M9", 465.000, 123.000],
  ["M9", 465.000, 126.000],
  ["M9", 465.000, 164.000],
  ["M9", 465.000, 167.000],
  ["M9", 465.000, 170.000],
  ["M9", 465.000, 173.000],
  ["M9", 465.000, 176.000],
  ["M9", 465.000, 214.000],
  ["M9", 465.000, 217.000],
  ["M9", 465.000, 220.000],
  ["M9", 465.000, 223.000],
  ["M9", 465.000, 226.000],
  ["M9", 515.000, 14.000],
  ["M9", 515.000, 17.000],
  ["M9", 515.000, 20.000],
  ["M9", 515.000, 23.000],
  ["M9", 515.000, 26.000],
  ["M9", 515.000, 64.000],
  ["M9", 515.000, 67.000],
  ["M9", 515.000, 70.000],
  ["M9", 515.000, 73.000],
  ["M9", 515.000, 76.000],
  ["M9", 515.000, 114.000],
  ["M9", 515.000, 117.000],
  ["M9", 515.000, 120.000],
  ["M9", 515.000, 123.000],
  ["M9", 515.000, 126.000],
  ["M9", 515.000, 164.000],
  ["M9", 515.000, 167.000],
  ["M9", 515.000, 170.000],
  ["M9", 515.000, 173.000],
  ["M9", 515.000, 176.000],
  ["M9", 515.000, 214.000],
  ["M9", 515.000, 217.000],
  ["M9", 515.000, 220.000],
  ["M9", 515.000, 223.000],
  ["M9", 515.000, 226.000],
]
sources.VSS = [
  ["M9", 40.000, 14.000],
  ["M9", 40.000, 17.000],
  ["M9", 40.000, 20.000],
  ["M9", 40.000, 23.000],
  ["M9", 40.000, 26.000],
  ["M9", 40.000, 64.000],
  ["M9", 40.000, 67.000],
  ["M9", 40.000, 70.000],
  ["M9", 40.000, 73.000],
  ["M9", 40.000, 76.000],
  ["M9", 40.000, 114.000],
  ["M9", 40.000, 117.000],
  ["M9", 40.000, 120.000],
  ["M9", 40.000, 123.000],
  ["M9", 40.000, 126.000],
  ["M9", 40.000, 164.000],
  ["M9", 40.000, 167.000],
  ["M9", 40.000, 170.000],
  ["M9", 40.000, 173.000],
  ["M9", 40.000, 176.000],
  ["M9", 40.000, 214.000],
  ["M9", 40.000, 217.000],
  ["M9", 40.000, 220.000],
  ["M9", 40.000, 223.000],
  ["M9", 40.000, 226.000],
  ["M9", 90.000, 14.000],
  ["M9", 90.000, 17.000],
  ["M9", 90.000, 20.000],
  ["M9", 90.000, 23.000],
  ["M9", 90.000, 26.000],
  ["M9", 90.000, 64.000],
  ["M9", 90.000, 67.000],
  ["M9", 90.000, 70.000],
  ["M9", 90.000, 73.000],
  ["M9", 90.000, 76.000],
  ["M9", 90.000, 114.000],
  ["M9", 90.000, 117.000],
  ["M9", 90.000, 120.000],
  ["M9", 90.000, 123.000],
  ["M9", 90.000, 126.000],
  ["M9", 90.000, 164.000],
  ["M9", 90.000, 167.000],
  ["M9", 90.000, 170.000],
  ["M9", 90.000, 173.000],
  ["M9", 90.000, 176.000],
  ["M9", 90.000, 214.000],
  ["M9", 90.000, 217.000],
  ["M9", 90.000, 220.000],
  ["M9", 90.000, 223.000],
  ["M9", 90.000, 226.000],
  ["M9", 140.000, 14.000],
  ["M9", 140.000, 17.000],
  ["M9", 140.000, 20.000],
  ["M9", 140.000, 23.000],
  ["M9", 140.000, 26.000],
  ["M9", 140.000, 64.000],
  ["M9", 140.000, 67.000],
  ["M9", 140.000, 70.000],
  ["M9", 140.000, 73.000],
  ["M9", 140.000, 76.000],
  ["M9", 140.000, 114.000],
  ["M9", 140.000, 117.000],
  ["M9", 140.000, 120.000],
  ["M9", 140.000, 123.000],
  ["M9", 140.000, 126.000],
  ["M9", 140.000, 164.000],
  ["M9", 140.000, 167.000],
  ["M9", 140.000, 170.000],
  ["M9", 140.000, 173.000],
  ["M9", 140.000, 176.000],
  ["M9", 140.000, 214.000],
  ["M9", 140.000, 217.000],
  ["M9", 140.000, 220.000],
  ["M9", 140.000, 223.000],
  ["M9", 140.000, 226.000],
  ["M9", 190.000, 14.000],
  ["M9", 190.000, 17.000],
  ["M9", 190.000, 20.000],
  ["M9", 190.000, 23.000],
  ["M9", 190.000, 26.000],
  ["M9", 190.000, 64.000],
  ["M9", 190.000, 67.000],
  ["M9", 190.000, 70.000],
  ["M9", 190.000, 73.000],
  ["M9", 190.000, 76.000],
  ["M9", 190.000, 114.000],
  ["M9", 190.000, 117.000],
  ["M9", 190.000, 120.000],
  ["M9", 190.000, 123.000],
  ["M9", 190.000, 126.000],
  ["M9", 190.000, 164.000],
  ["M9", 190.000, 167.000],
  ["M9", 190.000, 170.000],
  ["M9", 190.000, 173.000],
  ["M9", 190.000, 176.000],
  ["M9", 190.000, 214.000],
  ["M9", 190.000, 217.000],
  ["M9", 190.000, 220.000],
  ["M9", 190.000, 223.000],
  ["M9", 190.000, 226.000],
  ["M9", 240.000, 14.000],
  ["M9", 240.000, 17.000],
  ["M9", 240.000, 20.000],
  ["M9", 240.000, 23.000],
  ["M9", 240.000, 26.000],
  ["M9", 240.000, 64.000],
  ["M9", 240.000, 67.000],
  ["M9", 240.000, 70.000],
  ["M9", 240.000, 73.000],
  ["M9", 240.000, 76.000],
  ["M9", 240.000, 114.000],
  ["M9", 240.000, 117.000],
  ["M9", 240.000, 120.000],
  ["M9", 240.000, 123.000],
  ["M9", 240.000, 126.000],
  ["M9", 240.000, 164.000],
  ["M9", 240.000, 167.000],
  ["M9", 240.000, 170.000],
  ["M9", 240.000, 173.000],
  ["M9", 240.000, 176.000],
  ["M9", 240.000, 214.000],
  ["M9", 240.000, 217.000],
  ["M9", 240.000, 220.000],
  ["M9", 240.000, 223.000],
  ["M9", 240.000, 226.000],
  ["M9", 290.000, 14.000],
  ["M9", 290.000, 17.000],
  ["M9", 290.000, 20.000],
  ["M9", 290.000, 23.000],
  ["M9", 290.000, 26.000],
  ["M9", 290.000, 64.000],
  ["M9", 290.000, 67.000],
  ["M9", 290.000, 70.000],
  ["M9", 290.000, 73.000],
  ["M9", 290.000, 76.000],
  ["M9", 290.000, 114.000],
  ["M9", 290.000, 117.000],
  ["M9", 290.000, 120.000],
  ["M9", 290.000, 123.000],
  ["M9", 290.000, 126.000],
  ["M9", 290.000, 164.000],
  ["M9", 290.000, 167.000],
  ["M9", 290.000, 170.000],
  ["M9", 290.000, 173.000],
  ["M9", 290.000, 176.000],
  ["M9", 290.000, 214.000],
  ["M9", 290.000, 217.000],
  ["M9", 290.000, 220.000],
  ["M9", 290.000, 223.000],
  ["M9", 290.000, 226.000],
  ["M9", 340.000, 14.000],
  ["M9", 340.000, 17.000],
  ["M9", 340.000, 20.000],
  ["M9", 340.000, 23.000],
  ["M9", 340.000, 26.000],
  ["M9", 340.000, 64.000],
  ["M9", 340.000, 67.000],
  ["M9", 340.000, 70.000],
  ["M9", 340.000, 73.000],
  ["M9", 340.000, 76.000],
  ["M9", 340.000, 114.000],
  ["M9", 340.000, 117.000],
  ["M9", 340.000, 120.000],
  ["M9", 340.000, 123.000],
  ["M9", 340.000, 126.000],
  ["M9", 340.000, 164.000],
  ["M9", 340.000, 167.000],
  ["M9", 340.000, 170.000],
  ["M9", 340.000, 173.000],
  ["M9", 340.000, 176.000],
  ["M9", 340.000, 214.000],
  ["M9", 340.000, 217.000],
  ["M9", 340.000, 220.000],
  ["M9", 340.000, 223.000],
  ["M9", 340.000, 226.000],
  ["M9", 390.000, 14.000],
  ["M9", 390.000, 17.000],
  ["M9", 390.000, 20.000],
  ["M9", 390.000, 23.000],
  ["M9", 390.000, 26.000],
  ["M9", 390.000, 64.000],
  ["M9", 390.000, 67.000],
  ["M9", 390.000, 70.000],
  ["M9", 390.000, 73.000],
  ["M9", 390.000, 76.000],
  ["M9", 390.000, 114.000],
  ["M9", 390.000, 117.000],
  ["M9", 390.000, 120.000],
  ["M9", 390.000, 123.000],
  ["M9", 390.000, 126.000],
  ["M9", 390.000, 164.000],
  ["M9", 390.000, 167.000],
  ["M9", 390.000, 170.000],
  ["M9", 390.000, 173.000],
  ["M9", 390.000, 176.000],
  ["M9", 390.000, 214.000],
  ["M9", 390.000, 217.000],
  ["M9", 390.000, 220.000],
  ["M9", 390.000, 223.000],
  ["M9", 390.000, 226.000],
  ["M9", 440.000, 14.000],
  ["M9", 440.000, 17.000],
  ["M9", 440.000, 20.000],
  ["M9", 440.000, 23.000],
  ["M9", 440.000, 26.000],
  ["M9", 440.000, 64.000],
  ["M9", 440.000, 67.000],
  ["M9", 440.000, 70.000],
  ["M9", 440.000, 73.000],
  ["M9", 440.000, 76.000],
  ["M9", 440.000, 114.000],
  ["M9", 440.000, 117.000],
  ["M9", 440.000, 120.000],
  ["M9", 440.000, 123.000],
  ["M9", 440.000, 126.000],
  ["M9", 440.000, 164.000],
  ["M9", 440.000, 167.000],
  ["M9", 440.000, 170.000],
  ["M9", 440.000, 173.000],
  ["M9", 440.000, 176.000],
  ["M9", 440.000, 214.000],
  ["M9", 440.000, 217.000],
  ["M9", 440.000, 220.000],
  ["M9", 440.000, 223.000],
  ["M9", 440.000, 226.000],
  ["M9", 490.000, 14.000],
  ["M9", 490.000, 17.000],
  ["M9", 490.000, 20.000],
  ["M9", 490.000, 23.000],
  ["M9", 490.000, 26.000],
  ["M9", 490.000, 64.000],
  ["M9", 490.000, 67.000],
  ["M9", 490.000, 70.000],
  ["M9", 490.000, 73.000],
  ["M9", 490.000, 76.000],
  ["M9", 490.000, 114.000],
  ["M9", 490.000, 117.000],
  ["M9", 490.000, 120.000],
  ["M9", 490.000, 123.000],
  ["M9", 490.000, 126.000],
  ["M9", 490.000, 164.000],
  ["M9", 490.000, 167.000],
  ["M9", 490.000, 170.000],
  ["M9", 490.000, 173.000],
  ["M9", 490.000, 176.000],
  ["M9", 490.000, 214.000],
  ["M9", 490.000, 217.000],
  ["M9", 490.000, 220.000],
  ["M9", 490.000, 223.000],
  ["M9", 490.000, 226.000],
]
