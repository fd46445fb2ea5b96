# Read-back of hand-off views

set platform $::env(PLATFORM_DIR)
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set output [open $::env(READBACK_OUTPUT) w]

# Write the result of a view
proc result {view ok detail} {
    global output
    puts $output "RESULT $view [expr {$ok ? "PASS" : "FAIL"}] $detail"
    flush $output
    puts "readback: $view [expr {$ok ? "PASS" : "FAIL"}] $detail"
}

# Run a command and fail the view on an error or a warning
# Returns 1 when the command ran clean. The fill and tap cells have a layout but no
# timing, so their masters' missing Liberty cells are no fault of a view.
proc clean {view script} {
    set ::messages ""
    if {[catch {uplevel 1 [list with_output_to_variable ::messages $script]} error]} {
        puts -nonewline $::messages
        set lines [regexp -all -inline -line {^\[ERROR[^\n]*} $::messages]
        result $view 0 "error: [expr {[llength $lines] ? [lindex $lines 0] : [lindex [split $error \n] 0]}]"
        return 0
    }
    puts -nonewline $::messages
    set warnings {}
    foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $::messages] {
        if {![regexp {ORD-2011\] LEF master (FILLER|TAPCELL)\S* has no liberty cell} $line]} {
            lappend warnings $line
        }
    }
    if {[llength $warnings]} {
        result $view 0 "[llength $warnings] warnings, first: [lindex $warnings 0]"
        return 0
    }
    return 1
}

# Read the kit's LEFs and this corner's cell libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $::env(READBACK_MACRO_LEFS) {
    read_lef $file
}
set tag [dict get {slow SS fast FF typical TT} $corner]
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $cell_groups {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
    }
}
foreach file $::env(READBACK_MACRO_LIBS) {
    read_liberty $file
}

# Constrain the host's ports for a timing report
# Every clock port named in READBACK_CLOCKS gets its clock, and the other ports are
# timed against the first one, so that paths into and out of a model are reported.
# The clocks are asynchronous to each other because the ports' own clocks are not known
# here. Each mode of READBACK_MODES then holds its own ports.
proc make_clocks {} {
    set first ""
    foreach {name period} $::env(READBACK_CLOCKS) {
        set port [get_ports -quiet $name]
        if {$port eq ""} continue
        create_clock -name $name -period $period $port
        if {$first eq ""} {
            set first $name
        }
    }
    if {$first eq ""} {
        return 0
    }
    set clock_ports [get_ports -quiet [dict keys $::env(READBACK_CLOCKS)]]
    set inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $clock_ports $port] < 0} {
            lappend inputs $port
        }
    }
    if {[llength [all_clocks]] > 1} {
        set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
    }
    set_input_delay 0 -clock $first $inputs
    set_output_delay 0 -clock $first [all_outputs]
    return [llength [all_clocks]]
}

# Hold the ports of a mode
# A later value on a port replaces the earlier mode's.
proc hold_ports {cases} {
    foreach {name value} $cases {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            set_case_analysis $value $port
        }
    }
}

# Find the worst slack of the paths that a report finds, or "none"
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return none
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [format %.1f $worst]
}

if {$::env(READBACK_TASK) eq "view"} {

    # Read the abstract
    set lef $::env(READBACK_LEF)
    if {![clean lef {read_lef $lef}]} {
        close $output
        exit 1
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        result lef 0 "no macro $level in $lef"
        close $output
        exit 1
    }
    set lef_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$term getName]
        }
    }
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    result lef [expr {[llength $lef_pins] > 0 && $width > 0 && $height > 0}] \
        [format "macro %s of class %s, %.3f x %.3f um, %d signal pins" $level [$master getType] $width $height [llength $lef_pins]]

    # Read the timing view
    set view $::env(READBACK_VIEW)
    set library $::env(READBACK_LIBRARY)
    set lib $::env(READBACK_LIB)
    if {![clean $view {read_liberty $lib}]} {
        close $output
        exit 1
    }
    set cell [get_lib_cells -quiet $library/$level]
    if {$cell eq ""} {
        result $view 0 "no cell $library/$level in $lib"
        close $output
        exit 1
    }
    set lib_pins [lmap pin [get_lib_pins $library/$level/*] {get_name $pin}]
    set arcs [llength [$cell timing_arc_sets]]
    set only_lef {}
    foreach pin $lef_pins {
        if {$pin ni $lib_pins} {
            lappend only_lef $pin
        }
    }
    set only_lib {}
    foreach pin $lib_pins {
        if {$pin ni $lef_pins} {
            lappend only_lib $pin
        }
    }

    # Link the view in its host
    # A slice's view links into the top's netlist, eight times; the top's into a
    # wrapper of one instance, which the script writes from the view's own pins.
    if {$::env(READBACK_HOST_NETLIST) ne ""} {
        set host_netlist $::env(READBACK_HOST_NETLIST)
        set host $::env(READBACK_HOST)
    } else {
        set host_netlist $::env(READBACK_WRAPPER)
        set host readback_wrapper
        set buses [dict create]
        foreach pin [get_lib_pins $library/$level/*] {
            set name [get_name $pin]
            set direction [get_property $pin direction]
            if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
                dict lappend buses $base $index
                dict set directions $base $direction
            } else {
                dict set buses $name {}
                dict set directions $name $direction
            }
        }
        set file [open $host_netlist w]
        puts $file "module $host ([join [dict keys $buses] {, }]);"
        dict for {base indices} $buses {
            set range ""
            if {[llength $indices]} {
                set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
            }
            puts $file "  [dict get $directions $base] $range$base;"
        }
        puts $file "  $level u_$level ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
        puts $file "endmodule"
        close $file
    }
    if {![clean $view {read_verilog $host_netlist; link_design $host}]} {
        close $output
        exit 1
    }
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $level" *]

    # Time paths into and out of the view in each mode
    # Every mode must find a path into the view and one out of it, or the view lacks
    # the arcs of that mode's clock.
    set clocks [make_clocks]
    set pins [get_pins -of_objects $instances]
    set into [get_pins -quiet $pins -filter "direction == input"]
    set out_of [get_pins -quiet $pins -filter "direction == output"]
    set report $::env(READBACK_REPORT)
    close [open $report w]
    set ok [expr {$arcs > 0 && ![llength $only_lef] && ![llength $only_lib] && [llength $instances] > 0 && $clocks > 0}]
    set detail [format "%d pins, %d arc sets, %d pins only in the LEF, %d only in the view; %d instances in %s; worst slack" \
        [llength $lib_pins] $arcs [llength $only_lef] [llength $only_lib] [llength $instances] $host]
    foreach {mode cases} $::env(READBACK_MODES) {
        hold_ports $cases
        set file [open $report a]
        puts $file "Mode $mode, held: $cases\n"
        close $file
        report_checks -path_delay max -to $into -group_path_count 1 -format full_clock_expanded >> $report
        report_checks -path_delay max -through $out_of -group_path_count 1 -format full_clock_expanded >> $report
        report_checks -path_delay min -to $into -group_path_count 1 >> $report
        set setup_in [worst_path -path_delay max -to $into]
        set setup_out [worst_path -path_delay max -through $out_of]
        set hold_in [worst_path -path_delay min -to $into]
        if {"none" in [list $setup_in $setup_out $hold_in]} {
            set ok 0
        }
        set figures [lmap slack [list $setup_in $hold_in $setup_out] {expr {$slack eq "none" ? "no path" : "$slack ps"}}]
        append detail [format " in %s: into the view setup %s, hold %s, out of it setup %s;" $mode {*}$figures]
    }
    result $view $ok [string trimright $detail ";"]

} else {

    # Link the level's netlist
    set netlist $::env(READBACK_NETLIST)
    if {![clean netlist {read_verilog $netlist; link_design $level}]} {
        close $output
        exit 1
    }
    set cells [get_cells -hierarchical *]
    set macros [get_cells -hierarchical -quiet -filter "is_macro == true" *]
    if {$corner eq "slow"} {
        result netlist [expr {[llength $cells] > 0}] \
            [format "%d instances, %d of them macros, linked as %s" [llength $cells] [llength $macros] $level]
    }

    # Read this corner's parasitics
    # A driver whose net has loads but no parasitics means that the file belongs to
    # another netlist or was cut short. Drivers on no net at all (unused adder
    # outputs) are passed over.
    set spef $::env(READBACK_SPEF)
    if {[clean spef_$corner {read_spef $spef}]} {
        with_output_to_variable report {
            report_parasitic_annotation -report_unannotated
        }
        set missing 0
        set open 0
        foreach line [split $report "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                result spef_$corner 0 "unannotated driver $name is neither a pin nor a port"
                set missing -1
                break
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} {
                incr open
            } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                incr missing
            }
        }
        if {$missing >= 0} {
            result spef_$corner [expr {$missing == 0}] \
                "$missing loaded drivers without parasitics ($open drivers on no net)"
        }
    }

    # Read a mode's constraints
    if {$::env(READBACK_MODE) ne ""} {
        set mode $::env(READBACK_MODE)
        if {[clean sdc_$mode {read_sdc $::env(READBACK_SDC)}]} {
            set names [lmap clock [all_clocks] {get_name $clock}]
            set report $::env(READBACK_REPORT)
            report_checks -path_delay max -group_path_count 1 > $report
            report_checks -path_delay min -group_path_count 1 >> $report
            set setup [worst_path -path_delay max]
            set hold [worst_path -path_delay min]
            result sdc_$mode [expr {[llength $names] > 0 && $setup ne "none" && $hold ne "none"}] \
                "clocks [join $names {, }]; worst setup $setup ps, hold $hold ps at $corner"
        }
    }
}

close $output
