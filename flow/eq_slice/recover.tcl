# Slice power recovery

source flow/common/setup.tcl
set recover_from eco
set recover_spef eco.spef

# Margins
# Flat timing reads up to 5.7 ps less than the slice's own run, so a moved cell keeps
# 12 ps of setup slack, which leaves flat timing at least 5 ps. Hold keeps the flow's
# 5 ps.
set setup_margin 12
set hold_margin 5

# Ports of the slice, without its clock
proc boundary_pins {} {
    return [list [all_inputs -no_clocks] [all_outputs]]
}

source flow/common/recover.tcl
