include = "signoff/bkh_slice.limits.toml"
design = "designs/bkh_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/bkh_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bkh_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[files]
synth = "build/bkh_slice/synth/bkh_slice.v"
def = "build/bkh_slice/final/bkh_slice.def"
gds = "build/bkh_slice/final/bkh_slice.gds"
