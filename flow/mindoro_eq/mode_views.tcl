# Mode constraints of the top

source flow/mindoro_eq/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# Open the top's last database
open_stage $::env(STAGE)
set ::clock_tree_built 1

# Read sign-off's parasitics
# REFERENCE_SPEF holds the wires extracted with the cut resistances that the kit's
# technology LEF leaves out, as sign-off extracts them.
read_spef $::env(REFERENCE_SPEF)

# Read the constraints as sign-off reads them
# scan_en is held and the port drivers stay. Capture has a file of its own. The slices'
# reset pins are held by the scan bypass in the test modes, which the timer reports as
# tied pins of a model.
if {$mode eq "capture"} {
    set constraints constraints/${level}_capture.sdc
} else {
    set ::env(SIGNOFF_MODE) $mode
}
suppress_message STA 3793
read_constraints 0
set_propagated_clock [all_clocks]

# Take each clock's reference register from sign-off's timer
# REFERENCE_PINS holds the register that the constraints' helper picked for each clock
# in an openroad session on the same parasitics. The helper's branch for this tool
# counts the SRAMs' clock pins as registers, and its arrivals differ from sign-off's by
# a few tenths of a picosecond, so its own pick is replaced.
set chosen [dict create]
set file [open $::env(REFERENCE_PINS)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
        error "mode views: cannot read '$line' in $::env(REFERENCE_PINS)"
    }
    lassign $line name pin
    if {[get_pins -quiet $pin] eq ""} {
        error "mode views: the reference $pin of $name is no pin of the top"
    }
    dict set chosen $name $pin
    puts "mode views: $mode $name at $corner: reference $pin"
}
close $file

# Write the constraints
set sdc $results/views/${level}_$mode.sdc
if {$corner ne "slow"} {
    set sdc $results/views/${level}_${mode}_$corner.sdc
}
write_sdc $sdc

# Put the chosen registers in place of the timer's
# Every port delay with a reference pin must name a clock of REFERENCE_PINS, and
# every reference pin of the file must be on such a line.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set changed 0
set kept 0
set text {}
foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name old]} {
        if {![dict exists $chosen $name]} {
            error "mode views: $sdc has a reference pin on $name, which REFERENCE_PINS does not name"
        }
        set new [dict get $chosen $name]
        if {$old ne $new} {
            set line [string map [list "-reference_pin \[get_pins \{$old\}\]" "-reference_pin \[get_pins \{$new\}\]"] $line]
            dict set replaced $name $old
            incr changed
        } else {
            incr kept
        }
    }
    lappend text $line
}
set written [regexp -all -- {-reference_pin} [join $lines "\n"]]
if {$written != $changed + $kept} {
    error "mode views: $sdc has $written reference pins, of which [expr {$changed + $kept}] were read"
}
set file [open $sdc w]
puts -nonewline $file [join $text "\n"]
close $file
if {[info exists replaced]} {
    dict for {name old} $replaced {
        puts "mode views: $name reference $old replaced by [dict get $chosen $name]"
    }
}
puts "mode views: wrote $sdc ($changed port delays moved to the chosen register, $kept already on it)"
