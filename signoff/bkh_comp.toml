include = "signoff/bkh_comp.limits.toml"
design = "designs/bkh_comp.json"

[[mode]]
name = "func"
sdc = ["constraints/bkh_comp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bkh_comp.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[files]
synth = "build/bkh_comp/synth/bkh_comp.v"
def = "build/bkh_comp/final/bkh_comp.def"
gds = "build/bkh_comp/final/bkh_comp.gds"
