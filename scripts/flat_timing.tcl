# Flat timing of both levels

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set output [open $::env(FLAT_OUTPUT) w]

# Read one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $cell_groups {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Link both levels
# The slices stay instances of their own module, which read_spef -path needs.
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# Apply the timer's own settings
# The file comes from the tools' make include, since only tools/ names the timer's own commands.
if {$::env(FLAT_HOOKS) ne ""} {
    source $::env(FLAT_HOOKS)
}

# Read the parasitics of each level
if {$::env(FLAT_SPEF) ne ""} {
    source [file join [file dirname [info script]] parasitics.tcl]
    puts $output "UNANNOTATED [read_level_parasitics $::env(FLAT_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SLICES)]"
}

# Delay the worst endpoint for the self-test
# The damage puts three hold buffers ahead of the data pin that has the least
# setup slack, in this session's copy of the design.
proc damage_worst_endpoint {} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -to [all_registers -data_pins]] 0]
    set pin [get_property $path endpoint]
    for {set step 0} {$step < 3} {incr step} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
            -buffer_name damage_$step -net_name damage_$step
    }
    puts "damage: [get_full_name $pin] behind three buffers"
}

# Time the mode
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Count the port budgets from the top's own registers
# The constraints put each port delay at the register nearest the mean clock arrival,
# and here that mean takes in the slices' registers, which the top's own timing sees as
# blocks. Each delay with a reference pin is given again with the top's register (at FF
# on sign-off's extraction of release 1.2 the flat choice arrived 23.7 ps earlier).
proc top_reference {clock slices} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $slices [lindex [split $name /] 0]] >= 0 || [get_property $cell is_memory]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        lappend times [list $name [expr {($early + $late) / 2.0}]]
    }
    if {![llength $times]} {
        error "no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 1 }]] / [llength $times]}]
    set ranked [lmap item [lsort -index 0 $times] { list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] }]
    return [lindex [lsort -real -index 0 $ranked] 0 1]
}

proc referenced_delays {file} {
    set stream [open $file]
    set lines [lmap line [split [read $stream] \n] {
        if {![regexp {^set_(input|output)_delay .*-reference_pin} $line]} continue
        set line
    }]
    close $stream
    return $lines
}

write_sdc -no_timestamp $reports.read.sdc
set delays [referenced_delays $reports.read.sdc]
set moves {}
foreach line $delays {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        error "cannot read the delay '$line'"
    }
    if {![dict exists $moves $clock]} {
        set chosen [top_reference $clock $::env(FLAT_SLICES)]
        dict set moves $clock [list $pin $chosen]
        puts $output [format "REFERENCE %s %s %.3f %s %.3f" $clock $pin [get_property [get_pins $pin] arrival_min_rise] \
            $chosen [get_property [get_pins $chosen] arrival_min_rise]]
    }
    lassign [dict get $moves $clock] old new
    if {$pin ne $old} {
        error "$clock has two reference pins, $old and $pin"
    }
    if {$new ne $pin} {
        eval [string map [list " -add_delay" "" "\{$pin\}" "\{$new\}"] $line]
    }
}
write_sdc -no_timestamp $reports.sdc
set written [referenced_delays $reports.sdc]
dict for {clock pair} $moves {
    set tag "-clock \[get_clocks {$clock}\]"
    set count [llength [lmap line $delays { if {[string first $tag $line] < 0} continue; set line }]]
    set kept [llength [lmap line $written {
        if {[string first $tag $line] < 0 || [string first "{[lindex $pair 1]}" $line] < 0} continue
        set line
    }]]
    if {$kept != $count || [llength $written] != [llength $delays]} {
        error "$clock: $kept of $count delays name [lindex $pair 1] after the change"
    }
}

if {$::env(FLAT_DAMAGE) ne ""} {
    damage_worst_endpoint
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $reports.setup.txt
report_checks -path_delay min -group_path_count 3 > $reports.hold.txt
puts $output [format "RESULT %s %s %.3f %.3f %.3f %.3f" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]

# List the worst paths
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 3] {
        puts $output [format "PATH %s %s %s %.3f" $delay \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}

# List the worst hold path into a functional data pin
# The scan flops' SI pins keep their hold checks in every mode, so the worst hold path
# of capture may be a chain link, which carries no data while scan_en is low.
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
        lappend data_pins $pin
    }
}
set path [lindex [find_timing_paths -path_delay min -to $data_pins -group_path_count 1] 0]
if {$path ne ""} {
    puts $output [format "PATH data %s %s %.3f" \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    report_checks -path_delay min -to $data_pins -group_path_count 1 -format full_clock_expanded > $reports.hold_data.txt
}

close $output
puts "flat timing in $::env(FLAT_OUTPUT)"
