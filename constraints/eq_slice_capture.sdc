# Slice scan capture constraints

# Clock
# The slice clk port carries scan_clk in capture, through the top's root mux and
# regional gate, as in shift.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Scan enable
# Hold scan_en low in capture, in which every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# The shares are those of the other modes: 75% of the cycle before an input port and
# 80% after an output port, counted from the mean arrival of scan_clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set capture_inputs [all_inputs -no_clocks]
set capture_outputs [all_outputs]
set_input_delay {*}$outside -max 7500 $capture_inputs
set_input_delay {*}$outside -min 0 $capture_inputs
set_output_delay {*}$outside -max 8000 $capture_outputs
set_output_delay {*}$outside -min 0 $capture_outputs
