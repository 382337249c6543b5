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

[[timing.port]]
name = "st_*"
input_ns = [0.0, 0.5]  # the 400 um stripe link from the front end, about 350 ps
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.444]  # half the period each side of the short link into the compositor
output_ns = [0.0, 0.444]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]  # from the top's reset synchronizer in the west channel, up to 450 um away

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]  # the top's 3 ns scan budget plus the route across its channels
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[files]
synth = "build/bkh_slice/synth/bkh_slice.v"
def = "build/bkh_slice/final/bkh_slice.def"
gds = "build/bkh_slice/final/bkh_slice.gds"
