include = ["signoff/mindoro_eq.limits.toml", "signoff/mindoro_eq.bumps.toml", "signoff/mindoro_eq.common.toml"]
name = "mindoro_eq-1_4"
design = "designs/mindoro_eq.json"

[files]
synth = "build/mindoro_eq_1_4/synth.v"
def = "build/mindoro_eq_1_4/final.def"
gds = "build/mindoro_eq_1_4/final.gds"

# The ECO starts from the routed top of release 1.3 and changes metal only: the same
# cells stay in the same places with the same fill, the ports, pins and outline stay,
# and M6 to M9 with the vias between them keep every shape. The spare cells that
# take the change were placed in release 1.2.
[frozen]
start = "build/mindoro_eq_1_3/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# Targets of the ECO, set before its first run: spare cells only, and at most 20
# nets rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
