include = ["signoff/mindoro_eq.limits.toml", "signoff/mindoro_eq.bumps.toml", "signoff/mindoro_eq.common.toml"]
name = "mindoro_eq-1_1"
design = "designs/mindoro_eq_1_1.json"

[files]
synth = "build/mindoro_eq_1_1/synth.v"
def = "build/mindoro_eq_1_1/eco.def"
gds = "build/mindoro_eq_1_1/final.gds"

# The ECO starts from the routed top of release 1.0. Ports, pins, the outline,
# every placed cell and the clock tree stay. The eight new flops of the loss
# counter are the clock tree's only new sinks, on leaves of the ungated dsp_clk
# tree of the configuration block.
[frozen]
start = "build/mindoro_eq/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.lock_losses*"]
reason = "the LOCK_LOSSES counter's flops are new sinks of the top's ungated dsp_clk leaves"

# Targets of the ECO, set before its first run: the patch's 73 cells with
# room for hold buffers, no base cell moved, resized or removed, and the new
# nets with the base nets whose pins changed or whose wires crossed a new cell.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 320
