include = "signoff/mindoro_eq.limits.toml"
design = "designs/mindoro_eq.json"

[files]
synth = "build/mindoro_eq/synth.v"
def = "build/mindoro_eq/final.def"
gds = "build/mindoro_eq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mindoro_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mindoro_eq.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "eq_slice"
lef = "build/eq_slice/eq_slice.lef"
gds = "build/eq_slice/final.gds"
lib = { slow = "build/eq_slice/eq_slice_slow.lib", fast = "build/eq_slice/eq_slice_fast.lib", typical = "build/eq_slice/eq_slice_typical.lib" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
