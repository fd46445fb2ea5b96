# Top static drop estimate

source flow/mindoro_eq/setup.tcl
source flow/mindoro_eq/bumps.tcl
source flow/mindoro_eq/trunk.tcl
open_stage place
read_constraints 0
set_supply_layer_rc
estimate_parasitics -placement

# Set the powers
# The top's own cells take their power at a switching activity of 0.2. The slice
# view carries no power, so each slice takes the 18.0 mW of its own sign-off run.
# Sign-off adds the specification's 3 mW and 6 mW to what the SRAMs' Liberty
# gives at the workload, about 5.6 mW for a FIFO macro and 0.2 mW for a history
# macro, so the SRAMs take 8.6 mW and 6.2 mW.
set_power_activity -global -activity 0.2
set slice_power 18.0e-3
for {set j 0} {$j < 8} {incr j} {
    set_pdnsim_inst_power -inst u_slice_$j -power $slice_power -corner slow
}
set sram_power {fakeregfile_64x64 8.6e-3 fakeram_256x128 6.2e-3}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master] -corner slow
    }
}

# Spread the clock drivers
# Before the tree exists the timer charges each clock net's whole load to its one
# driver, which puts milliwatts on single cells. The tree's buffers will share
# that load, so the root muxes of the three domains and the regional gates take
# 50 uW each here.
set block [ord::get_db_block]
set clock_drivers {}
foreach port {dsp_clk adc_clk cfg_clk} {
    foreach load [loads_through_repeaters [[$block findBTerm $port] getNet]] {
        lappend clock_drivers [$load getInst]
    }
}
dict for {region pair} [find_regional_gates] {
    lappend clock_drivers [lindex $pair 0]
}
foreach inst $clock_drivers {
    set_pdnsim_inst_power -inst [$inst getName] -power 50e-6 -corner slow
}
report_power -corner slow > $results/reports/ir.power.txt

# Write the feed points
# One file of sources a net for the drop analysis, and the same points as
# sign-off's power.sources.
set supply 0.63
set sources [open $results/reports/power_sources.toml w]
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc [open $results/reports/bumps_$net.vsrc w]
    set points {}
    foreach bump [top_bumps] {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $volts]
        foreach point [bump_feed_points $net $x $y] {
            lappend points [format {["M9", %.3f, %.3f]} {*}$point]
        }
    }
    close $vsrc
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "ir: $net fed at [llength $points] points"
}
close $sources

# Analyze both rails
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $results/reports/bumps_$net.vsrc \
        -voltage_file $results/reports/ir.$net.csv
}
