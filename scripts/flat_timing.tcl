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
