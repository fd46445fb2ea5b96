# Top routing

source flow/mindoro_eq/setup.tcl
open_stage cts
apply_tool_hooks
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Find the trunk's nets
# The feeder, the root and each level of the eight slice branches.
proc driven_net {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "route: no trunk cell $name"
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getNet] getName]
        }
    }
}
set branch_levels [dict create gate {} pair {} lane {}]
for {set j 0} {$j < 8} {incr j} {
    dict lappend branch_levels gate [driven_net u_clock_control.u_slice_gate_$j.u_icg]
    dict lappend branch_levels pair [driven_net trunk_slice_${j}_pair]
    dict lappend branch_levels lane [driven_net trunk_slice_${j}_lane]
}
set feeder_nets [list dsp_clk [driven_net trunk_feed_pin] [driven_net trunk_feed_middle] \
    [driven_net trunk_feed_corner] [driven_net u_clock_control.u_dsp_mux.u_mux] [driven_net trunk_root]]

# Route the trunk on M6 and M7
# Double width and spacing halve the resistance of the long runs and keep
# neighbours off them. Each level of the branches is held to one length, so that
# the eight slice ports keep their balance at both corners.
create_ndr -name trunk_wide -width *2 -spacing *2
set trunk_nets [concat $feeder_nets {*}[dict values $branch_levels]]
foreach net $trunk_nets {
    assign_ndr -ndr trunk_wide -net $net
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
dict for {level nets} $branch_levels {
    set_net_routing -match_length 1 [get_nets $nets]
}

# Route globally
# A route with overflow stops the stage here, leaving the congestion report.
global_route -congestion_report_file $results/reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route
save_stage groute

# Start detailed routing only near closure
# The global routes' estimate reads this top pessimistically: in the trial run of
# the current floorplan it put the leaf clock trees 80 ps later than extraction
# did, and its worst window paths, at -133 ps, met after detailed routing. A setup
# miss beyond 150 ps, or a hold miss beyond 10 ps, goes back to placement or the
# tree, so the stage stops here with the global routes saved.
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
if {$setup_worst < -150 || $hold_worst < -10} {
    error [format "route: global route at setup %.1f ps, hold %.1f ps; detailed routing not started" \
        $setup_worst $hold_worst]
}

# Fill the rows
# Each threshold needs its own fill, because a gap takes the implant of the cells
# beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $results/reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas

# Save
# The database and DEF are written before extraction, which drops the router's patches.
save_stage route
write_def $results/final.def
write_verilog $results/final.v

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_stage route
report_clock_skew > $results/reports/route.skew.txt
report_clock_skew -hold >> $results/reports/route.skew.txt
