# Shift-mode views of a level

# Read the level's own setup if it has one
if {[file exists flow/$::env(LEVEL)/setup.tcl]} {
    source flow/$::env(LEVEL)/setup.tcl
} else {
    source flow/common/setup.tcl
}
set corner $::env(CORNER)

# Open the level's database
# RESULTS and STAGE name the layout, so that a later release of the level, in a folder
# of its own, takes the same script.
open_stage $::env(STAGE)
set ::clock_tree_built 1

# Read the parasitics that the views stage extracted from the same database
read_spef $results/views/${level}_$corner.spef

# Silence the report of tied model pins
# The slices' reset pins are held by the scan bypass whenever scan_mode is high.
suppress_message STA 3793

if {[info exists ::env(MODE)] && $::env(MODE) eq "capture"} {

    # Write the capture constraints
    # They are read as sign-off reads them, with the port drivers in place and the
    # reference register of each port budget picked from the routed arrivals.
    set constraints constraints/${level}_capture.sdc
    read_constraints 0
    set_propagated_clock [all_clocks]
    set sdc $results/views/${level}_capture.sdc
    write_sdc $sdc
    puts "shift views: wrote $sdc"

} else {

    # Leave the port drivers out of the timing view
    # A driver on a clock port counts into every arc of the view, so a level whose
    # constraints do not honour ::timing_views is read from a copy without its
    # set_driving_cell lines.
    set ::timing_views 1
    set file [open $constraints]
    set text [read $file]
    close $file
    if {![string match {*::timing_views*} $text]} {
        set lines [split $text "\n"]
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        if {[llength $kept] == [llength $lines]} {
            error "shift views: $constraints neither honours ::timing_views nor sets a driving cell"
        }
        set constraints $results/views/${level}_shift_model.sdc
        set file [open $constraints w]
        puts -nonewline $file [join $kept "\n"]
        close $file
        puts "shift views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $constraints"
    }

    # Read the shift constraints with scan_en free
    # scan_mode puts scan_clk on every root. With scan_en left free, the view carries
    # the capture arcs through the functional inputs beside the shift arcs through
    # the scan inputs, so one view serves both test modes.
    set ::env(SIGNOFF_MODE) shift
    read_constraints
    set_propagated_clock [all_clocks]
    if {[llength [all_clocks]] != 1 || [get_name [lindex [all_clocks] 0]] ne "scan_clk"} {
        error "shift views: expected scan_clk alone, found [lmap clock [all_clocks] {get_name $clock}]"
    }

    # Write the timing view of this corner
    set lib $results/${level}_shift_$corner.lib
    write_timing_model -corner $corner -library_name ${level}_shift_$corner $lib
    puts "shift views: wrote $lib"
}
