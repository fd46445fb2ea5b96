# Slice power grid

source flow/common/setup.tcl
open_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps cross the whole slice, and the M6
# straps are the block's supply pins, which the top reaches from M7. The M5 pitch is set
# by the drop, which the slice may take only 1.0% of (see the floorplan document).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 1.35 -offset 0.675
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage pdn
