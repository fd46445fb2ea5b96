# Slice placement

source flow/common/setup.tcl
source flow/common/scan.tcl
open_stage pdn
read_constraints
bar_cells
set_routing_layers -signal M2-M6

# Place without the chains
set density 0.65
global_placement -timing_driven -density $density

# Stitch the chains by location
set chains 8
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend in_ports "scan_in\[$chain\]"
    lappend out_ports "scan_out\[$chain\]"
}
stitch_scan_chains $in_ports $out_ports
global_placement -timing_driven -incremental -density $density

# Repair and legalize
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage place
save_stage place
write_def $results/place.def
write_verilog $results/place.v
