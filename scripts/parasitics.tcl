# Parasitics of both levels

# Read the top's parasitics and the slice's for each copy
# A slice's SPEF is read once for each copy, under that copy's instance name. A
# driver left without parasitics whose net has loads means that a file belongs to
# another netlist, so it is counted for the script to judge. Drivers of open nets
# (unused adder outputs) have none and are not counted.
proc read_level_parasitics {top_spef slice_spef slices} {
    read_spef $top_spef
    foreach instance $slices {
        read_spef -path $instance $slice_spef
    }
    with_output_to_variable report {
        report_parasitic_annotation -report_unannotated
    }
    set missing 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr missing
        }
    }
    return $missing
}
