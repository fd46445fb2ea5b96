include = "signoff/eq_slice.limits.toml"
name = "eq_slice-1g1"
design = "designs/eq_slice_1g1.json"
