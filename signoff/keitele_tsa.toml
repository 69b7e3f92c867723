include = "signoff/keitele_tsa.limits.toml"
design = "designs/keitele_tsa.json"

[files]
synth = "build/keitele_tsa/synth.v"
def = "build/keitele_tsa/final.def"
gds = "build/keitele_tsa/final.gds"

[[macro]]
name = "home_slice"
lef = "build/home_slice/views/home_slice.lef"
gds = "build/home_slice/final.gds"
lib = { slow = "build/home_slice/views/home_slice_slow.lib", typical = "build/home_slice/views/home_slice_typical.lib", fast = "build/home_slice/views/home_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/keitele_tsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keitele_tsa_shift.sdc"]

# Scan flops are swapped in and stitched after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by place after the floorplan"
