include = ["signoff/mindoro_eq.limits.toml", "signoff/mindoro_eq.bumps.toml", "signoff/mindoro_eq.common.toml"]
name = "mindoro_eq-1_3"
design = "designs/mindoro_eq_1_3.json"
