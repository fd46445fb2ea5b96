# Top timing ECO on the routed database

source flow/mindoro_eq/setup.tcl
source flow/mindoro_eq/trunk.tcl
source flow/mindoro_eq/eco_legalize.tcl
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
set registers [domain_registers]
add_shift_mode [dict create slow slow_wires fast fast_wires]
puts [format "eco: both modes before repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair with the placed cells held
# Only new and resized cells move in legalization, so the untouched wiring and the
# clock trees stay as they are.
# Fillers go first, or the held fillers leave no room for new cells.
remove_fillers
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_route -start_incremental

# Trim the scan branches on the routed wires
# The clock-tree stage balanced the crossings under scan_clk on the placement
# estimate. The balance runs again on the extracted wires before the hold repair,
# so that the repair pads only the spread within the trees. A new delay buffer
# stands beside its mux, so its short wires are left untimed until the extraction
# at the end of the stage. After the trim no crossing may be skewed by more than
# the bound, either way, at SS or FF. A wider skew means that the branch cannot
# follow the trees at both corners.
set crossing_bound 40.0
foreach domain {adc cfg} {
    lassign [balance_scan_branch $domain $registers {shift_slow shift_fast} {}] added figures
    puts "eco: $added delay buffers on the $domain scan branch"
    report_crossings eco $domain $figures
    check_crossing_bound eco $domain $figures $crossing_bound
}
set held [lmap inst $held { expr {[catch {$inst getName}] ? [continue] : $inst} }]
set old_holds [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict set old_holds [$inst getName] 1
    }
}

repair_design -case_ports -slew_margin 10


# Hold is repaired on the extracted wires to 10 ps, and only where an endpoint misses
# it. Sign-off's extraction read hold within 4.8 ps of this stage's for 95% of the
# endpoints under 30 ps, and within 0.5 ps at the median, so 10 ps keeps the flow's
# 5 ps at sign-off.
repair_timing -setup -setup_margin 5
repair_hold 10 5 1

# Repair slew with a wider margin
# Sign-off's extraction reads slew on long wires into the slices higher than the flow's:
# a slice input pin read 278 ps here and 327 ps at sign-off, against its 320 ps limit.
repair_design -case_ports -slew_margin 20

# Pad the last hold misses
# Hold repair can leave an endpoint under its margin where it finds no place for
# delay (a scan hop between neighbouring flops, say). Each such endpoint with
# setup to spare takes a buffer in front of its pin.
set padded 0
foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 60} continue
    if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_pad -net_name hold_pad}]} continue
    incr padded
}
puts "eco: $padded hold endpoints padded"

# Pad hold where sign-off or flat timing reads lower
# Three kinds of hold path read lower in sign-off's extraction or in flat timing than
# here, by a gap measured on the first build without padding margins at global
# route (runs/candidate_1_2.rst). Each endpoint of such a path under the flow's
# 5 ps plus its gap and 1 ps takes a delay cell in front of its pin, a round at a
# time, while it keeps 60 ps of setup.
# - Input ports under scan_clk: a port budget counts from the mean clock arrival at
#   the registers, and in flat timing that mean takes in the slices' registers.
#   cfg_in_last to u_config.parse_state[0] read 6.3 ps here and -7.9 ps flat.
# - Crossings from dsp_clk into adc_clk and cfg_clk under scan_clk: the scan branch
#   to the cfg_clk mux is a 230 um wire, which sign-off's extraction reads 16 ps
#   slower, and the capture tree behind it 7 ps. u_config.ack_data[2] to
#   response_words[1][2] read 12.5 ps here and -5.1 ps in sign-off, and the gap
#   reached 19.9 ps on another endpoint.
# - SRAM inputs: write data into u_tap_history read 8 ps lower in sign-off, against
#   the SRAMs' 50 ps hold time.
proc pad_hold {label margin scenes args} {
    set total 0
    for {set round 0} {$round < 4} {incr round} {
        set added 0
        foreach path [find_timing_paths {*}$args -path_delay min -slack_max $margin -scenes $scenes \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin slack_max] < 60} continue
            if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name hold_pad -net_name hold_pad}]} continue
            incr added
        }
        incr total $added
        if {$added == 0} break
    }
    puts "eco: $total delay cells on $label under [format %.0f $margin] ps of hold"
}
pad_hold "input ports under scan_clk" 20.0 {shift_fast} -from [all_inputs -no_clocks]
foreach domain {adc cfg} {
    pad_hold "crossings from dsp_clk into ${domain}_clk" 26.0 {shift_fast} \
        -from [dict get $registers dsp] -to [dict get $registers $domain]
}
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"]
pad_hold "SRAM inputs" 14.0 {fast shift_fast} -to $sram_pins

# Count the padding left on the crossings
# Hold buffers on the worst hold path into each crossing endpoint under scan_clk,
# at either corner, and how many of them the repair above put in.
set crossing_holds [dict create]
foreach {from to} {adc dsp dsp adc cfg dsp dsp cfg} {
    foreach end [find_timing_paths -path_delay min -from [dict get $registers $from] -to [dict get $registers $to] \
        -scenes {shift_slow shift_fast} -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            set name [get_full_name [get_property $point pin]]
            if {[regexp {^(hold[^/]*)/Y$} $name -> buffer]} {
                dict set crossing_holds $buffer 1
            }
        }
    }
}
set new_holds [llength [lmap name [dict keys $crossing_holds] { expr {[dict exists $old_holds $name] ? [continue] : $name} }]]
puts "eco: [dict size $crossing_holds] hold buffers on the crossings' worst hold paths, $new_holds of them new"
puts [format "eco: both modes after repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set_mode shift
report_checks -path_delay min -group_path_count 20 -format end > $results/reports/eco.shift_hold.txt
set_mode func

# Trade hold padding for setup
# A setup path under the 5 ps margin can run through hold buffers that the fast
# corner asked for. Each buffer that drives that path alone, walking back from its
# endpoint, moves to its LVT version, which gains more at the slow corner than it
# loses at the fast one, until the margin is met. A move that takes the
# endpoint's hold slack under its own margin is undone, and the walk stops there.
set swaps 0
foreach path [find_timing_paths -path_delay max -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $endpoint]
    while {$iterm ne "NULL" && [get_property $endpoint slack_max] < 5} {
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

# Legalize the new cells
# Legalization first tries with every placed cell held, so only new and resized
# cells move, by up to 10 um. A cell that finds no site then frees the held logic
# cells in a window round it, which may move by up to the round's displacement.
# Flops, clock gates and clock buffers stay held, so the clock trees keep their
# wires. The third round doubles the window and the displacement.
set legalized [legalize_eco $held $results/reports/eco.unplaced.txt]

# Unroute the moved neighbours
set moved [dict get $legalized moved]
foreach inst [dict keys $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [dict size $moved] held cells moved in legalization"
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
