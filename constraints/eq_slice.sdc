# Slice constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "eq_slice.sdc: unknown mode $mode"
}

# Clock
# The slice clk port carries the gated dsp_clk in func and scan_clk in shift.
if {$mode eq "func"} {
    set clock dsp_clk
    set period 1000
} else {
    set clock scan_clk
    set period 10000
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 10 [get_clocks $clock]

# Scan enable
# Under the flow (scan_enable_free set), scan_en stays free so that the chain links
# get hold repair under the functional clock, whose setup check is the stricter one.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    if {$mode eq "func"} {
        # Hold scan_en low in functional mode, which never shifts.
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # Hold scan_en high in shift mode, in which every flop takes its scan input.
        set_case_analysis 1 [get_ports scan_en]
    }
}

# Loads and drivers
# The timing views of the slice are written without drivers (::timing_views set), because
# a driver on clk would count into every arc of the view.
set_load 10 [all_outputs]
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every data port is registered in the slice, so the top's wires get most of the cycle:
# 75% before an input port and 80% after an output port. An input path inside the slice
# holds a port buffer and the hold padding of the fast corner, so the slice keeps 25% of
# the cycle for it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set input_share [expr {0.75 * $period}]
set output_share [expr {0.8 * $period}]

# North inputs: window, taps, carrier and radius
set north_inputs [get_ports {window_valid window_data* tap_data* carrier_data* radius*}]
set_input_delay {*}$outside -max $input_share $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# North outputs: gradients, errors and fourth powers
set north_outputs [get_ports {gradient_valid gradient_data* error_data* fourth_valid fourth_data*}]
set_output_delay {*}$outside -max $output_share $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# South inputs: reset and scan
set south_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max $input_share $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# South outputs: symbols and scan
set south_outputs [get_ports {symbol_valid symbol_data* scan_out*}]
set_output_delay {*}$outside -max $output_share $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Scan enable
# Under case analysis in both modes it is never timed. Left free in the flow, it gets half
# a cycle, enough for its buffer tree to every flop.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set enable_share [expr {0.5 * $period}]
} else {
    set enable_share $input_share
}
set_input_delay {*}$outside -max $enable_share [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
