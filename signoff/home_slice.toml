include = "signoff/home_slice.limits.toml"
design = "designs/home_slice.json"

[files]
synth = "build/home_slice/synth.v"
def = "build/home_slice/final.def"
gds = "build/home_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/home_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/home_slice_shift.sdc"]

# Scan flops are swapped in and stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by place after the floorplan"
