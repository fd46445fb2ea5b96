# Slice floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl
open_stage synth
read_constraints

# Measure the netlist with scan flops
# Each DFFHQNx1..3 will become the SDFH of its size, so its area counts as the scan flop's.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Size the core
# The core holds the scan netlist at 60% utilization, with the height over width that
# the top's grid of slices needs. Sizes snap to whole sites and rows.
set utilization 0.60
set aspect [expr {93.0 / 68.0}]
set site_width 0.054
set row_height 0.270
set margin 1.08
set core_area [expr {$cell_area / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect) / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops" [llength [$block getInsts]] $flop_count $cell_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_width $die_height]

# Record the outline for the target check
set file [open $results/floorplan.txt w]
puts $file "cell_area_um2 $cell_area"
puts $file "core_width_um $core_width"
puts $file "core_height_um $core_height"
close $file

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_routing_tracks

# Swap in scan flops
swap_scan_flops scan_en

# Place the pins
# North: the top's buses. South: symbols, reset and scan. West: clk at mid-height on M6.
set north {window_valid window_data* tap_data* carrier_data* radius* gradient_valid gradient_data* error_data* fourth_valid fourth_data*}
set south {symbol_valid symbol_data* rst_n scan_en scan_in* scan_out*}
set_io_pin_constraint -pin_names [get_ports $north] -region top:*
set_io_pin_constraint -pin_names [get_ports $south] -region bottom:*
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Insert the spare cells
source flow/eq_slice/spares.tcl
insert_slice_spares

save_stage floorplan
