# Top clock trees

source flow/mindoro_eq/setup.tcl
source flow/mindoro_eq/trunk.tcl
open_stage place
apply_tool_hooks
read_constraints
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the repeaters off the scan clock
# Placement left scan_clk to the repair, a chain of small buffers and inverters
# that reached the dsp_clk root mux 400 ps after the adc_clk one. The clock
# stage builds its tree anew below.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_sinks {}
set repeaters {}
set nets [list $scan_net]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[is_repeater [$inst getMaster]]} {
            lappend repeaters $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend scan_sinks $pin
        }
    }
}
foreach pin $scan_sinks {
    $pin disconnect
    $pin connect $scan_net
}
foreach inst $repeaters {
    odb::dbNet_destroy [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
}
puts "cts: [llength $repeaters] repeaters taken off scan_clk ahead of [llength $scan_sinks] root muxes"

# Build the dsp_clk trunk
# Feeder, root buffer and the eight slice branches at their planned places.
set gates [find_regional_gates]
set root [find_root_mux $gates]
set geometry [trunk_geometry]
insert_trunk $gates $root $geometry

# Shorten the adc_clk root
# The ADC inputs are timed against the adc_clk pin, so the capture tree's latency
# sets the hold padding of every input, and that padding counts again in setup.
# The root mux, placed at the pin, moves to its LVT version as the dsp_clk one did.
set adc_mux [$block findInst u_clock_control.u_adc_mux.u_mux]
$adc_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]

# Give the ungated top tree its own root
# The root buffer keeps only the ten gate clocks, so the tree below can be built
# without touching them.
set root_net [[[$block findInst trunk_root] findITerm Y] getNet]
set gate_clocks [lmap region [dict keys $gates] { [lindex [dict get $gates $region] 0] findITerm CLK }]
set ungated [lmap pin [$root_net getITerms] {
    expr {[$pin isInputSignal] && $pin ni $gate_clocks ? $pin : [continue]}
}]
set centre_x [dict get $geometry centre_x]
set centre_y [dict get $geometry centre_y]
buffer_pins trunk_top BUFx16f_ASAP7_75t_L [expr {$centre_x + 3.2}] $centre_y $ungated
set top_net [[[$block findInst trunk_top] findITerm Y] getNet]

# Take the FIFO clock pins off the trees
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers that talk to them, so their pins join the register tree
# once it stands. The history macros stay on their gate, which clocks nothing else.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    foreach pin [$inst getITerms] {
        if {![regexp {^[rw]clk$} [[$pin getMTerm] getName]]} continue
        lappend sram_pins $pin [$pin getNet]
        $pin disconnect
    }
}
puts "cts: [expr {[llength $sram_pins] / 2}] FIFO clock pins held off the trees"

# Keep the hand-placed clock cells and the trunk's wires
# The ungated root's net stays free, since the tree is built below it.
set kept_cells [lmap inst [$block getInsts] {
    expr {[regexp {^trunk_|u_(icg|mux)$} [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $kept_cells]
set trunk_drivers [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[regexp {^trunk_(feed|root|slice)|u_slice_gate_\d+\.u_icg$|u_dsp_mux\.u_mux$} $name] ? $inst : [continue]}
}]
set trunk_nets [list [[$block findBTerm dsp_clk] getNet]]
foreach inst $trunk_drivers {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            lappend trunk_nets [$pin getNet]
        }
    }
}
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
puts "cts: [llength $kept_cells] clock cells and [llength $trunk_nets] trunk nets kept"
detailed_placement
estimate_parasitics -placement

# Find the roots of the leaf trees
# One tree below the ungated root, one below each of the tap-update and history
# gates, and one below each of the adc_clk and cfg_clk roots.
proc output_net {name pin} {
    [[[ord::get_db_block] findInst $name] findITerm $pin] getNet
}
set tap_net [[[lindex [dict get $gates tap_update] 0] findITerm GCLK] getNet]
set history_net [[[lindex [dict get $gates history] 0] findITerm GCLK] getNet]
set adc_net [output_net u_clock_control.u_adc_mux.u_mux Y]
set cfg_net [output_net u_clock_control.u_cfg_mux.u_mux Y]
set tree_nets [list $top_net $tap_net $history_net $adc_net $cfg_net]

# Build the adc_clk tree by hand
# Its registers stand in the strip west of the FIFO macros, around the mux. A
# root buffer beside the mux drives one leaf buffer for each run of 40 registers
# along the strip, so that a capture register is two buffers from the pin and the
# ADC inputs need little hold padding.
set adc_sinks [lmap pin [$adc_net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
set adc_leaves [build_strip_tree adc_tree $adc_net $adc_sinks 40 BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
set adc_tree_cells [lmap inst [$block getInsts] {
    expr {[string match adc_tree_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $adc_tree_cells]
puts "cts: adc_clk tree of one root and $adc_leaves leaf buffers over [llength $adc_sinks] registers"

# Build the leaf trees
# LVT buffers. Gate copies are barred, since each region has exactly one gate with
# its enable flop.
clock_tree_synthesis -clk_nets [lmap net [list $top_net $tap_net $history_net $cfg_net] { $net getName }] \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -no_gate_clones {*}$::env(CTS_OPTIONS)

# Walk a tree down to its leaf nets
proc leaf_nets {net} {
    set leaves {}
    set own 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_repeater [$inst getMaster]]} {
            lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
        } else {
            set own 1
        }
    }
    if {$own} {
        lappend leaves $net
    }
    return $leaves
}

# Hang the FIFO clock pins on their register trees
# Each macro clock pin gets a copy of the nearest leaf buffer of its tree, fed from
# the same net and placed beside that buffer, so that the macro is clocked with the
# registers next to it and its long pin wire loads no leaf. A copy beside the
# pin instead hung a long wire on the leaf's own input and came 20 to 35 ps late.
# The leaf buffers are listed before the first copy, so that no copy is copied.
set leaf_buffers {}
foreach tree [list $top_net $adc_net] {
    foreach leaf [leaf_nets $tree] {
        foreach driver [$leaf getITerms] {
            if {[$driver isOutputSignal]} {
                dict lappend leaf_buffers $tree $driver
            }
        }
    }
}
set count 0
foreach {pin old_net} $sram_pins {
    set tree [expr {$old_net eq $adc_net ? $adc_net : $top_net}]
    lassign [pin_centre $pin] x y
    set best ""
    set best_distance 1e9
    foreach driver [dict get $leaf_buffers $tree] {
        lassign [pin_centre $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    set name fifo_clock_$count
    incr count
    set copy [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $pin connect $net
    lassign [$best getLocation] leaf_x leaf_y
    $copy setLocation $leaf_x $leaf_y
    $copy setPlacementStatus PLACED
    puts [format "cts: %s/%s by %s, a copy of %s" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        $name [$best getName]]
}
detailed_placement
estimate_parasitics -placement

# Mean late arrival at the sinks of a tree
proc tree_arrival {net} {
    set values {}
    foreach leaf [leaf_nets $net] {
        foreach pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} {
                lappend values $arrival
            }
        }
    }
    if {$values eq {}} {
        error "cts: no arrivals below [$net getName]"
    }
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

# Compare the top trees with the slice registers
# A slice register sees the trunk's arrival at its clk pin plus the slice's own
# insertion, and the top's registers must stand within the block skew of it.
set insertion_file [open $slice_views/eq_slice_insertion.txt]
regexp {dsp_clk\s+([0-9.]+)\s*ps} [read $insertion_file] -> slice_insertion
close $insertion_file
set slice_arrivals [lmap j {0 1 2 3 4 5 6 7} { get_property [get_pins u_slice_$j/clk] arrival_max_rise }]
set slice_mean [expr {[tcl::mathop::+ {*}$slice_arrivals] / 8.0}]
puts [format "cts: slice clk pins %.1f to %.1f ps, slice registers about %.1f ps" \
    [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals] \
    [expr {$slice_mean + $slice_insertion}]]

# Delay a tree to a mean arrival
# Buffers go in at the root of the tree, one at a time, while each brings its mean
# arrival nearer the target. A buffer that overshoots further than the gap it
# closed is taken out again.
proc delay_tree {net target {tree ""} {cell BUFx4_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    if {$tree eq ""} {
        set tree $net
    }
    set mean [lindex [tree_arrival $tree] 0]
    set count 0
    while {$mean < $target && $count < 40} {
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        set name [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
            -buffer_name tree_delay -net_name tree_delay]]
        estimate_parasitics -placement
        set next [lindex [tree_arrival $tree] 0]
        if {$next - $target > $target - $mean} {
            set buffer [$block findInst $name]
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach pin [$output getITerms] {
                if {[$pin isInputSignal]} {
                    $pin disconnect
                    $pin connect $input
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            break
        }
        set mean $next
        incr count
    }
    set mean [lindex [tree_arrival $tree] 0]
    puts [format "cts: %d delay buffers on %s, mean arrival %.1f ps against %.1f ps" $count [$net getName] \
        $mean $target]
}

# Even out the gated trees
# The tap-update tree is smaller than the ungated one, and the history gate clocks
# only its four macros, so both end earlier and would widen the block skew. Each
# is delayed to the ungated tree's mean arrival.
set ungated_mean [lindex [tree_arrival $top_net] 0]
delay_tree $tap_net $ungated_mean
delay_tree $history_net $ungated_mean
detailed_placement
estimate_parasitics -placement

# Build the scan clock's tree
# In shift mode scan_clk reaches every register through the three root muxes and
# the functional trees behind them. A feeder beside the dsp_clk one carries it to
# that root mux, and the adc_clk and cfg_clk muxes get branches of their own,
# which are delayed further down until their crossings with dsp_clk balance.
# The muxes' dont_touch is lifted while their scan inputs are wired anew.
set scan_pins [dict create]
foreach pin $scan_sinks {
    regexp {u_(\w+)_mux} [[$pin getInst] getName] -> domain
    dict set scan_pins $domain $pin
    [$pin getInst] setDoNotTouch 0
}
set feeder [feeder_plan $geometry]
set row 0.27
lassign [dict get $feeder corner] corner_x corner_y
set scan_corner [buffer_pins scan_feed_corner BUFx16f_ASAP7_75t_L $corner_x [expr {$corner_y + 2 * $row}] \
    [list [dict get $scan_pins dsp] [dict get $scan_pins cfg]]]
lassign [dict get $feeder middle] middle_x middle_y
set scan_middle [buffer_pins scan_feed_middle BUFx16f_ASAP7_75t_L $middle_x [expr {$middle_y + 2 * $row}] \
    [list [$scan_corner findITerm A]]]
lassign [dict get $feeder first] first_x first_y
buffer_pins scan_feed_pin BUFx16f_ASAP7_75t_L [expr {$first_x + 1.5}] [expr {$first_y + 2 * $row}] \
    [list [$scan_middle findITerm A] [dict get $scan_pins adc]]
detailed_placement
estimate_parasitics -placement
foreach domain {adc cfg} side {1 -1} {
    set pin [dict get $scan_pins $domain]
    lassign [pin_centre $pin] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [[$pin getInst] getName]/B1] \
        -location [list [expr {$x + 2.0 * $side}] $y] -buffer_name scan_${domain}_branch -net_name scan_${domain}_branch
}
foreach pin $scan_sinks {
    [$pin getInst] setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# Report the trees before repair
foreach net $tree_nets label {ungated tap_update history adc_clk cfg_clk} {
    puts [format "cts: %-10s mean %.1f ps, %.1f to %.1f ps over %d sinks" $label {*}[tree_arrival $net]]
}

# Time ports against the tree
# The port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
set registers [domain_registers]
add_shift_mode
estimate_parasitics -placement

# Balance the scan branches
# Under scan_clk every crossing between the domains is a hold path in both
# directions, so each branch is delayed until the worse direction is least, at
# both corners together. The routed wires are trimmed again in the ECO stage.
foreach domain {adc cfg} {
    lassign [balance_scan_branch $domain $registers {shift_slow shift_fast} {estimate_parasitics -placement}] \
        added figures
    puts "cts: $added delay buffers on the $domain scan branch"
    report_crossings cts $domain $figures
}
detailed_placement
estimate_parasitics -placement

# Keep the scan clock's cells
set scan_cells {}
set scan_tree_nets [list $scan_net]
for {set index 0} {$index < [llength $scan_tree_nets]} {incr index} {
    foreach pin [[lindex $scan_tree_nets $index] getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [is_repeater [$inst getMaster]]} {
            lappend scan_cells [$inst getName]
            lappend scan_tree_nets [[$inst findITerm Y] getNet]
        }
    }
}
set_dont_touch [get_cells $scan_cells]
set_dont_touch [get_nets [lmap net $scan_tree_nets { $net getName }]]
puts "cts: [llength $scan_cells] cells on the scan clock"

# Repair behind the tree
repair_timing -setup
repair_hold 5 20
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage cts
report_clock_skew > $results/reports/cts.skew.txt
report_clock_skew -hold >> $results/reports/cts.skew.txt
foreach net $tree_nets label {ungated tap_update history adc_clk cfg_clk} {
    puts [format "cts: %-10s mean %.1f ps, %.1f to %.1f ps over %d sinks" $label {*}[tree_arrival $net]]
}
save_stage cts
