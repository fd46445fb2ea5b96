# Clock arrivals of dsp_clk

set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set output [open $::env(CLOCK_OUTPUT) w]

# Read one corner
# Each corner is judged in a session of its own, so no figure mixes two corners.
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

# Load the design
# The whole block is linked from both levels' netlists, keeping the slices as
# instances of their own module, which read_spef -path needs. A slice alone may
# come from its database.
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
    read_db $::env(CLOCK_DB)
} else {
    foreach netlist $::env(CLOCK_NETLISTS) {
        read_verilog $netlist
    }
    link_design -hier $::env(CLOCK_TOP)
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
    source [file join [file dirname [info script]] parasitics.tcl]
    puts $output "UNANNOTATED [read_level_parasitics $::env(CLOCK_SPEF) $::env(CLOCK_SLICE_SPEF) $::env(CLOCK_SLICES)]"
} elseif {$::env(CLOCK_DB) ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    error "no parasitics for a netlist"
}

# Cell input pins on a net
proc cell_inputs {net} {
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Delay some sinks for the self-test
# The damage puts three hold buffers ahead of one leaf net's clock pins (leaf) or
# ahead of one slice's clock root (trunk), in this session's copy of the design.
set clock [get_clocks dsp_clk]
if {[info exists ::env(CLOCK_DAMAGE)] && $::env(CLOCK_DAMAGE) ne ""} {
    if {$::env(CLOCK_DAMAGE) eq "trunk"} {
        set instance [lindex $::env(CLOCK_SLICES) end]
        set victim [get_nets -of_objects [get_pins $instance/[lindex $::env(CLOCK_ROOTS) 0]]]
    } else {
        set victim [get_nets -of_objects [lindex [all_registers -clock $clock -clock_pins] end]]
    }
    set loads [cell_inputs $victim]
    for {set step 0} {$step < 3} {incr step} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $loads \
            -buffer_name damage_$step -net_name damage_$step
    }
    puts "damage: [llength $loads] pins of [get_full_name $victim] behind three buffers"
}

# Register clock pins
foreach pin [all_registers -clock $clock -clock_pins] {
    puts $output [format "SINK %s %.3f %.3f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Macro clock pins
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} continue
        puts $output [format "MACRO %s %.3f %.3f" [get_full_name $pin] $late [get_property $pin arrival_min_rise]]
    }
}

# Slice clock roots
# The pins of the first cells behind each slice's clk pin, where the trunk ends.
# The linked design is flat, so the script names them from the slice's netlist.
foreach instance $::env(CLOCK_SLICES) {
    foreach name $::env(CLOCK_ROOTS) {
        set pin [get_pins -quiet $instance/$name]
        if {$pin eq ""} continue
        puts $output [format "ROOT %s %s %.3f %.3f" $instance [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}

# Regional gates
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set enable [get_pins [get_full_name $inst]/ENA]
    set clock_pin [get_pins [get_full_name $inst]/CLK]
    puts $output [format "GATE %s %s %s %.3f %.3f" [get_full_name $inst] \
        [get_property $enable slack_max] [get_property $enable slack_min] \
        [get_property $clock_pin arrival_max_rise] [get_property $enable arrival_max_rise]]
}

close $output
puts "clock arrivals in $::env(CLOCK_OUTPUT)"
