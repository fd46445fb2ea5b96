# Crossing bound on a damaged scan branch

# Open the top's last database and time it as its ECO does
source flow/mindoro_eq/setup.tcl
source flow/mindoro_eq/trunk.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "recover"}]
open_stage $stage
apply_tool_hooks
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $results/eco.spef
    read_spef -name ${corner}_wires $results/eco.spef
}
set registers [domain_registers]
add_shift_mode [dict create slow slow_wires fast fast_wires]
set scenes {shift_slow shift_fast}
set bound 40.0

# Check the routed crossings first
# The undamaged layout must be within the bound, or the damage proves nothing.
set figures [crossing_figures adc $registers $scenes]
report_crossings routed adc $figures
if {[catch {check_crossing_bound routed adc $figures $bound} message]} {
    puts "ERROR the routed layout already breaks the bound: $message"
    exit 2
}

# Delay the adc_clk scan branch by eight buffers
set mux [[ord::get_db_block] findInst u_clock_control.u_adc_mux.u_mux]
for {set count 0} {$count < 8} {incr count} {
    if {[shift_scan_delay $mux add BUFx2_ASAP7_75t_L] eq ""} {
        puts "ERROR no delay buffer went in"
        exit 2
    }
}

# The bound must now stop the flow
set figures [crossing_figures adc $registers $scenes]
report_crossings damaged adc $figures
if {[catch {check_crossing_bound damaged adc $figures $bound} message]} {
    puts "FAIL crossing bound: $message"
    exit 1
}
puts "PASS crossing bound"
