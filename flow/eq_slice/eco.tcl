# Slice timing ECO on the routed database

source flow/common/setup.tcl
open_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells
set_routing_layers -signal M2-M6

# Time the routed wires
# ECO_SPEF_SLOW and ECO_SPEF_FAST name a sign-off run's parasitics; without them the wires
# are extracted here.
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/eco_before.spef
    read_spef $results/eco_before.spef
}
report_stage eco_before

# Repair with the placed cells held
# Only new and resized cells move in legalization, so the untouched wiring stays valid.
# The fillers go first, since a held filler keeps its site.
remove_fillers
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
# The repair aims at 8 ps of setup and 5 ps of hold, the flow's margins, since these
# extracted wires read within about a picosecond of sign-off's.
global_route -start_incremental
repair_timing -setup -setup_margin 8
repair_hold 5 6
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Fill and route the changed nets
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -output_drc $results/reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# Save
# The database and DEF are written before extraction, which drops the router's patches.
save_stage eco
write_def $results/eco.def
write_verilog $results/eco.v

# Time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_stage eco
