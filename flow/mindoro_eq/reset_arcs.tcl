# Reset pin arcs of the top's timing views

source flow/mindoro_eq/setup.tcl
set corner $::env(CORNER)
set lib $results/${level}_$corner.lib

# Reset pins, the clock of each, and the bound of the constraints (ps)
set resets {dsp_rst_n dsp_clk adc_rst_n adc_clk cfg_rst_n cfg_clk}
set bound 1000

# Open the top as the view was written
# The same copy of the constraints without port drivers, and the same parasitics.
open_stage $::env(STAGE)
set ::clock_tree_built 1
set ::timing_views 1
set constraints $results/views/${level}_model.sdc
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/views/${level}_$corner.spef

# Read the written view
set file [open $lib]
set text [read $file]
close $file

# Find a group's body from its opening brace
proc group_end {text open} {
    set depth 0
    for {set at $open} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $at } }
        }
    }
    error "reset arcs: unbalanced braces after offset $open"
}

# Read a template's two index lists
proc template_indices {text name} {
    set pattern [string map [list NAME $name] {lu_table_template\(NAME\) \x7b[^\x7d]*index_1\("([^"]+)"\);[^\x7d]*index_2\("([^"]+)"\);}]
    if {![regexp $pattern $text -> first second]} {
        error "reset arcs: no template $name with two indices"
    }
    list [split $first ,] [split $second ,]
}

# Measure the bound's requirement at the pin
# The writer timed each reset pin as a clocked input against the clock latency inside
# the top, so its setup arc gave the pin that latency as credit, which the bound takes
# away. The setup value here is the path from the pin to the synchronizer plus the
# first stage's setup time, which is the bound less its slack with the pin at zero.
# Under the chip's own bound to the pin it leaves the chip's wire the rest of the
# 1,000 ps. The clock port's slew still moves the first stage's setup time, and the
# port's own slew the path.
proc bound_table {port clock edge clock_slews data_slews} {
    global bound
    set rows {}
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports $clock]
        set row {}
        foreach data_slew $data_slews {
            set_input_transition $data_slew [get_ports $port]
            set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] 0]
            if {$path eq "" || ![$path is_path_delay]} {
                error "reset arcs: no bound path from $port ($edge) at $corner"
            }
            set slack [sta::time_sta_ui [$path slack]]
            lappend row [format %.2f [expr {$bound - $slack}]]
        }
        lappend rows $row
    }
    return $rows
}

# Replace each reset pin's setup tables
foreach {port clock} $resets {
    set start [string first "pin(\"$port\") \{" $text]
    if {$start < 0} {
        error "reset arcs: $lib has no pin $port"
    }
    set end [group_end $text [string first "\{" $text $start]]
    set pin [string range $text $start $end]

    # Keep the hold exception
    # The first stage may go metastable, so the view must carry no hold arc.
    if {[regexp {timing_type : hold_} $pin]} {
        error "reset arcs: $port has a hold arc in $lib"
    }
    set arcs [regexp -all -inline -indices {timing\(\) \{} $pin]
    if {[llength $arcs] != 1} {
        error "reset arcs: $port has [llength $arcs] arcs in $lib, expected its setup arc alone"
    }
    if {![regexp "related_pin : \"$clock\";\\s+timing_type : setup_rising;" $pin]} {
        error "reset arcs: the arc of $port in $lib is no setup_rising on $clock"
    }

    foreach {group edge} {rise_constraint rise fall_constraint fall} {
        if {![regexp -indices [string map [list GROUP $group] {GROUP\((\w+)\) \x7b\s*values\(}] $pin whole name]} {
            error "reset arcs: $port has no $group in $lib"
        }
        set template [string range $pin {*}$name]
        lassign [template_indices $text $template] clock_slews data_slews
        set rows [bound_table $port $clock $edge $clock_slews $data_slews]
        set open [lindex $whole 0]
        set close [string first ");" $pin $open]
        set values [join [lmap row $rows { format {"%s"} [join $row ,] }] ",\\\n "]
        set pin [string replace $pin [lindex $whole 1]+1 $close-1 "$values"]
        puts "reset arcs: $port $group at $corner from the bound, [lindex $rows 0 0] ps at the smallest slews"
    }

    # Say where the tables come from
    set note "      /* setup tables: set_max_delay $bound -ignore_clock_latency from the pin, without the clock latency inside the top */\n"
    set at [string first "      timing() \{" $pin]
    set pin [string range $pin 0 $at-1]$note[string range $pin $at end]
    set text [string replace $text $start $end $pin]
}

# Write the view back
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "reset arcs: rewrote $lib"
