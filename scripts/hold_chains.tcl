# Hold buffer chains

set signoff [file normalize $::env(HOLD_SIGNOFF)]
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set task $::env(HOLD_TASK)
set root [file normalize [expr {[info exists ::env(HOLD_ROOT)] ? $::env(HOLD_ROOT) : [pwd]}]]
set build [expr {[info exists ::env(HOLD_BUILD)] ? [file normalize $::env(HOLD_BUILD)] : "$root/build"}]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5.0}]
set output [open $::env(HOLD_OUTPUT) w]
set started [clock milliseconds]

proc emit {args} {
    puts $::output [join $args \t]
    flush $::output
}

proc progress {text} {
    puts [format "hold_chains %s %s %s: %s (%.0f s)" $::task $::mode $::corner $text \
        [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read settings from a header of sign-off's scripts
# Only the assignments are evaluated, in a safe interpreter. Each setting that the
# steps below need must stand there exactly once and name something, so that a changed
# script stops the session instead of leaving a setting empty.
proc read_settings {path names} {
    if {![file exists $path]} {
        error "no sign-off script: $path"
    }
    set reader [interp create -safe]
    $reader eval {namespace eval so {}}
    set file [open $path]
    set text [read $file]
    close $file
    set pattern "^set ::so::([join $names |]) "
    foreach line [split $text \n] {
        if {[regexp $pattern $line -> name]} {
            incr seen($name)
            $reader eval $line
        }
    }
    set found {}
    foreach name $names {
        if {![info exists seen($name)] || $seen($name) != 1} {
            interp delete $reader
            error "sign-off's script $path sets ::so::$name [expr {[info exists seen($name)] ? "$seen($name) times" : "nowhere"}]: the script has changed"
        }
        set value [$reader eval [list set ::so::$name]]
        if {![llength $value] || ($name eq "vars" && [llength $value] % 2)} {
            interp delete $reader
            error "sign-off's script $path gives ::so::$name as '$value': the script has changed"
        }
        dict set found $name $value
    }
    interp delete $reader
    return $found
}

# Take the settings of sign-off's own session
set session $signoff/timing/$mode/$corner/sta.tcl
array set setting [read_settings $session {odb libs spef sdc vars root helper}]

# Take the LEF files from sign-off's export of the layout
# Sign-off's final.odb has an older schema than the place-and-route tool reads, so
# the session reads the DEF that sign-off exported it from, with the same LEF files.
array set setting [read_settings $signoff/layout/export.tcl {lefs}]
set setting(def) [file rootname $setting(odb)].def

# Map a recorded path to this workspace
# The recorded root of the release run may be gone. Its build folder then maps to
# HOLD_BUILD and the rest of it to HOLD_ROOT.
proc located {path} {
    global setting root build
    if {[file exists $path]} {
        return $path
    }
    set old $setting(root)
    if {$path eq $old} {
        set path $root
    } elseif {[string first $old/build/ $path] == 0} {
        set path $build/[string range $path [string length $old/build/] end]
    } elseif {[string first $old/ $path] == 0} {
        set path $root/[string range $path [string length $old/] end]
    }
    if {![file exists $path]} {
        error "missing input: $path"
    }
    return $path
}

# Load the level as sign-off does
suppress_message STA 1212
foreach library $setting(libs) {
    read_liberty [located $library]
}
foreach lef $setting(lefs) {
    read_lef [located $lef]
}
read_def [located $setting(def)]
set spef [located $setting(spef)]
set estimate [expr {[info exists ::env(HOLD_ESTIMATE)] ? $::env(HOLD_ESTIMATE) : ""}]
if {$estimate eq ""} {
    read_spef $spef
}
source [located $setting(helper)]
set ::clock_tree_built 1
dict for {name value} $setting(vars) {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd [located $setting(root)]
foreach constraint $setting(sdc) {
    source [located $constraint]
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the wires again after the constraints
# The constraints ask for clock arrivals, and the timer keeps the reduced wire models
# of that first look unless the parasitics are read anew.
if {$estimate eq ""} {
    read_spef $spef
} else {
    # Estimate the wires from the placement in place of sign-off's extraction
    # HOLD_ESTIMATE=placement serves a scratch layout whose cells have changed.
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$estimate
    set spef "estimate_parasitics -$estimate"
}
set_cmd_units -time ps -capacitance fF
progress "loaded [file tail $signoff]"
emit session [file tail $signoff] $mode $corner $spef

# Find the hold buffers
# Hold repair names its buffers hold<N>, and the release 1.1 ECO pads with eco_hold<N>.
set hold_buffers {}
set block [ord::get_db_block]
set dbu [[$block getDataBase] getDbuPerMicron]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(eco_)?hold(_pad)?[0-9]+$} $name]} {
        continue
    }
    set cell [get_lib_cells -of_objects [get_cells $name]]
    if {![get_property $cell is_buffer]} {
        error "hold cell $name is no buffer: [get_full_name $cell]"
    }
    set master [$inst getMaster]
    lappend hold_buffers $name
    set is_hold($name) 1
    emit buffer $name [$master getName] [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
progress "[llength $hold_buffers] hold buffers"

proc zero {names} {
    foreach name $names {
        set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
    }
}

# Hold buffers on a path, each with the delay it adds there
proc path_buffers {path} {
    set found {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^((?:eco_)?hold(?:_pad)?[0-9]+)/Y$} $pin -> name] && $previous ne ""} {
            lappend found $name [format %.3f [expr {$arrival - $previous}]]
            set ::on_path($name) 1
        }
        set previous $arrival
    }
    return $found
}

# Early delay of a buffer, as the paths through it see it
# The smaller of its rising and falling delays, from the early arrivals at its pins,
# so the derate and the slew on the wire are those of the session.
proc buffer_delay {name} {
    set delays {}
    foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/Y] arrival_min_$edge]
        if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e6 && abs($out) < 1e6} {
            lappend delays [expr {$out - $in}]
        }
    }
    if {![llength $delays]} {
        return -
    }
    return [format %.3f [tcl::mathfunc::min {*}$delays]]
}

# Early clock arrival at the register that launches from a pin
proc launch_insertion {start} {
    if {[get_property $start is_port]} {
        return -
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} {
            return [format %.3f [get_property $pin arrival_min_rise]]
        }
    }
    return -
}

# Describe a hold path
# The path end's own methods give seconds, so the clock insertions are scaled to ps.
proc path_record {kind rank path} {
    set start_pin [get_full_name [get_property $path startpoint]]
    set end_pin [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    emit $kind $rank $end_pin [format %.3f [get_property $path slack]] $start_pin \
        [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}] \
        [launch_insertion [get_property $path startpoint]] [format %.3f [expr {[$path target_clk_delay] * 1e12}]] \
        {*}[path_buffers $path]
}

proc worst_slacks {label} {
    emit worst $label [format %.3f [sta::worst_slack -max]] [format %.3f [sta::worst_slack -min]]
}

# Every endpoint's worst hold path, and further paths under the margin
proc hold_paths {kind depth} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
        path_record $kind 1 $path
        incr count
    }
    if {$depth > 1} {
        foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count $depth \
                -unique_paths_to_endpoint -slack_max $::margin] {
            path_record $kind 0 $path
        }
    }
    return $count
}

switch $task {
    survey {
        # Unmodified timing
        worst_slacks base
        foreach name $hold_buffers {
            emit delay $name [buffer_delay $name]
        }
        if {$mode eq "func"} {
            foreach pin [all_registers -clock_pins] {
                emit register [get_full_name [get_cells -of_objects $pin]] {*}[lmap clock [get_property $pin clocks] { get_full_name $clock }]
            }
        }
        set ends [hold_paths base 1]
        progress "unmodified timing, $ends endpoints"

        # Every hold buffer at zero delay
        zero $hold_buffers
        worst_slacks bare
        array unset ::on_path
        set ends [hold_paths bare [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 8}]]
        progress "bare timing, $ends endpoints"

        # Worst hold path through each buffer that no path above passed
        set rest [lmap name $hold_buffers { if {[info exists ::on_path($name)]} continue; set name }]
        foreach name $rest {
            set worst {}
            foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                emit untimed $name
            } else {
                path_record through 0 $worst
            }
        }
        progress "[llength $rest] buffers on no endpoint's worst path, traced one by one"
    }
    verify {
        # Zero the listed buffers and give back chain buffers where hold misses
        # A missing endpoint takes back the zeroed buffers of its worst path, the
        # largest delays of the unmodified timing first, until its shortfall is met.
        set file [open $::env(HOLD_ZERO)]
        set zeroed {}
        foreach name [split [string trim [read $file]] \n] {
            if {![info exists is_hold($name)]} {
                error "not a hold buffer: $name"
            }
            lappend zeroed $name
        }
        close $file
        worst_slacks base
        foreach name $zeroed {
            set delay($name) [buffer_delay $name]
            if {$delay($name) eq "-"} {
                set delay($name) 0
            }
        }
        set given {}
        for {set round 1} {1} {incr round} {
            zero $zeroed
            set missing [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
                -slack_max [expr {$margin - 0.0005}]]
            emit round $round [llength $zeroed] [llength $missing] [format %.3f [sta::worst_slack -max]] [format %.3f [sta::worst_slack -min]]
            progress "round $round, [llength $zeroed] zeroed, [llength $missing] endpoints under margin"
            if {![llength $missing]} {
                break
            }
            if {$round == 30} {
                error "hold still misses after $round rounds"
            }
            set back {}
            foreach path $missing {
                set short [expr {$margin - [get_property $path slack]}]
                path_record miss $round $path
                set candidates {}
                foreach {name added} [path_buffers $path] {
                    if {[lsearch -exact $zeroed $name] >= 0 && ![info exists taken($name)]} {
                        lappend candidates [list $name $delay($name)]
                    }
                }
                if {![llength $candidates]} {
                    error "hold misses at [get_full_name [get_property $path endpoint]] with no zeroed buffer on its path"
                }
                foreach candidate [lsort -real -decreasing -index 1 $candidates] {
                    lassign $candidate name value
                    set taken($name) 1
                    lappend back $name
                    emit given $round $name [get_full_name [get_property $path endpoint]]
                    set short [expr {$short - $value}]
                    if {$short <= 0} {
                        break
                    }
                }
            }
            sta::remove_delay_slew_annotations
            set zeroed [lmap name $zeroed { if {[info exists taken($name)]} continue; set name }]
        }
        worst_slacks verified
        hold_paths final 1
    }
    probe {
        # Worst hold path through each named buffer, with and without its delay
        worst_slacks base
        foreach name $::env(HOLD_BUFFERS) {
            set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                emit probe $name none
                continue
            }
            set path [lindex [lsort -real -index 0 [lmap p $paths { list [get_property $p slack] $p }]] 0 1]
            set before [get_property $path slack]
            zero [list $name]
            set after [lindex [lsort -real [lmap p [find_timing_paths -path_delay min -through [get_pins $name/Y] \
                -group_path_count 1 -endpoint_path_count 1] { get_property $p slack }]] 0]
            sta::remove_delay_slew_annotations
            emit probe $name [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                [format %.3f $before] [format %.3f $after] {*}[path_buffers $path]
        }

        # Each group zeroed at once, worst hold path through any member
        foreach group [expr {[info exists ::env(HOLD_GROUPS)] ? $::env(HOLD_GROUPS) : {}}] {
            lassign $group label members
            zero $members
            set worst {}
            foreach name $members {
                foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1] {
                    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                        set worst $path
                    }
                }
            }
            if {$worst eq ""} {
                emit group $label [llength $members] none
            } else {
                emit group $label [llength $members] [get_full_name [get_property $worst startpoint]] \
                    [get_full_name [get_property $worst endpoint]] [format %.3f [get_property $worst slack]]
            }
            sta::remove_delay_slew_annotations
        }
    }
    removal {
        # Each group zeroed, then taken out of the netlist
        # The worst hold path through the group with its delays at zero is timed
        # again after the buffers go, on the same endpoint. Groups must not share a buffer.
        if {$estimate eq ""} {
            error "removal changes the netlist, so it needs HOLD_ESTIMATE"
        }
        foreach group $::env(HOLD_GROUPS) {
            lassign $group label members
            zero $members
            set worst {}
            foreach name $members {
                foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1] {
                    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                        set worst $path
                    }
                }
            }
            if {$worst eq ""} {
                error "no hold path through group $label"
            }
            set end [get_property $worst endpoint]
            set zeroed [get_property $worst slack]
            set start_pin [get_property $worst startpoint]
            set start [get_full_name $start_pin]
            set from [expr {[get_property $start_pin is_port] ? [get_ports $start] : [get_cells -of_objects $start_pin]}]
            sta::remove_delay_slew_annotations
            set kept [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -to $end -group_path_count 1 \
                -endpoint_path_count 1] { get_property $path slack }]] 0]
            remove_buffers [get_cells $members]
            estimate_parasitics -$estimate
            set removed [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -to $end -from $from \
                -group_path_count 1 -endpoint_path_count 1] { get_property $path slack }]] 0]
            emit removal $label [llength $members] $start [get_full_name $end] [format %.3f $kept] [format %.3f $zeroed] \
                [format %.3f $removed]
        }
    }
    default {
        error "unknown task $task"
    }
}

emit end [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
close $output
progress done
