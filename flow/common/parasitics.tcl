# Wire parasitics for estimates

# Set the routing layers
# Each value is sign-off's extraction of the release 1.1 wires, fitted per layer
# from every signal net's extracted totals against its routed length on each
# layer (slice and release 1.0 top pooled, vias taken out at sign-off's cut
# resistances). Both values are then scaled by 0.913, because the global routes
# of the same signal nets are 9.5% longer than the detailed routes (7.2% in the
# slice, 11.8% at the top), and global-route estimates price the guides' length.
# M1 keeps the platform's values, since almost no routed wire uses it.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 0.02803 -capacitance 0.1679
set_layer_rc -layer M3 -resistance 0.02937 -capacitance 0.1333
set_layer_rc -layer M4 -resistance 0.01658 -capacitance 0.1735
set_layer_rc -layer M5 -resistance 0.01748 -capacitance 0.1394
set_layer_rc -layer M6 -resistance 0.01095 -capacitance 0.2043
set_layer_rc -layer M7 -resistance 0.01144 -capacitance 0.1543

# Set the vias
# These are the cut resistances that sign-off's extraction uses. A free fit of
# the extracted totals gave each within 5% of them.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Set the placement estimate of signal wires
# The capacitance makes the placement estimate's total signal wire capacitance
# match extraction (it read 4.5% low in the slice and 9.7% low at the top with
# the platform's 0.173). The resistance is the extracted wire resistance without
# vias per micron of estimated length, pooled over both levels. Vias are left
# out because they sit in the pin stacks, where they add little delay.
set_wire_rc -signal -resistance 0.0208 -capacitance 0.1866

# Set the placement estimate of clock wires
# The clock nets carry a double-spacing rule, so they extract at 0.144 fF/um
# against 0.18 fF/um for signals. The resistance is the extracted clock wire
# resistance without vias per routed micron, pooled over both levels. Note that
# the place-and-route tool prices clock nets by the layers of
# set_routing_layers -clock instead, so these two values reach only tools that
# follow set_wire_rc -clock.
set_wire_rc -clock -resistance 0.0225 -capacitance 0.1435
