# Power recovery on the routed level

# Open the level's last routed database
# The level's own script sources its setup, sets recover_from, recover_spef,
# setup_margin and hold_margin, and defines boundary_pins before this script. A
# moved cell keeps move_margin of setup slack, setup_margin unless the level sets
# it; the check at the end holds setup_margin whatever move_margin is.
open_stage $recover_from
if {![info exists move_margin]} {
    set move_margin $setup_margin
}
if {[info commands apply_tool_hooks] ne ""} {
    apply_tool_hooks
}
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/reports

# Collect each corner's libraries for the mode scenes
if {![info exists corner_libs]} {
    set corner_libs [dict create]
    foreach {corner tag} $corners {
        foreach vt $thresholds {
            dict for {group release} $cell_groups {
                dict lappend corner_libs $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
            }
        }
    }
}

# Read the routed parasitics
# RECOVER_SPEF_SLOW and RECOVER_SPEF_FAST may name a sign-off run's parasitics, which
# then time every mode, and the level's own extraction from its routed stage times
# the functional mode beside them, since the two extractions differ by some
# picoseconds on a path. Each file is read for the corner of the functional scenes
# and by name for the others. The parasitics come before the constraints, because
# the port budgets count from the routed clock arrivals.
set own_spef $results/$recover_spef
if {![file exists $own_spef]} {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set own_spef $results/recover_before.spef
    write_spef $own_spef
}
set extra_scenes {}
if {[info exists ::env(RECOVER_SPEF_SLOW)] && $::env(RECOVER_SPEF_SLOW) ne ""} {
    set spef_files [dict create slow $::env(RECOVER_SPEF_SLOW) fast $::env(RECOVER_SPEF_FAST)]
    foreach corner {slow fast} {
        read_spef -name own_$corner $own_spef
        lappend extra_scenes own_$corner
    }
} else {
    set spef_files [dict create slow $own_spef fast $own_spef]
}
dict for {corner file} $spef_files {
    read_spef -corner $corner $file
    read_spef -name ${corner}_wires $file
}

# Load the functional mode
# Every mode is read as sign-off reads it, with scan_en held. At the top the timer
# reports the held scan_en pins of the slices as tied pins of a model.
suppress_message STA 3793
set_mode func
set ::env(SIGNOFF_MODE) func
read_constraints 0
set_propagated_clock [all_clocks]
foreach scene $extra_scenes {
    define_scene $scene -mode func -liberty [dict get $corner_libs [string range $scene 4 end]] -spef $scene
}

# Load the scan modes beside it
# Capture has constraints of its own.
set mode_constraints [dict create func $constraints shift $constraints \
    capture [file rootname $constraints]_capture.sdc]
foreach mode {shift capture} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef ${corner}_wires
    }
    set ::env(SIGNOFF_MODE) $mode
    set functional_constraints $constraints
    set constraints [dict get $mode_constraints $mode]
    read_constraints 0
    set constraints $functional_constraints
    set_propagated_clock [all_clocks]
}
unset ::env(SIGNOFF_MODE)
set_mode func
set scenes [concat {slow fast shift_slow shift_fast capture_slow capture_fast} $extra_scenes]

# Time every scene
# Returns, for each scene and side, the worst slack and the slack of each endpoint
# under the margin, and the counts of limit violations.
proc time_scenes {} {
    global scenes setup_margin hold_margin
    set figures [dict create]
    foreach scene $scenes {
        foreach {delay margin} [list max $setup_margin min $hold_margin] {
            set worst 1e30
            set under [dict create]
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set endpoint [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $under $endpoint] || $slack < [dict get $under $endpoint]} {
                    dict set under $endpoint $slack
                }
            }
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            dict set figures $scene $delay [list $worst $under]
        }
    }
    dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    return $figures
}

proc print_scenes {label figures} {
    global scenes
    foreach scene $scenes {
        lassign [dict get $figures $scene max] setup setup_under
        lassign [dict get $figures $scene min] hold hold_under
        puts [format "recover: %-6s %-13s setup %9.1f ps (%d under margin), hold %7.1f ps (%d under margin)" \
            $label $scene $setup [dict size $setup_under] $hold [dict size $hold_under]]
    }
    puts "recover: $label slew, capacitance and fanout violations [dict get $figures limits]"
}

# Count the cells and leakage by threshold
proc threshold_shares {} {
    global block
    set counts [dict create R 0 L 0 SL 0]
    set leakage [dict create R 0.0 L 0.0 SL 0.0]
    set scene [sta::find_scene slow]
    foreach inst [$block getInsts] {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict incr counts $vt
        set cell [sta::db_inst_to_sta $inst]
        dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex [sta::instance_power $cell $scene] 2]}]
    }
    return [list $counts $leakage]
}

proc print_shares {label shares} {
    lassign $shares counts leakage
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set total [tcl::mathop::+ {*}[dict values $leakage]]
    foreach {vt name} {SL SLVT L LVT R RVT} {
        puts [format "recover: %-6s %-4s %6d cells (%4.1f%%), leakage %7.4f mW (%4.1f%%)" $label $name \
            [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}] \
            [expr {1e3 * [dict get $leakage $vt]}] [expr {100.0 * [dict get $leakage $vt] / $total}]]
    }
    puts [format "recover: %-6s leakage %.4f mW at the slow corner" $label [expr {1e3 * $total}]]
}

set before [time_scenes]
print_scenes before $before
set shares_before [threshold_shares]
print_shares before $shares_before

# Hold the cells on paths through the partition boundary
# Those paths read more slack at the level than in flat timing, so none of their
# cells moves. The level's boundary_pins gives the pins where paths enter and where
# they leave, without clocks.
lassign [boundary_pins] boundary_sources boundary_sinks
set held [dict create]
foreach cell [concat [get_fanout -from $boundary_sources -only_cells] [get_fanin -to $boundary_sinks -only_cells]] {
    dict set held [get_full_name $cell] 1
}
puts "recover: [dict size $held] cells on paths through [llength $boundary_sources] boundary sources\
    and [llength $boundary_sinks] boundary sinks are held"

# Hold the gates whose inputs carry one signal
# Where one signal reaches two inputs of a gate, one of them through a buffer or
# inverter, the timer adds a penalty for inputs that switch together, and the
# level's timing and flat timing were seen to give that penalty differently (0.4 ps
# against 15.9 ps on one gate of the slice). So such a gate, the buffers and
# inverters on its branches and the cell that drives the signal stay as they are.
proc signal_root {net} {
    set chain {}
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return [list $net $chain $driver]
        }
        lappend chain [$driver getName]
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            return [list $net $chain NULL]
        }
        set net $next
    }
    return [list $net $chain NULL]
}

set joint [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} continue
    set roots [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [signal_root [$iterm getNet]] root chain driver
        dict lappend roots [$root getName] [list $chain $driver]
    }
    dict for {root branches} $roots {
        if {[llength $branches] < 2} continue
        dict set joint [$inst getName] 1
        foreach branch $branches {
            lassign $branch chain driver
            foreach name $chain {
                dict set joint $name 1
            }
            if {$driver ne "NULL"} {
                dict set joint [$driver getName] 1
            }
        }
    }
}
puts "recover: [dict size $joint] cells on gates whose inputs carry one signal are held"

# Find the cells on a clock in any mode
# In the scan modes scan_clk passes cells that carry data in the functional mode.
set clock_cells [dict create]
foreach mode {func shift capture} {
    set_mode $mode
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}
set_mode func

# Pick the candidates
# Only combinational cells of a faster threshold move. Clock-tree cells, clock gates
# and muxes, tie cells and spare cells stay, and so does every cell with a pin on a
# clock net. Hold buffers may move, because a slower threshold only adds hold slack.
set candidates {}
set skipped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} continue
    set name [$inst getName]
    if {[$master getType] ne "CORE"} continue
    if {[$master isSequential]} {
        set reason sequential
    } elseif {[regexp {^(ICG|TIE|DHL|DLL)} $base]} {
        set reason "clock gate or tie"
    } elseif {[string match spare_* $name]} {
        set reason spare
    } elseif {[dict exists $held $name]} {
        set reason boundary
    } elseif {[dict exists $joint $name]} {
        set reason "joint inputs"
    } elseif {[dict exists $clock_cells $name]} {
        set reason clock
    } else {
        set reason ""
    }
    if {$reason ne ""} {
        dict incr skipped $reason
        continue
    }
    set cell [sta::db_inst_to_sta $inst]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    if {$slack < $move_margin} {
        dict incr skipped "under margin"
        continue
    }
    lappend candidates [list $cell $base $vt $slack]
}
dict for {reason count} $skipped {
    puts "recover: $count faster cells stay: $reason"
}
puts "recover: [llength $candidates] candidates with at least $move_margin ps of setup slack"

# Find the pins whose timing a swap changes
# The cell's own outputs carry its slower delay and slew, and the drivers of its
# inputs see the other threshold's pin capacitance.
proc affected_pins {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend pins $driver
        }
    }
    return $pins
}

# Try a threshold on a cell
# The swap stays if every affected pin keeps its setup slack above the margin, or
# loses none where it was under it already, and keeps its hold slack likewise.
proc try_threshold {cell master} {
    global move_margin hold_margin
    set pins [affected_pins $cell]
    set old_master [$cell liberty_cell]
    set old {}
    foreach pin $pins {
        lappend old [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    replace_cell $cell $master
    foreach pin $pins limits $old {
        lassign $limits setup hold
        if {[get_property $pin slack_max] < min($setup, $move_margin)
            || [get_property $pin slack_min] < min($hold, $hold_margin)} {
            replace_cell $cell $old_master
            return 0
        }
    }
    return 1
}

# Move the cells with most slack first
# A cell tries RVT first, and an SLVT cell that RVT does not fit tries LVT.
set moves [dict create]
set moved [dict create]
set candidates [lsort -real -decreasing -index 3 $candidates]
set tried 0
foreach candidate $candidates {
    lassign $candidate cell base vt
    set targets [expr {$vt eq "SL" ? {R L} : {R}}]
    foreach target $targets {
        set master ${base}_ASAP7_75t_$target
        if {[$db findMaster $master] eq "NULL" || [get_lib_cells -quiet */$master] eq ""} continue
        set old_master [$cell liberty_cell]
        if {[try_threshold $cell [lindex [get_lib_cells */$master] 0]]} {
            dict incr moves "$vt to $target"
            dict set moved [get_full_name $cell] [list $cell $old_master "$vt to $target"]
            break
        }
    }
    if {[incr tried] % 1000 == 0} {
        puts "recover: $tried of [llength $candidates] tried, [tcl::mathop::+ 0 {*}[dict values $moves]] moved"
    }
}

# Take back the moves that cost a path under a margin
# A swap judged at its own pins can still slow a path that merely meets it: the
# slower slew of one input is taken on at a gate where paths join, and a later swap
# can add to a path that an earlier one left just at the margin. So each endpoint
# that ends under its margin with less slack than before gives back the moved cells
# on its worst path, those that load its nets, and those within four cells ahead of
# it, until no endpoint lost slack.
proc path_cells {path} {
    set cells {}
    set pins {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend pins $pin
        lappend cells [get_full_name [$pin instance]]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend cells [get_full_name [$load instance]]
        }
    }
    foreach cell [get_fanin -to $pins -levels 4 -only_cells] {
        lappend cells [get_full_name $cell]
    }
    return $cells
}

proc lost_paths {} {
    global scenes move_margin hold_margin before
    set lost {}
    foreach scene $scenes {
        foreach {delay margin} [list max $move_margin min $hold_margin] {
            set under [lindex [dict get $before $scene $delay] 1]
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set endpoint [get_full_name [get_property $path endpoint]]
                set old [expr {[dict exists $under $endpoint] ? [dict get $under $endpoint] : $margin}]
                if {[get_property $path slack] < $old - 1e-3} {
                    lappend lost $path
                }
            }
        }
    }
    return $lost
}

set returned 0
for {set round 1} {$round <= 10} {incr round} {
    set back {}
    set lost [lost_paths]
    foreach path $lost {
        foreach name [path_cells $path] {
            if {[dict exists $moved $name]} {
                lappend back $name
            }
        }
    }
    set back [lsort -unique $back]
    if {[llength $back] == 0} break
    foreach name $back {
        lassign [dict get $moved $name] cell old_master kind
        replace_cell $cell $old_master
        dict incr moves $kind -1
        dict unset moved $name
    }
    incr returned [llength $back]
    puts "recover: round $round takes back [llength $back] moves on [llength $lost] paths that lost slack"
}

# Write the moves
set file [open $results/reports/recover.moves.txt w]
dict for {name move} $moved {
    lassign $move cell old_master kind
    puts $file "$name [$old_master name] [[$cell liberty_cell] name]"
}
close $file

foreach kind {{SL to R} {SL to L} {L to R}} {
    if {![dict exists $moves $kind]} {
        dict set moves $kind 0
    }
}
puts [format "recover: moved SLVT to RVT %d, SLVT to LVT %d, LVT to RVT %d, after %d taken back" \
    [dict get $moves {SL to R}] [dict get $moves {SL to L}] [dict get $moves {L to R}] $returned]

# Time every scene again
# A margin that the moves broke stops the stage before anything is saved: a worst
# slack under its margin that is lower than before, an endpoint under its margin
# with less slack than before, or more limit violations.
set after [time_scenes]
print_scenes after $after
set shares_after [threshold_shares]
print_shares after $shares_after
set broken {}
foreach scene $scenes {
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
        lassign [dict get $before $scene $delay] worst under
        lassign [dict get $after $scene $delay] new_worst new_under
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$new_worst < min($worst, $margin) - 1e-3} {
            lappend broken [format "%s %s worst slack %.3f ps, was %.3f ps" $scene $check $new_worst $worst]
        }
        dict for {endpoint slack} $new_under {
            set old $margin
            if {[dict exists $under $endpoint]} {
                set old [dict get $under $endpoint]
            }
            if {$slack < $old - 1e-3} {
                lappend broken [format "%s %s %s %.3f ps, was %.3f ps" $scene $check $endpoint $slack $old]
            }
        }
    }
}
foreach kind {slew capacitance fanout} old [dict get $before limits] new [dict get $after limits] {
    if {$new > $old} {
        lappend broken "$new $kind violations, were $old"
    }
}
if {[llength $broken] > 0} {
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $results/reports/recover.broken.txt
    report_checks -path_delay min -group_path_count 5 >> $results/reports/recover.broken.txt
    foreach line $broken {
        puts "recover: broken: $line"
    }
    error "recover: [llength $broken] timing margins broken, nothing saved"
}

# Save
save_stage recover
write_def $results/final.def
write_verilog $results/final.v
report_stage recover
