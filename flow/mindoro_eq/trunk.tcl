# Top clocks: trunk, trees and scan branches

# Buffers, inverters and the like that a trace passes through
proc is_repeater {master} {
    regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Find the driver of an instance pin, passing repeaters
proc driver_through_repeaters {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_repeater [$inst getMaster]]} {
            return $inst
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set iterm $term
                break
            }
        }
    }
}

# Find the pins that a net reaches, passing repeaters
proc loads_through_repeaters {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_repeaters [$out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Centre of an instance pin, in microns
proc pin_centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Find the gates and what each one clocks
# Every ICG of the netlist is one of the ten regional gates. A gate whose clock
# reaches a slice's clk pin serves that slice, one that reaches the history
# SRAMs serves the history region, and the one left serves the tap update.
proc find_regional_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set region ""
        set output [$inst findITerm GCLK]
        foreach load [loads_through_repeaters [$output getNet]] {
            set load_inst [$load getInst]
            set master_name [[$load_inst getMaster] getName]
            if {$master_name eq "eq_slice" && [[$load getMTerm] getName] eq "clk"} {
                regexp {u_slice_(\d+)} [$load_inst getName] -> number
                set region slice_$number
            } elseif {$master_name eq "fakeram_256x128" && $region eq ""} {
                set region history
            }
        }
        if {$region eq ""} {
            set region tap_update
        }
        if {[dict exists $gates $region]} {
            error "trunk: two gates serve $region"
        }
        set enable_flop [driver_through_repeaters [$inst findITerm ENA]]
        if {$enable_flop eq "NULL" || ![[$enable_flop getMaster] isSequential]} {
            error "trunk: the enable of [$inst getName] does not come from a flop"
        }
        dict set gates $region [list $inst $enable_flop]
    }
    if {[dict size $gates] != 10} {
        error "trunk: found [dict size $gates] regional gates, expected 10"
    }
    return $gates
}

# Find the root mux of dsp_clk
# It is the cell that drives the gates' clock pins, passing repeaters.
proc find_root_mux {gates} {
    set roots {}
    dict for {region pair} $gates {
        set gate [lindex $pair 0]
        set root [driver_through_repeaters [$gate findITerm CLK]]
        if {$root eq "NULL"} {
            error "trunk: nothing drives the clock of [$gate getName]"
        }
        lappend roots $root
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
        error "trunk: the gates hang on [llength $roots] roots"
    }
    return [lindex $roots 0]
}

# Geometry of the trunk
# The eight slice clk pins stand at the west edges of the four columns, at the
# middle of each row. The branches climb the vertical channels half a channel
# west of the pins, and the root sits at the centre of those four lanes, in the
# middle channel.
proc trunk_geometry {} {
    set block [ord::get_db_block]
    set pins {}
    for {set j 0} {$j < 8} {incr j} {
        set iterm [[$block findInst u_slice_$j] findITerm clk]
        dict set pins $j [pin_centre $iterm]
    }
    set xs [lmap {j xy} $pins { lindex $xy 0 }]
    set ys [lmap {j xy} $pins { lindex $xy 1 }]
    set column_pitch [expr {([lindex [dict get $pins 6] 0] - [lindex [dict get $pins 0] 0]) / 3.0}]
    set slice_box [[$block findInst u_slice_0] getBBox]
    set south_box [[$block findInst u_slice_1] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set channel [expr {$column_pitch - ([$slice_box xMax] - [$slice_box xMin]) / double($dbu)}]
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - $channel) / 2.0}]
    set centre_y [expr {([$slice_box yMin] + [$south_box yMax]) / 2.0 / $dbu}]
    set north_y [lindex [dict get $pins 0] 1]
    set south_y [lindex [dict get $pins 1] 1]
    dict create pins $pins column_pitch $column_pitch channel $channel \
        centre_x $centre_x centre_y $centre_y north_y $north_y south_y $south_y
}

# Branch of slice j
# Each branch follows the H: from the root along the middle channel to the
# node between its column pair, on to its own vertical channel, up or down to
# its row and east into the pin. Buffers stand at the two nodes.
proc branch_plan {geometry j} {
    dict with geometry {}
    set column [expr {$j / 2}]
    set pin_x [lindex [dict get $pins $j] 0]
    set pin_y [lindex [dict get $pins $j] 1]
    set lane_x [expr {$pin_x - $channel / 2}]
    set pair_x [expr {$centre_x + ($column < 2 ? -1 : 1) * $column_pitch}]
    set first [expr {abs($pair_x - $centre_x)}]
    set second [expr {abs($lane_x - $pair_x)}]
    set third [expr {abs($pin_y - $centre_y)}]
    set fourth [expr {$pin_x - $lane_x}]
    dict create pair [list $pair_x $centre_y] lane [list $lane_x $centre_y] pin [list $pin_x $pin_y] \
        lengths [list $first $second $third $fourth]
}

# Feeder from the dsp_clk pin
# It runs east along the middle of the south band to the root's column, then
# north on M7 over the south-row slice of column 1 to the root. A buffer beside
# the pin takes the clock off the port's weak driver, one halves the south run,
# and one at the corner drives the climb.
proc feeder_plan {geometry} {
    dict with geometry {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm dsp_clk]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set band_y [expr {[[[$block findInst u_slice_1] getBBox] yMin] / 2.0 / $dbu}]
    set first_y 3.0
    set middle_x [expr {($pin_x + $centre_x) / 2}]
    dict create pin [list $pin_x 0] first [list $pin_x $first_y] middle [list $middle_x $band_y] \
        corner [list $centre_x $band_y] root [list $centre_x $centre_y] \
        lengths [list $first_y [expr {$band_y - $first_y + $middle_x - $pin_x}] [expr {$centre_x - $middle_x}] \
            [expr {$centre_y - $band_y}]]
}

# Place one cell of the cluster on the row grid
# A flop that enables several gates stays beside the first of them.
proc place_on_row {inst x y} {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y_dbu < [$box yMin] || $y_dbu >= [$box yMax]} continue
        if {$x_dbu < [$box xMin] || $x_dbu >= [$box xMax]} continue
        set site_width [[$row getSite] getWidth]
        set column [expr {($x_dbu - [$box xMin]) / $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $column * $site_width}] [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "trunk: no row at $x $y for [$inst getName]"
}

# Place the clock-control cluster
# The root mux sits at the centre. The gates of columns 0 and 1 stand west of it
# and those of columns 2 and 3 east, each with its enable flop on its outer side,
# so the branches leave the cluster in their own direction. The tap-update and
# history gates stand above and below the mux.
proc place_cluster {gates root geometry} {
    dict with geometry {}
    set row 0.27
    set gap 0.54
    place_on_row $root [expr {$centre_x - 0.5}] $centre_y
    set root_width 1.0
    for {set j 0} {$j < 8} {incr j} {
        lassign [dict get $gates slice_$j] gate flop
        set gate_width [expr {[[$gate getMaster] getWidth] / 1000.0}]
        set flop_width [expr {[[$flop getMaster] getWidth] / 1000.0}]
        set level [expr {($j % 4) - 1.5}]
        set y [expr {$centre_y + $level * 2 * $row}]
        if {$j < 4} {
            set gate_x [expr {$centre_x - $root_width - $gap - $gate_width}]
            set flop_x [expr {$gate_x - $gap - $flop_width}]
        } else {
            set gate_x [expr {$centre_x + $root_width + $gap}]
            set flop_x [expr {$gate_x + $gate_width + $gap}]
        }
        place_on_row $gate $gate_x $y
        place_on_row $flop $flop_x $y
    }
    foreach region {tap_update history} side {1 -1} {
        lassign [dict get $gates $region] gate flop
        set gate_width [expr {[[$gate getMaster] getWidth] / 1000.0}]
        set y [expr {$centre_y + $side * 4 * $row}]
        place_on_row $gate [expr {$centre_x - $gate_width}] $y
        place_on_row $flop [expr {$centre_x + $gap}] $y
    }
}

# Write the trunk plan
proc write_trunk_plan {file gates root geometry} {
    set out [open $file w]
    set feeder [feeder_plan $geometry]
    puts $out "dsp_clk trunk plan"
    puts $out ""
    puts $out [format "root mux %s at %.2f %.2f" [$root getName] [dict get $geometry centre_x] [dict get $geometry centre_y]]
    puts $out [format "feeder: pin %.2f %.2f, buffers %.2f %.2f, %.2f %.2f and %.2f %.2f, root mux" \
        {*}[dict get $feeder pin] {*}[dict get $feeder first] {*}[dict get $feeder middle] {*}[dict get $feeder corner]]
    puts $out [format "feeder segments (um): %.1f %.1f %.1f %.1f, total %.1f" {*}[dict get $feeder lengths] \
        [tcl::mathop::+ {*}[dict get $feeder lengths]]]
    puts $out [format "root buffer at %.2f %.2f drives the ten gates and the ungated top tree" \
        [expr {[dict get $geometry centre_x] + 1.5}] [dict get $geometry centre_y]]
    puts $out "cells: feeder and root BUFx16f_ASAP7_75t_L, mux AO22x2_ASAP7_75t_L, gates ICGx4_ASAP7_75t_L,"
    puts $out "       branch buffers BUFx16f_ASAP7_75t_L at the pair and lane nodes"
    puts $out ""
    puts $out "slice  gate                                     pair node        lane node        pin              segments (um)              total"
    for {set j 0} {$j < 8} {incr j} {
        set plan [branch_plan $geometry $j]
        set gate [lindex [dict get $gates slice_$j] 0]
        puts $out [format "%-6d %-40s %6.2f %6.2f    %6.2f %6.2f    %6.2f %6.2f    %5.1f %5.1f %5.1f %5.1f    %6.1f" \
            $j [$gate getName] {*}[dict get $plan pair] {*}[dict get $plan lane] {*}[dict get $plan pin] \
            {*}[dict get $plan lengths] [tcl::mathop::+ {*}[dict get $plan lengths]]]
    }
    puts $out ""
    foreach region {tap_update history} {
        lassign [dict get $gates $region] gate flop
        puts $out "$region gate [$gate getName], enable flop [$flop getName]"
    }
    close $out
}

# Put a buffer in front of a set of pins
# The buffer is made at the given place, its input joins the net that fed the
# pins, and the pins move to a new net on its output.
proc buffer_pins {name master_name x y pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set input_net [[lindex $pins 0] getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    foreach pin $pins {
        $pin disconnect
        $pin connect $output_net
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    place_on_row $buffer $x $y
    return $buffer
}

# Insert the trunk buffers
# The feeder gets a buffer beside the pin, one halfway and one at the corner
# below the root. The root mux drives one buffer, which drives the ten gates and
# the ungated top tree. Each slice branch gets one buffer at its pair node and
# one at its lane node, all of one LVT size, so that the eight branches match at
# every corner. The mux and the gates move to their LVT versions, the gates to
# the x4 size, which the branch wire needs.
proc insert_trunk {gates root geometry {feeder_cell BUFx16f_ASAP7_75t_L} {branch_cell BUFx16f_ASAP7_75t_L}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set feeder [feeder_plan $geometry]
    set port_net [[$block findBTerm dsp_clk] getNet]
    set sinks [lmap pin [$port_net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    set corner_buffer [buffer_pins trunk_feed_corner $feeder_cell {*}[dict get $feeder corner] $sinks]
    set middle_buffer [buffer_pins trunk_feed_middle $feeder_cell {*}[dict get $feeder middle] \
        [list [$corner_buffer findITerm A]]]
    buffer_pins trunk_feed_pin $feeder_cell {*}[dict get $feeder first] [list [$middle_buffer findITerm A]]
    $root swapMaster [$db findMaster [regsub {_75t_[A-Z]+$} [[$root getMaster] getName] _75t_L]]
    set root_net [[$root findITerm Y] getNet]
    set root_loads [lmap pin [$root_net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    buffer_pins trunk_root $feeder_cell [expr {[dict get $geometry centre_x] + 1.5}] [dict get $geometry centre_y] $root_loads
    dict for {region pair} $gates {
        [lindex $pair 0] swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    }
    for {set j 0} {$j < 8} {incr j} {
        set plan [branch_plan $geometry $j]
        set pin [[$block findInst u_slice_$j] findITerm clk]
        lassign [dict get $plan lane] lane_x lane_y
        lassign [dict get $plan pair] pair_x pair_y
        set lane_buffer [buffer_pins trunk_slice_${j}_lane $branch_cell \
            $lane_x [expr {$lane_y + [node_offset $j 2]}] [list $pin]]
        buffer_pins trunk_slice_${j}_pair $branch_cell \
            $pair_x [expr {$pair_y + [node_offset $j 4]}] [list [$lane_buffer findITerm A]]
    }
}

# Row offset of a branch buffer at a shared node
# Two branches share each lane node and four each pair node, so their buffers
# stand in separate rows, two rows apart, around the node. The north slice of a
# column takes the northern row.
proc node_offset {j sharing} {
    set row 0.27
    set position [expr {$sharing == 2 ? 1 - $j % 2 : 3 - $j % 4}]
    expr {($position - ($sharing - 1) / 2.0) * 2 * $row}
}

# Nearest point on a row, in microns
# A cell put there is only roughly placed, and legalization settles it.
proc nearest_row_point {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set best {}
    set best_distance 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        set near_x [expr {min(max($x_dbu, [$box xMin]), [$box xMax] - 1000)}]
        set near_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($near_x - $x_dbu) + abs($near_y - $y_dbu)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [expr {$near_x / double($dbu)}] [expr {$near_y / double($dbu)}]]
        }
    }
    return $best
}

# Build a shallow tree over a strip of sinks
# The root buffer stands beside the driver, and each leaf buffer at the centre of
# a run of sinks that follow one another along y, so every sink sees two buffers
# and only the root net is long.
proc build_strip_tree {name net sinks per_leaf root_cell leaf_cell} {
    set block [ord::get_db_block]
    set located [lmap pin $sinks { list $pin {*}[pin_centre $pin] }]
    set located [lsort -real -index 2 $located]
    set leaves [expr {max(1, int(ceil([llength $located] / double($per_leaf))))}]
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    lassign [pin_centre $driver] driver_x driver_y
    set leaf_inputs {}
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set run [lrange $located [expr {$leaf * [llength $located] / $leaves}] \
            [expr {($leaf + 1) * [llength $located] / $leaves - 1}]]
        set pins [lmap item $run { lindex $item 0 }]
        set x [expr {[tcl::mathop::+ {*}[lmap item $run { lindex $item 1 }]] / [llength $run]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $run { lindex $item 2 }]] / [llength $run]}]
        set buffer [buffer_pins ${name}_leaf_$leaf $leaf_cell {*}[nearest_row_point $x $y] $pins]
        $buffer setPlacementStatus PLACED
        lappend leaf_inputs [$buffer findITerm A]
    }
    set root [buffer_pins ${name}_root $root_cell {*}[nearest_row_point [expr {$driver_x + 1.0}] $driver_y] $leaf_inputs]
    $root setPlacementStatus PLACED
    return $leaves
}

# Crossings under scan_clk
# In the test modes the three domains share scan_clk, so every crossing between
# them is timed for hold. The skew of a crossing is the capture register's clock
# arrival less the launch register's and less the common path's credit, on the
# worst hold path into each endpoint.
proc crossing_skews {from to scene} {
    set skews {}
    foreach end [find_timing_paths -path_delay min -from $from -to $to -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1] {
        set launch [get_property [lindex [get_property $end points] 0] arrival]
        lappend skews [expr {([$end target_clk_delay] - abs([$end crpr])) * 1e12 - $launch}]
    }
    return $skews
}

# Worst skews of a domain's crossings with dsp_clk, each way, at each scene
# The result maps each scene to the largest skew into dsp_clk and back.
proc crossing_figures {domain registers scenes} {
    set figures [dict create]
    foreach scene $scenes {
        set into [crossing_skews [dict get $registers $domain] [dict get $registers dsp] $scene]
        set back [crossing_skews [dict get $registers dsp] [dict get $registers $domain] $scene]
        if {$into eq {} || $back eq {}} {
            error "trunk: no $domain crossings in scene $scene"
        }
        dict set figures $scene [list [tcl::mathfunc::max {*}$into] [tcl::mathfunc::max {*}$back] \
            [tcl::mathfunc::min {*}$into] [tcl::mathfunc::min {*}$back] [llength $into] [llength $back]]
    }
    return $figures
}

# The larger of the worst skews each way, over the scenes
proc crossing_worst {figures} {
    set worst -1e9
    dict for {scene values} $figures {
        set worst [expr {max($worst, [lindex $values 0], [lindex $values 1])}]
    }
    return $worst
}

# Registers of each functional clock
# Read in the functional mode, before the test modes are timed. The FIFO macros
# take both clocks, so macros are left out.
proc domain_registers {} {
    set registers [dict create]
    foreach domain {dsp adc cfg} {
        dict set registers $domain [lmap cell [all_registers -clock ${domain}_clk] {
            expr {[get_property $cell is_macro] ? [continue] : $cell}
        }]
    }
    return $registers
}

# Take the wire off a net
# A net whose pins change after routing is routed again from its guides.
proc unroute_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Add or take out one delay buffer in front of a root mux's scan input
# A buffer is added beside the mux, or the delay buffer that drives the input is
# taken out. The mux and the scan nets are held from repair, so their dont_touch
# is lifted for the change and set again on every net of the branch. It returns
# the move that undoes this one, or nothing if there was no buffer to take out.
proc shift_scan_delay {mux move cell} {
    set block [ord::get_db_block]
    set pin [$mux findITerm B1]
    set net [$pin getNet]
    set held [$net isDoNotTouch]
    $mux setDoNotTouch 0
    $net setDoNotTouch 0
    set changed [list $net]
    if {$move eq "add"} {
        lassign [pin_centre $pin] x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$mux getName]/B1] \
            -location [list [expr {$x + 1.0}] $y] -buffer_name scan_delay -net_name scan_delay]
        set buffer [$block findInst [get_full_name $buffer]]
        lappend changed [[$buffer findITerm Y] getNet]
        set undo remove
    } else {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(scan_delay|tree_delay)} [$driver getName]]} {
            $mux setDoNotTouch 1
            $net setDoNotTouch $held
            return ""
        }
        set input [[$driver findITerm A] getNet]
        $input setDoNotTouch 0
        $driver setDoNotTouch 0
        $pin disconnect
        $pin connect $input
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set changed [list $input]
        set undo add
    }
    foreach changed_net $changed {
        unroute_net $changed_net
        $changed_net setSigType CLOCK
        $changed_net setDoNotTouch $held
    }
    $mux setDoNotTouch 1
    return $undo
}

# Balance the crossings of a domain under scan_clk
# Delay buffers go in front of the domain's root mux, or come out, one at a time
# while the worst skew over both directions and all scenes falls. update is run
# after each change to estimate the wires again. It returns the number of
# buffers added (negative if taken out) and the figures at the end.
proc balance_scan_branch {domain registers scenes update {cell BUFx2_ASAP7_75t_L}} {
    set mux [[ord::get_db_block] findInst u_clock_control.u_${domain}_mux.u_mux]
    set figures [crossing_figures $domain $registers $scenes]
    set worst [crossing_worst $figures]
    set added 0
    foreach move {add remove} {
        while {abs($added) < 40} {
            set undo [shift_scan_delay $mux $move $cell]
            if {$undo eq ""} {
                break
            }
            uplevel #0 $update
            set next_figures [crossing_figures $domain $registers $scenes]
            set next [crossing_worst $next_figures]
            if {$next > $worst - 0.5} {
                shift_scan_delay $mux $undo $cell
                uplevel #0 $update
                break
            }
            set worst $next
            set figures $next_figures
            incr added [expr {$move eq "add" ? 1 : -1}]
        }
        if {$added != 0} {
            break
        }
    }
    return [list $added $figures]
}

# Print the crossing figures of a domain
proc report_crossings {stage domain figures} {
    dict for {scene values} $figures {
        lassign $values into back into_least back_least into_count back_count
        puts [format "%s: %s crossings at %s, skew into dsp_clk %.1f ps (least %.1f, %d ends), back %.1f ps (least %.1f, %d ends)" \
            $stage $domain $scene $into $into_least $into_count $back $back_least $back_count]
    }
}

# Stop if a crossing is skewed beyond the bound
proc check_crossing_bound {stage domain figures bound} {
    set worst [crossing_worst $figures]
    if {$worst > $bound} {
        error [format "%s: %s crossings skewed by %.1f ps under scan_clk, over the %.1f ps bound" \
            $stage $domain $worst $bound]
    }
    puts [format "%s: %s crossings within %.1f ps, against the %.1f ps bound" $stage $domain $worst $bound]
}
