# Release 1.1 functional ECO on the routed top

source flow/mindoro_eq/setup.tcl
read_db $::env(ECO_BASE)
apply_tool_hooks
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results/reports

# Find a cell by its netlist name
# The database escapes the brackets of flattened names.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

# Net of a reference of the edit list
# {old CELL PIN} and {new CELL PIN} name a cell's pin, {port NAME} a port. A new
# cell's output gets a net when first read.
set new_nets {}
set changed_nets {}
proc reference_net {reference} {
    global new_nets changed_nets
    set block [ord::get_db_block]
    lassign $reference kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco: no port $name"
        }
        set net [$bterm getNet]
        lappend changed_nets $net
        return $net
    }
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        if {$kind ne "new"} {
            error "eco: pin $pin of $name has no net"
        }
        set net [odb::dbNet_create $block "eco_net_[llength $new_nets]"]
        $iterm connect $net
        lappend new_nets $net
    } elseif {$kind ne "new"} {
        lappend changed_nets $net
    }
    return $net
}

# Apply the edit list
# Synthesis gives plain flops; each becomes the scan flop of its size and
# threshold, as the floorplan does for the rest. Brackets in a name are escaped
# as the database holds the base's names, or the netlist and parasitics that
# are written from it read them as bus bits.
set eco_cells {}
set eco_flops {}
proc eco_cell {name master kind} {
    global eco_cells eco_flops db
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        set master SDFHx${size}_ASAP7_75t_${vt}
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell type $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [string map {[ \\[ ] \\]} $name]]
    lappend eco_cells $inst
    if {$kind eq "flop"} {
        lappend eco_flops $inst
    }
}
proc eco_connect {name pin reference} {
    [[find_inst $name] findITerm $pin] connect [reference_net $reference]
}
proc eco_rewire {name pin reference} {
    global changed_nets
    set iterm [[find_inst $name] findITerm $pin]
    lappend changed_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
}
source $::env(ECO_EDITS)
puts "eco: [llength $eco_cells] cells added, [llength $eco_flops] of them flops"

# Place the new cells
# Each goes to the centre of the cells that it connects to, over nets of up to
# 20 pins, so that a reset or scan enable net does not pull it away. Cells that
# connect only to other new cells follow in later passes.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_cells {
        set centre [pin_centre $inst]
        if {$centre eq {}} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
foreach inst $eco_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] connects to no placed cell"
    }
}

# Legalize with every other cell held
# Fillers go first and come back afterwards under the same names, which follow
# their sites.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set origins [dict create]
foreach inst $held {
    dict set origins [$inst getName] [$inst getLocation]
}
# Pad the new cells by a site on each side, so that their pins stay reachable
# among the held wires.
set_placement_padding -instances [lmap inst $eco_cells {sta::db_to_sta_inst $inst}] -left 1 -right 1
detailed_placement -max_displacement {20 4}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $held {
    if {[$inst getLocation] ne [dict get $origins [$inst getName]]} {
        incr moved
    }
}
if {$moved} {
    error "eco: $moved held cells moved in legalization"
}

# Clock the new flops
# They hang on the leaves of the top's ungated dsp_clk tree that already clock
# the configuration block's dsp_clk side or the lock detector, never behind the
# tap-update gate, because the lock detector judges while adaptation is frozen.
# Each leaf takes at most two new sinks, to stay inside the clock slew limit.
proc ungated_top_leaf {net} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[$driver getName] eq "trunk_top"} {
            return 1
        }
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_(config|lock_detect)\.} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    if {[ungated_top_leaf $net]} {
        set box [[[lindex [$net getITerms] 0] getInst] getBBox]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
            }
        }
        dict set leaves [$net getName] [list $net [$box xMin] [$box yMin] 0]
    }
}
puts "eco: [dict size $leaves] ungated dsp_clk leaves clock the configuration block and the lock detector"
set clock_nets {}
foreach flop $eco_flops {
    lassign [$flop getLocation] x y
    set best {}
    set best_distance {}
    dict for {name entry} $leaves {
        lassign $entry net leaf_x leaf_y count
        if {$count >= 2} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "eco: no ungated dsp_clk leaf left for [$flop getName]"
    }
    lassign [dict get $leaves $best] net leaf_x leaf_y count
    dict set leaves $best [list $net $leaf_x $leaf_y [expr {$count + 1}]]
    [$flop findITerm CLK] connect $net
    lappend clock_nets $net
    puts "eco: [$flop getName] on $best, [format %.1f [expr {$best_distance / double($dbu)}]] um from its buffer"
}

# Stitch the new flops into the nearest top dsp_clk chain
# They go in front of the nearest scan flop on the same kind of leaf, in a
# nearest-neighbour order, and share its scan enable net. Each flop inverts, and
# eight more keep the chain's polarity.
set centre_x 0
set centre_y 0
foreach flop $eco_flops {
    lassign [$flop getLocation] x y
    set centre_x [expr {$centre_x + $x / double([llength $eco_flops])}]
    set centre_y [expr {$centre_y + $y / double([llength $eco_flops])}]
}
set next {}
set next_distance {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_flops $inst] >= 0} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![dict exists $leaves [$clock getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$next eq {} || $distance < $next_distance} {
        set next $inst
        set next_distance $distance
    }
}
set link [[$next findITerm SI] getNet]
set enable [[$next findITerm SE] getNet]
lappend changed_nets $link $enable
set order {}
set remaining $eco_flops
lassign [[[lindex [$link getITerms] 0] getInst] getLocation] x y
foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
    }
}
while {[llength $remaining]} {
    set best {}
    foreach flop $remaining {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lappend order $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    lassign [$best getLocation] x y
}
[$next findITerm SI] disconnect
set previous $link
foreach flop $order {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable
    set previous [reference_net [list new [$flop getName] QN]]
}
[$next findITerm SI] connect $previous
puts "eco: [llength $order] flops stitched in front of [$next getName]"

# Time the changed paths
# The held wires keep the parasitics of the base's own extraction, and the new
# nets take estimates from their placement.
global_connect
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
# The base's parasitics of the rewired nets miss the moved pins, which the reader
# reports for each. Those nets are rerouted below.
suppress_message STA 1647
suppress_message STA 1654
suppress_message STA 3192
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF)
    read_spef -name ${corner}_wires $::env(ECO_BASE_SPEF)
}
add_shift_mode [dict create slow slow_wires fast fast_wires]
set endpoints {}
foreach flop $eco_flops {
    lappend endpoints {*}[get_pins -of_objects [sta::db_to_sta_inst $flop] -filter "direction == input"]
}
foreach iterm [concat [lmap name {0 1 2 3 4 5 6 7 8} {[find_inst "u_config.ack_data\[$name\]\$_DFFE_PP_"] findITerm D}] \
        [list [$next findITerm SI]]] {
    lappend endpoints [sta::db_to_sta_pin $iterm]
}
proc report_changed {file} {
    global endpoints
    report_checks -path_delay max -to $endpoints -group_path_count 40 -format end > $file
    report_checks -path_delay min -to $endpoints -group_path_count 40 -format end >> $file
    report_checks -path_delay max -to $endpoints >> $file
    report_checks -path_delay min -to $endpoints >> $file
    return [list [worst_changed max] [worst_changed min]]
}
proc worst_changed {kind} {
    global endpoints
    set worst {}
    foreach path [find_timing_paths -path_delay $kind -to $endpoints -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
lassign [report_changed $results/reports/eco_1_1.before.txt] setup hold
puts [format "eco: changed paths before repair, setup %.1f ps, hold %.1f ps" $setup $hold]

# Repair the changed paths
# Every cell and net of the base is held, so only the new cells are sized and
# only the new nets take buffers.
foreach inst $held {
    $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[lsearch -exact $new_nets $net] < 0} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# The nets into the read data registers' D pins also carry the frozen read
# multiplexer's long paths, so hold delay must go on the entries' own inputs
# instead, where the decoded address arrives early.
foreach name {0 1 2 3 4 5 6 7 8} {
    set net [[[find_inst "u_config.ack_data\[$name\]\$_DFFE_PP_"] findITerm D] getNet]
    $net setDoNotTouch 1
    lappend held_nets $net
}

# Speed up the changed setup paths
# The entries add a gate to the frozen read multiplexer's paths, and the repair
# cannot help there, since it starts from the worst endpoints of the whole
# block, all of them held. Each new cell on a changed path under 30 ps of setup
# slack moves to its SLVT twin instead. The margin covers the estimates, which
# read these paths about 20 ps early against the routed wires.
set swapped 0
foreach endpoint $endpoints {
    set path {}
    foreach candidate [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1] {
        if {$path eq {} || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    if {$path eq {} || [get_property $path slack] >= 30} continue
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || [lsearch -exact $eco_cells [$iterm getInst]] < 0} continue
        set inst [$iterm getInst]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base vt]} continue
        $inst swapMaster [$db findMaster ${base}SL]
        incr swapped
    }
}
puts "eco: $swapped new cells on changed setup paths moved to SLVT"
repair_timing -hold -hold_margin 10

# Pad the entries' inputs for hold
# Each changed endpoint under 10 ps of hold slack takes a buffer where its worst
# hold path first enters a new cell, which is where an early signal joins, until
# it meets that margin. The buffer drives every new cell on that net.
set new_names [lmap inst $eco_cells {$inst getName}]
set padded 0
foreach endpoint $endpoints {
    for {set round 0} {$round < 40} {incr round} {
        set path {}
        foreach candidate [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1] {
            if {$path eq {} || [get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        if {$path eq {} || [get_property $path slack] >= 10} break
        set target {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            if {[lsearch -exact $new_names [[$iterm getInst] getName]] >= 0} {
                set target $iterm
                break
            }
        }
        if {$target eq {}} {
            error "eco: no new cell input on the hold path to [get_full_name $endpoint]"
        }
        set net [$target getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $new_names [[$iterm getInst] getName]] >= 0} {
                lappend loads [sta::db_to_sta_pin $iterm]
            }
        }
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name eco_hold -net_name eco_hold
        $net setDoNotTouch $touch
        incr padded
    }
}
puts "eco: $padded hold buffers on the entries' inputs"
foreach net [$block getNets] {
    if {[string match eco_hold* [$net getName]] && [lsearch -exact $new_nets $net] < 0} {
        lappend new_nets $net
    }
}

foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $held $inst] < 0 && [lsearch -exact $eco_cells $inst] < 0} {
        lappend eco_cells $inst
    }
}
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {20 4}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
lassign [report_changed $results/reports/eco_1_1.after.txt] setup hold
puts [format "eco: changed paths after repair, setup %.1f ps, hold %.1f ps, %d cells added" $setup $hold [llength $eco_cells]]

# Fill and unroute the changed nets
# The router then routes exactly the new nets and the base's nets whose pins
# changed, with every other wire held.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
set routed {}
foreach net [concat $new_nets $changed_nets $clock_nets] {
    if {[lsearch -exact $routed $net] >= 0} continue
    lappend routed $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $routed $net] < 0} {
            lappend routed $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}

# Reroute the held wires over the new cells
# A base wire on M1 or M2 that crosses a site which a new cell now takes meets
# its pins or blockages, and the router cannot move a held wire, so such nets
# are rerouted too.
set grid [expr {5 * $dbu}]
set margin [expr {round(0.05 * $dbu)}]
set cell_boxes [dict create]
foreach inst $eco_cells {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set gx [expr {[lindex $area 0] / $grid}]} {$gx <= [lindex $area 2] / $grid} {incr gx} {
        for {set gy [expr {[lindex $area 1] / $grid}]} {$gy <= [lindex $area 3] / $grid} {incr gy} {
            dict lappend cell_boxes "$gx,$gy" $area
        }
    }
}
set shape [odb::dbShape]
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set hit 0
    while {!$hit && [$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getBottomLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getName] ni {M1 M2}} continue
        set xl [$shape xMin]
        set yl [$shape yMin]
        set xh [$shape xMax]
        set yh [$shape yMax]
        for {set gx [expr {$xl / $grid}]} {!$hit && $gx <= $xh / $grid} {incr gx} {
            for {set gy [expr {$yl / $grid}]} {!$hit && $gy <= $yh / $grid} {incr gy} {
                if {![dict exists $cell_boxes "$gx,$gy"]} continue
                foreach area [dict get $cell_boxes "$gx,$gy"] {
                    lassign $area bx1 by1 bx2 by2
                    if {$xl < $bx2 && $xh > $bx1 && $yl < $by2 && $yh > $by1} {
                        set hit 1
                        break
                    }
                }
            }
        }
    }
    if {$hit} {
        lappend routed $net
        odb::dbWire_destroy $wire
        incr crossing
    }
}
puts "eco: $crossing held nets cross the new cells on M1 or M2 and are rerouted"

set handle [open $results/eco_nets.txt w]
foreach net $routed {
    puts $handle [$net getName]
}
close $handle
puts "eco: [llength $routed] nets to route"
set handle [open $results/eco_cells.txt w]
foreach inst $eco_cells {
    puts $handle [$inst getName]
}
close $handle

# Save the placed ECO
write_db $results/eco_placed.odb
write_def $results/eco_placed.def
