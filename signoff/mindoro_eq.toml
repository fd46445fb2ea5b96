include = ["signoff/mindoro_eq.limits.toml", "signoff/mindoro_eq.bumps.toml", "signoff/mindoro_eq.common.toml"]
design = "designs/mindoro_eq.json"

# The function checks of release 1.4 and the early runs read this file. Its layout files
# are the release 1.2 top, on which the release is built; the release itself is signed
# off by mindoro_eq_1_4.toml.
[files]
synth = "build/mindoro_eq/synth.v"
def = "build/mindoro_eq/final.def"
gds = "build/mindoro_eq/final.gds"

# Aims of release 1.2, recorded and compared in its record, not bars of sign-off:
# block workload power at most 243 mW (release 1.1: 248.1 mW) and the top's cell
# area with the spare cells at most 7,900 um2 (release 1.1: 8,483.2 um2)
[[goal]]
figure = "aim_power_mw"
value = "power_mw"

[[goal]]
figure = "aim_cell_area_um2"
value = "cell_area_um2"
