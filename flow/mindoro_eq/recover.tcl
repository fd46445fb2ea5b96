# Top power recovery

source flow/mindoro_eq/setup.tcl
set recover_from eco
set recover_spef eco.spef

# Margins
# Flat timing reads up to 18 ps less than the top's own sign-off run, so a moved cell
# keeps 24 ps of setup slack, which leaves flat timing at least 5 ps. Hold keeps the
# flow's 5 ps.
set setup_margin 24
set hold_margin 5

# Pins of the slices and ports of the top, without clocks
# The port budgets of the top count from the mean clock arrival at the registers,
# which in flat timing takes in the slices' own registers, so paths through the
# top's ports read differently there too: a path to scan_out[8] that kept the
# margin at the top read 3.8 ps in flat timing.
proc boundary_pins {} {
    set sources [all_inputs -no_clocks]
    set sinks [all_outputs]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == eq_slice"]] {
        if {[sta::is_clock $pin]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend sinks $pin
        } else {
            lappend sources $pin
        }
    }
    return [list $sources $sinks]
}

source flow/common/recover.tcl
