# Top scan capture constraints

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode pins
# Hold scan_mode high in capture, so every root mux passes scan_clk and every reset
# stays released, as in shift.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en low in capture, so every flop takes its functional input and each
# regional gate follows its enable. The crossings between the three domains are then
# single-clock paths on scan_clk and keep their setup and hold checks.
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# Both SRAM views are typical only, so their cells take 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# Tester ports
# The tester drives and samples every data port on scan_clk, with 40% of the period
# outside, as in shift. The functional clock ports stop at the root muxes.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set capture_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {dsp_clk adc_clk cfg_clk}} {
        lappend capture_inputs $port
    }
}
set capture_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 4000 $capture_inputs
set_input_delay {*}$scan_outside -min 0 $capture_inputs
set_output_delay {*}$scan_outside -max 4000 $capture_outputs
set_output_delay {*}$scan_outside -min 0 $capture_outputs
