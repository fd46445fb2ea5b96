# Top timing ECO on the routed database

source flow/mindoro_eq/setup.tcl
source flow/mindoro_eq/trunk.tcl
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

# Read the cells that legalization could not place
proc read_unplaced {file} {
    set block [ord::get_db_block]
    set cells {}
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {"type": "inst", "name": "([^"]+)"} $text] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: unplaced cell $name is not in the design"
        }
        lappend cells $inst
    }
    return [lsort -unique $cells]
}

# Free the held logic cells round the given cells
proc free_neighbours {cells width height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach_x [expr {round($width * $dbu)}]
    set reach_y [expr {round($height * $dbu)}]
    set freed 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "LOCKED"} continue
            set box [$inst getBBox]
            if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x
                || [$box yMax] < $y - $reach_y || [$box yMin] > $y + $reach_y} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} continue
            if {[regexp {^(clk|trunk|cts|fifo_clock|scan_clock)} [$inst getName]]} continue
            set clock 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$clock} continue
            $inst setPlacementStatus PLACED
            incr freed
        }
    }
    return $freed
}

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


repair_timing -setup -setup_margin 5
repair_hold 5 5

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
set origins [dict create]
foreach inst $held {
    dict set origins [$inst getName] [$inst getLocation]
}
set rounds {
    {window {0 0} displacement {10 2}}
    {window {4.0 1.08} displacement {10 2}}
    {window {8.0 2.16} displacement {20 4}}
}
set report $results/reports/eco.unplaced.txt
set round 0
foreach settings $rounds {
    incr round
    set window [dict get $settings window]
    if {$round > 1} {
        set unplaced [read_unplaced $report]
        set freed [free_neighbours $unplaced {*}$window]
        puts "eco: round $round frees $freed held cells round [llength $unplaced] unplaced cells"
    }
    file delete $report
    if {![catch {detailed_placement -max_displacement [dict get $settings displacement] -report_file_name $report} message]} {
        puts "eco: legalized in round $round"
        break
    }
    if {$round == [llength $rounds] || ![file exists $report]} {
        error "eco: legalization failed in round $round: $message"
    }
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Unroute the moved neighbours
set moved 0
foreach inst $held {
    if {[$inst getLocation] eq [dict get $origins [$inst getName]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: $moved held cells moved in legalization"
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
