# Slice clock tree

source flow/common/setup.tcl
open_stage place
read_constraints
bar_cells
set_routing_layers -signal M2-M6

# Build the tree
# LVT buffers on M5 and M6.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}$::env(CTS_OPTIONS)

# Time ports against the tree
# The port budgets count from the mean clock arrival, so the constraints are read again
# now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair behind the tree
# Hold keeps 8 ps in hand on the placement estimate, and the hold repair keeps 20 ps of
# setup, since routing takes setup slack that the estimate does not see.
repair_timing -setup
repair_hold 8 20
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage cts
report_clock_skew > $results/reports/cts.skew.txt
report_clock_skew -hold >> $results/reports/cts.skew.txt
save_stage cts
