# Top routing

source flow/mindoro_eq/setup.tcl
open_stage cts
apply_tool_hooks
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
add_shift_mode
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
repair_design -case_ports -slew_margin 10

# Buffer the root muxes' selects
# scan_mode is held by case analysis in both modes, so the repair takes its
# inverted copy for a constant and leaves its branches to the far muxes and
# gates unbuffered. The slew limit holds on them all the same. Each group of
# loads more than 30 um from the driver gets a buffer of its own at its centre.
proc buffer_far_loads {net reach} {
    set driver_xy {}
    set far {}
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        set xy [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        if {[$pin isOutputSignal]} {
            set driver_xy $xy
        } else {
            lappend far [list $pin {*}$xy]
        }
    }
    if {$driver_xy eq ""} {
        return 0
    }
    lassign $driver_xy driver_x driver_y
    set groups {}
    foreach load $far {
        lassign $load pin x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex [lindex $groups $index] 0] first first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                lset groups $index [concat [lindex $groups $index] [list $load]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $load]
        }
    }
    foreach group $groups {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load pin x y
            lappend pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $group]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
            -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            -buffer_name select_branch -net_name select_branch
    }
    return [llength $groups]
}
# The muxes' dont_touch is lifted while their select pins are wired anew.
set muxes [lmap mux [get_cells -hierarchical *_mux.u_mux] { [ord::get_db_block] findInst [get_full_name $mux] }]
foreach mux $muxes {
    $mux setDoNotTouch 0
}
set select_buffers 0
set select_nets {}
foreach mux $muxes {
    foreach pin_name {A2 B2} {
        set net [[$mux findITerm $pin_name] getNet]
        if {[lsearch $select_nets [$net getName]] < 0} {
            lappend select_nets [$net getName]
            incr select_buffers [buffer_far_loads $net 30.0]
        }
    }
}
foreach mux $muxes {
    $mux setDoNotTouch 1
}
puts "route: $select_buffers buffers on the root muxes' selects"

# No hold margin is added on the global routes
# Their estimate reads the top's own clock leaves about 18 ps later than sign-off's
# extraction at FF, while the slices' pins, on the trunk, come out right: hold on
# the top's functional paths reads 8 ps low at the median and 35 ps low at the tenth
# percentile, on scan hops 5 and 18 ps. A 6 ps hold margin here put in 5,221 buffers,
# of which sign-off's extraction needed 346 (runs/candidate_1_2.rst). So only the
# hold that the setup repair below mends on the estimate is repaired here, and the
# ECO stage repairs hold to its margin on the extracted wires.
repair_timing -setup -setup_margin 10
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
write_def $results/route.def
write_verilog $results/route.v

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_stage route
report_clock_skew > $results/reports/route.skew.txt
report_clock_skew -hold >> $results/reports/route.skew.txt
