# Views of a hardened level

# Read the level's own setup if it has one
if {[file exists flow/$::env(LEVEL)/setup.tcl]} {
    source flow/$::env(LEVEL)/setup.tcl
} else {
    source flow/common/setup.tcl
}
set corner $::env(CORNER)
open_stage route
set ::clock_tree_built 1
set ::timing_views 1
read_constraints
set_propagated_clock [all_clocks]

# Extract the routed wires
file mkdir $results/views
set spef $results/views/${level}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Write the timing view of this corner
# scan_en is left free, so the view keeps the scan arcs as well as the functional ones.
write_timing_model -corner $corner -library_name ${level}_$corner $results/${level}_$corner.lib
puts "views: wrote $results/${level}_$corner.lib"

# Write the abstract and the insertion delay once
# The top offsets the level's clock pin by the mean insertion delay at the slow corner
# until its own tree is built.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
    puts "views: wrote $results/$level.lef"
    set clock [lindex [all_clocks] 0]
    set insertion [mean_clock_arrival [get_name $clock]]
    set file [open $results/${level}_insertion.txt w]
    puts $file [format "%s %.1f ps" [get_name $clock] $insertion]
    close $file
    puts [format "views: mean insertion delay of %s at %s: %.1f ps" [get_name $clock] $corner $insertion]
}
