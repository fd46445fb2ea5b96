# Top ECO database from its routed DEF

source flow/mindoro_eq/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $macro_lefs {
    read_lef $file
}
read_def $results/eco_routed.def
apply_tool_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the routed ECO
check_placement
check_antennas

# List the used spare cells and the rerouted wires
# Each line gives a kind, a name and a box in microns, for the count of the rule
# deck's windows that cover the ECO.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $results/reports/eco_objects.txt w]
foreach {kind file} [list cell $results/eco_cells.txt net $results/eco_nets.txt] {
    set names [open $file]
    foreach name [split [read $names] "\n"] {
        if {$name eq ""} continue
        if {$kind eq "cell"} {
            set box [[$block findInst $name] getBBox]
            set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            set wire [[$block findNet $name] getWire]
            if {$wire eq "NULL"} continue
            set box [$wire getBBox]
            if {$box eq "NULL"} continue
            set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts $handle "$kind $name [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]"
    }
    close $names
}
close $handle

# Save
save_stage eco
write_def $results/final.def
write_verilog $results/final.v

# Time the result
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_stage eco
