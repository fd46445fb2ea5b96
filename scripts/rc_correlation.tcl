# Parasitic estimate against extraction

# Read the session's settings
foreach name {RC_LIBS RC_DB RC_SPEF RC_SDC RC_MODE RC_CORNER RC_ROLE RC_ROOT RC_CONFIGS RC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "rc_correlation: $name is not set"
        exit 1
    }
}
set out $::env(RC_OUT)
file mkdir $out
foreach file [concat $::env(RC_LIBS) $::env(RC_DB) $::env(RC_SPEF) $::env(RC_SDC)] {
    if {![file readable $file]} {
        puts "rc_correlation: missing input $file"
        exit 1
    }
}

# Check each configuration
# A configuration is a name, a kind (spef, placement or global_routing) and the
# settings file that the estimate sources first.
set configs $::env(RC_CONFIGS)
if {[llength $configs] == 0 || [llength $configs] % 3 != 0} {
    puts "rc_correlation: RC_CONFIGS must hold name, kind and settings triples"
    exit 1
}
foreach {name kind settings} $configs {
    if {$kind ni {spef placement global_routing}} {
        puts "rc_correlation: unknown kind $kind for $name"
        exit 1
    }
    if {$kind ne "spef" && ![file readable $settings]} {
        puts "rc_correlation: missing settings $settings for $name"
        exit 1
    }
}

# Read the extracted wires and check that they fit the netlist
# A few drivers of open nets carry no parasitics in a good file (59 in the
# slice), so the limit is half a percent of the nets.
proc read_extracted {} {
    read_spef $::env(RC_SPEF)
    with_output_to_variable report {
        report_parasitic_annotation
    }
    if {![regexp {Found (\d+) unannotated drivers} $report -> bare] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "cannot read the annotation report: $report"
    }
    set limit [expr {0.005 * [llength [[ord::get_db_block] getNets]]}]
    if {$bare > $limit || $partial > 0} {
        error "$::env(RC_SPEF) leaves $bare drivers bare and $partial partly bare (limit [format %.0f $limit])"
    }
    return $bare
}

proc elapsed {start} {
    format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

if {[catch {
    set start [clock milliseconds]

    # Load the level as sign-off times it
    # One corner's libraries, the extracted wires, then the constraints, which ask
    # for mean clock arrivals and so see the extracted wires. Port delays that
    # follow from those arrivals then stay fixed for every configuration.
    foreach lib $::env(RC_LIBS) {
        read_liberty $lib
    }
    read_db $::env(RC_DB)
    read_extracted
    set ::clock_tree_built 1
    foreach {variable value} [list SIGNOFF_CORNER $::env(RC_CORNER) SIGNOFF_ROLE $::env(RC_ROLE) SIGNOFF_MODE $::env(RC_MODE)] {
        set ::$variable $value
        set ::env($variable) $value
    }
    set here [pwd]
    cd $::env(RC_ROOT)
    source $::env(RC_SDC)
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_extracted
    puts "rc_correlation: $::env(RC_MODE) $::env(RC_CORNER) loaded in [elapsed $start] s"

    # Name each register's clock domain
    set domains [open $out/domains.tsv w]
    foreach pin [all_registers -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
        puts $domains "[get_full_name [get_cells -of_objects $pin]]\t[join $clocks ,]"
    }
    close $domains

    # Time every configuration
    foreach {name kind settings} $configs {
        set start [clock milliseconds]
        if {$kind eq "spef"} {
            puts "rc_correlation: $name leaves [read_extracted] drivers without parasitics"
        } else {
            source $settings
            estimate_parasitics -$kind
        }

        # Record each clock pin's arrival, by its net
        set file [open $out/$name.clock.tsv w]
        set count 0
        foreach pin [all_registers -clock_pins] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {$late eq "" || $early eq ""} continue
            set net [get_full_name [get_nets -of_objects $pin]]
            puts $file "[get_full_name $pin]\t$net\t$late\t$early"
            incr count
        }
        close $file
        if {$count == 0} {
            error "no clock arrivals in $name"
        }

        # Record each net's wire capacitance in fF
        set file [open $out/$name.nets.tsv w]
        set corner [sta::cmd_corner]
        foreach net [[ord::get_db_block] getNets] {
            set type [$net getSigType]
            if {$type in {POWER GROUND}} continue
            set timed [sta::find_net [$net getName]]
            if {$timed eq "NULL" || $timed eq ""} continue
            puts $file "[$net getName]\t$type\t[format %.5f [expr {[$timed wire_capacitance $corner max] * 1e15}]]"
        }
        close $file

        # Record the hold slack of every endpoint
        set file [open $out/$name.hold.tsv w]
        set ends 0
        foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
            set launch [get_property $end startpoint_clock]
            set launch [expr {$launch in {NULL {}} ? "" : [get_full_name $launch]}]
            set capture [$end target_clk]
            set capture [expr {$capture in {NULL {}} ? "" : [get_full_name $capture]}]
            set startpoint [get_full_name [get_property $end startpoint]]
            puts $file "[get_full_name [$end pin]]\t[format %.6f [expr {[$end slack] * 1e12}]]\t$startpoint\t$launch\t$capture"
            incr ends
        }
        close $file
        if {$ends == 0} {
            error "no hold endpoints in $name"
        }
        puts "rc_correlation: $name ($kind) $count clock pins, $ends hold ends, worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, [elapsed $start] s"
    }
} message]} {
    puts "rc_correlation: failed: $message"
    exit 1
}
puts "rc_correlation: done"
