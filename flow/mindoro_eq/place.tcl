# Top placement

source flow/mindoro_eq/setup.tcl
source flow/common/scan.tcl
source flow/mindoro_eq/trunk.tcl
source flow/mindoro_eq/scan.tcl
open_stage pdn
apply_tool_hooks
read_constraints
bar_cells

# Stand in for the clock trees
# The slice views count the slice's own tree into every arc. Until the top's tree
# is built, the slice clk pins take that much ahead of the ideal clock, as the
# balanced trunk will give them, so ports between the two levels are timed and
# repaired as they will be. The slice run writes its mean insertion at SS.
set insertion_file [open $slice_views/eq_slice_insertion.txt]
regexp {dsp_clk\s+([0-9.]+)\s*ps} [read $insertion_file] -> slice_insertion
close $insertion_file
set_clock_latency -$slice_insertion [get_pins u_slice_*/clk]
puts "place: slice clk pins $slice_insertion ps ahead of the ideal clock"

# Place the clock-control cluster
# The gates, their enable flops and the root mux are fixed in the middle channel
# before the rest is placed, and the trunk plan is written beside the reports.
set gates [find_regional_gates]
set root [find_root_mux $gates]
set geometry [trunk_geometry]
place_cluster $gates $root $geometry
file mkdir $results/reports
write_trunk_plan $results/reports/trunk_plan.txt $gates $root $geometry
puts "place: cluster of [expr {2 * [dict size $gates] + 1}] cells at [format {%.2f %.2f} \
    [dict get $geometry centre_x] [dict get $geometry centre_y]]"

# Place the adc_clk root mux at its pin
# The ADC inputs are timed against adc_clk at the pin, so every picosecond of the
# capture tree's insertion comes back as hold padding on 385 inputs. The mux
# stands in the row strip west of the FIFO macros, beside the pin, and the
# capture registers gather round it in that strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set adc_pin [[lindex [[$block findBTerm adc_clk] getBPins] 0] getBBox]
set adc_pin_y [expr {([$adc_pin yMin] + [$adc_pin yMax]) / 2.0 / $dbu}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
place_on_row [$block findInst u_clock_control.u_adc_mux.u_mux] [expr {$core_west + 0.5}] $adc_pin_y
puts [format "place: adc_clk root mux at %.2f %.2f" [expr {$core_west + 0.5}] $adc_pin_y]

# Place without the chains
set density 0.65
global_placement -timing_driven -density $density

# Stitch the chains by location
stitch_top_chains
global_placement -timing_driven -incremental -density $density

# Repair and legalize
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement

report_stage place
save_stage place
write_def $results/place.def
write_verilog $results/place.v
