# Top timing ECO on the routed database

source flow/mindoro_eq/setup.tcl
open_stage route
apply_tool_hooks
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires
# ECO_SPEF_SLOW and ECO_SPEF_FAST name a sign-off run's parasitics; without them the
# wires are extracted here.
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
    set spef_files [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/eco_before.spef
    set spef_files [dict create slow $results/eco_before.spef fast $results/eco_before.spef]
}
dict for {corner file} $spef_files {
    read_spef -corner $corner $file
    read_spef -name ${corner}_wires $file
}
report_stage eco_before

# Time the shift mode too
add_shift_mode [dict create slow slow_wires fast fast_wires]
puts [format "eco: both modes before repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair with the placed cells held
# Only new and resized cells move in legalization, so the untouched wiring and the
# clock trees stay as they are.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
remove_fillers
global_route -start_incremental
repair_design -case_ports -slew_margin 10


repair_timing -setup
repair_timing -hold -hold_margin 5
puts [format "eco: both modes after repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set_mode shift
report_checks -path_delay min -group_path_count 20 -format end > $results/reports/eco.shift_hold.txt
set_mode func

# Trade hold padding for setup
# A setup path that still fails can run through hold buffers that the fast corner
# asked for. Each buffer that drives that path alone, walking back from its
# endpoint, moves to its LVT version, which gains more at the slow corner than it
# loses at the fast one, until setup is met. A move that takes the endpoint's
# hold slack under the margin is undone, and the walk stops there.
set swaps 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $endpoint]
    while {$iterm ne "NULL" && [get_property $endpoint slack_max] < 0} {
        set net [$iterm getNet]
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
        set master [[$driver getMaster] getName]
        if {![regexp {^hold} [$driver getName]] || ![regexp {^(BUF\w+)_R$} $master -> base]} break
        $driver swapMaster [[ord::get_db] findMaster ${base}_L]
        if {[get_property $endpoint slack_min] < 5} {
            $driver swapMaster [[ord::get_db] findMaster $master]
            break
        }
        incr swaps
        set iterm [$driver findITerm A]
    }
}
puts "eco: $swaps hold buffers moved to LVT on failing setup paths"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Fill and route the changed nets
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -output_drc $results/reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas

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
