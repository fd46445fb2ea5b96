include = ["signoff/mindoro_eq.limits.toml", "signoff/mindoro_eq.bumps.toml", "signoff/mindoro_eq.common.toml"]
name = "mindoro_eq-1g1"
design = "designs/mindoro_eq_1g1.json"
