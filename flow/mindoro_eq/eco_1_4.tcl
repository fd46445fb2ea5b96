# Release 1.4 metal-only ECO on the routed top of release 1.3

source flow/mindoro_eq/setup.tcl
read_db $::env(ECO_BASE)
apply_tool_hooks

# Spare cells taken
# The inverter stands in group update_10, beside the gate that drives the inverse of
# the Y load, and the AO22 in group update_5, a few microns from the update_event
# register, so that the long wire between them is a new net that no other path uses.
set spare_cells {
    spare_update_10_invb spare_update_5_ao22
}

# Connections of the change
# The history's update mark takes the Y load too: its register's next value becomes
# the old one (_40665_, not reset and updated) or the Y load while not in reset
# (net4982, the buffered inverse of the reset). The Y load is the inverse of _16561_,
# which already exists. The base nets that offer the same signals near the register
# (the QN of the x_lock_event register and the inverted QN of the load_now register)
# have wires on M6 and M7, which a reroute on M2 to M5 would cut, while these three lie
# on M1 to M4. Nets named eco_* are new, and the release record gives the trace of
# each base net.
set connections {
    spare_update_10_invb A _16561_
    spare_update_10_invb Y eco_y_load
    spare_update_5_ao22 A1 _40665_
    spare_update_5_ao22 A2 _40665_
    spare_update_5_ao22 B1 net4982
    spare_update_5_ao22 B2 eco_y_load
    spare_update_5_ao22 Y eco_update_event_next
    u_tap_update.update_event$_DFF_P_ D eco_update_event_next
}

source flow/mindoro_eq/eco_spares.tcl
