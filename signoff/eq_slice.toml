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

# scan capture: scan_en low, clk carrying scan_clk
[[mode]]
name = "capture"
sdc = ["constraints/eq_slice_capture.sdc"]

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

# scan_clk in capture, with the figures that the specification's limits give it
# in shift: the limits list scan_clk under the shift mode only, and the same
# 10 ns scan_clk clocks the capture cycle
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Aims of release 1.2, recorded and compared in its record, not bars of sign-off:
# workload power at most 17.6 mW (release 1.1: 17.99 mW) and cell area with the
# spare cells at most 4,594.7 um2 (release 1.1 without spares: 4,594.7 um2)
[[goal]]
figure = "aim_power_mw"
value = "power_mw"

[[goal]]
figure = "aim_cell_area_um2"
value = "cell_area_um2"
