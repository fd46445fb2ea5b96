include = ["signoff/mindoro_eq.limits.toml", "signoff/mindoro_eq.bumps.toml", "signoff/mindoro_eq.common.toml"]
design = "designs/mindoro_eq.json"

[files]
synth = "build/mindoro_eq/synth.v"
def = "build/mindoro_eq/eco.def"
gds = "build/mindoro_eq/final.gds"
