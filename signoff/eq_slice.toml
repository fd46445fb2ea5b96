include = "signoff/eq_slice.limits.toml"
design = "designs/eq_slice.json"

[files]
synth = "build/eq_slice/synth.v"
def = "build/eq_slice/final.def"
gds = "build/eq_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_slice.sdc"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
