# Slice routing

source flow/common/setup.tcl
open_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells
set_routing_layers -signal M2-M6

# Route globally and repair on the routes
# The calibrated estimate reads hold within 2.9 ps of the extracted wires for 99% of
# the near-critical ends, so 3 ps are kept here and the last hold repair is left to the
# ECO stage on the extracted wires. Setup on the routed wires came out up to 17 ps
# below this estimate, hence the setup margins.
global_route -congestion_report_file $results/reports/route.congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_hold 3 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route

# Fill the rows
# Fill goes in before detailed routing so that the router sees it. Each threshold needs
# its own fill, because a gap takes the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $results/reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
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

# Estimate the supply drop
# Inputs toggle 0.2 times a cycle, and the grid is fed along its M6 pins as the top feeds
# it. Sign-off measures the drop again with the workload's activity.
set_power_activity -input -activity 0.2
report_power -corner slow > $results/reports/route.power.txt
foreach {net volts} {VDD 0.63 VSS 0} {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    with_output_to_variable report {
        analyze_power_grid -net $net -corner slow -source_type STRAPS
    }
    puts -nonewline $report
    set file [open $results/reports/route.ir.$net.txt w]
    puts -nonewline $file $report
    close $file
}
