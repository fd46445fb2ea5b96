include = "signoff/eq_slice.limits.toml"
design = "designs/eq_slice.json"

[files]
synth = "build/eq_slice/synth.v"
def = "build/eq_slice/final.def"
gds = "build/eq_slice/final.gds"

# The slice is tested where it stands, in the top's bench, so the top's
# memories need their simulation models here too.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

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

# Every data port is registered inside the slice, so the top's wires get
# most of the cycle. Inputs keep 25% inside the slice for the hold buffers
# that the fast corner puts on them, outputs 20%.
[[timing.port]]
name = "*"
input_pct = [0, 75]
output_pct = [0, 80]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# The slice's own valid pipeline across a reset of the shortest internal
# length, which the top's bench cannot show for one slice alone.
[[extra_bench]]
top = "eq_slice_tb"
files = ["tb/eq_slice_tb.sv"]
plusargs = ["+test=valid"]
