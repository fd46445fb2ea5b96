# Views of a level

# Read the level's own setup if it has one
if {[file exists flow/$::env(LEVEL)/setup.tcl]} {
    source flow/$::env(LEVEL)/setup.tcl
} else {
    source flow/common/setup.tcl
}
set corner $::env(CORNER)

# Open the level's last database
# STAGE names it where it is not the routed one (the top's ECO).
set stage route
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
open_stage $stage
set ::clock_tree_built 1
file mkdir $results/views
set spef $results/views/${level}_$corner.spef

if {[info exists ::env(MODE)]} {

    # Write the constraints of one mode
    # They are read as sign-off reads them, with scan_en held and the port drivers in
    # place. The parasitics come first, so that the reference register of each port
    # budget is picked from the routed arrivals. In shift the top's slices have their
    # reset pins held by the scan bypass, which the timer reports as tied pins of a model.
    read_spef $spef
    set ::env(SIGNOFF_MODE) $::env(MODE)
    suppress_message STA 3793
    read_constraints 0
    set_propagated_clock [all_clocks]
    set sdc $results/views/${level}_$::env(MODE).sdc
    write_sdc $sdc
    puts "views: wrote $sdc"

} else {

    # Leave the port drivers out of the timing view
    # A driver on a clock port counts into every arc of the view. The slice's constraints
    # drop their drivers under ::timing_views, the top's set them always, so the top's
    # view reads a copy of its constraints without the set_driving_cell lines.
    set ::timing_views 1
    set file [open $constraints]
    set text [read $file]
    close $file
    if {![string match {*::timing_views*} $text]} {
        set lines [split $text "\n"]
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        if {[llength $kept] == [llength $lines]} {
            error "views: $constraints neither honours ::timing_views nor sets a driving cell"
        }
        set constraints $results/views/${level}_model.sdc
        set file [open $constraints w]
        puts -nonewline $file [join $kept "\n"]
        close $file
        puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $constraints"
    }
    read_constraints
    set_propagated_clock [all_clocks]

    # Extract the routed wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    # Write the timing view of this corner
    # scan_en is left free, so the view keeps the scan arcs as well as the functional ones.
    write_timing_model -corner $corner -library_name ${level}_$corner $results/${level}_$corner.lib
    puts "views: wrote $results/${level}_$corner.lib"

    # Write the abstract, the netlist and the insertion delay once
    # The top offsets a slice's clock pin by the mean insertion delay at the slow corner
    # until its own tree is built. The top's file has a line for each of its clocks.
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $results/$level.lef
        puts "views: wrote $results/$level.lef"
        write_verilog $results/views/$level.v
        puts "views: wrote $results/views/$level.v"
        set file [open $results/${level}_insertion.txt w]
        foreach clock [all_clocks] {
            set insertion [mean_clock_arrival [get_name $clock]]
            puts $file [format "%s %.1f ps" [get_name $clock] $insertion]
            puts [format "views: mean insertion delay of %s at %s: %.1f ps" [get_name $clock] $corner $insertion]
        }
        close $file
    }
}
