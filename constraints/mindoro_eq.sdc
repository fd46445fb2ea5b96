# Top constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "mindoro_eq.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
    create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
    create_clock -name adc_clk -period 1000 [get_ports adc_clk]
    create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
} else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode pins
if {$mode eq "func"} {
    # Hold scan_mode low in functional mode, so every root mux passes its own clock.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Hold scan_mode high in shift mode, so every root mux passes scan_clk.
    set_case_analysis 1 [get_ports scan_mode]
}

# Scan enable
# Under the flow (scan_enable_free set), scan_en stays free so that the chain links
# get hold repair under the functional clocks.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    if {$mode eq "func"} {
        # Hold scan_en low in functional mode, which never shifts.
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # Hold scan_en high in shift mode, in which every flop takes its scan
        # input, as the slice's constraints do. The three domains' trees then
        # meet only on the chains, which stay inside one domain, and not on the
        # data paths of the crossings, which shift mode never uses.
        set_case_analysis 1 [get_ports scan_en]
    }
}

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

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {

    # ADC bus
    # Timed against adc_clk at its pin, since the deserializer forwards it with the data.
    set adc_inputs [get_ports {adc_data[*] adc_valid}]
    set_input_delay -clock adc_clk -max 450 $adc_inputs
    set_input_delay -clock adc_clk -min 0 $adc_inputs

    # Symbol output to the FEC
    set dsp_outside [at_mean_arrival dsp_clk]
    set symbol_outputs [get_ports {symbol_data[*] symbol_valid}]
    set_output_delay {*}$dsp_outside -max 450 $symbol_outputs
    set_output_delay {*}$dsp_outside -min 0 $symbol_outputs

    # Configuration port
    set cfg_outside [at_mean_arrival cfg_clk]
    set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
    set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
    set_input_delay {*}$cfg_outside -max 1600 $cfg_inputs
    set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
    set_output_delay {*}$cfg_outside -max 1600 $cfg_outputs
    set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

    # Reset pins
    # Each reset pin is asynchronous and enters its domain through a two-flop
    # synchronizer. A zero input delay on its own clock gives the path a start, and
    # the bound below replaces that clock's check.
    foreach {port clock} {dsp_rst_n dsp_clk adc_rst_n adc_clk cfg_rst_n cfg_clk} {
        set_input_delay -clock $clock 0 [get_ports $port]
    }
    set reset_inputs [get_ports {dsp_rst_n adc_rst_n cfg_rst_n}]
    # The bound keeps the wire to the synchronizer's first stage within one cycle.
    set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
    # The synchronizer's first stage may go metastable, so no hold check applies.
    set_false_path -hold -from $reset_inputs

    # Scan ports
    # The chains stand still in functional mode, but chains 0 to 7 pass through the
    # slices' own chain ports, so each chain port takes 40% of the period of the clock
    # that its chain runs on: dsp_clk for 0 to 9, adc_clk for 10, cfg_clk for 11.
    set adc_outside [at_mean_arrival adc_clk]
    foreach {chains outside period} [list {0 9} $dsp_outside 1000 {10 10} $adc_outside 1000 {11 11} $cfg_outside 4000] {
        lassign $chains first last
        for {set chain $first} {$chain <= $last} {incr chain} {
            set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_in\[$chain\]"]
            set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
            set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_out\[$chain\]"]
            set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
        }
    }

    # ADC to DSP crossing
    # The FIFO's Gray write pointer and the adc_clk status bits cross through eq_sync.
    # One dsp_clk period bounds the skew between the pointer bits.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks dsp_clk]
    # The synchronizer's first stage samples an unrelated clock, so no hold check applies.
    set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks dsp_clk]

    # DSP to ADC crossing
    # The Gray read pointer, the flush request and the status clear cross through eq_sync.
    # One adc_clk period bounds the skew between the pointer bits.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks adc_clk]
    # The synchronizer's first stage samples an unrelated clock, so no hold check applies.
    set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks adc_clk]

    # Configuration to DSP crossing
    # The request toggle crosses through eq_sync, and the held address and data are
    # taken only after it. One dsp_clk period keeps the held data settled before then.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]
    # The held data do not change while the toggle crosses, so no hold check applies.
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]

    # DSP to configuration crossing
    # The acknowledge toggle, the reset notice and the read data cross the same way back.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]
    # The read data do not change while the acknowledge crosses, so no hold check applies.
    set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]

} else {

    # Scan shift
    # The tester drives and samples every data port on scan_clk, with 40% of the
    # period outside.
    set scan_outside [at_mean_arrival scan_clk]
    set shift_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {dsp_clk adc_clk cfg_clk}} {
            lappend shift_inputs $port
        }
    }
    set shift_outputs [all_outputs]
    set_input_delay {*}$scan_outside -max 4000 $shift_inputs
    set_input_delay {*}$scan_outside -min 0 $shift_inputs
    set_output_delay {*}$scan_outside -max 4000 $shift_outputs
    set_output_delay {*}$scan_outside -min 0 $shift_outputs
}
