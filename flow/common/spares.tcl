# Spare cell groups

# Cells of a group, west to east
# The tie-low cell stands in the middle, which keeps its net short.
set spare_group {
    nand2a NAND2x1_ASAP7_75t_R nor2a NOR2x1_ASAP7_75t_R inva INVx1_ASAP7_75t_R bufa BUFx2_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R
    oa22 OA22x2_ASAP7_75t_R bufb BUFx2_ASAP7_75t_R invb INVx1_ASAP7_75t_R nor2b NOR2x1_ASAP7_75t_R
    nand2b NAND2x1_ASAP7_75t_R
}

# Farthest a group end may stand from a tap cell in its own row, in microns
set spare_tap_reach 25.0

# Width of a group in database units
proc spare_group_width {} {
    global spare_group
    set width 0
    foreach {kind master_name} $spare_group {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        incr width [$master getWidth]
    }
    return $width
}

# Collect what a group must keep clear of
# Every placed instance and every placement blockage, soft ones included, becomes an
# interval on each row that it covers. Tap cells are listed apart for the reach test.
# Both are kept by the lower edge of the row.
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set offset [expr {[[[lindex $rows 0] getBBox] yMin] % $height}]
    set boxes {}
    set taps {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set taken {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set first [expr {$offset + (($y0 - $offset) / $height) * $height}]
        for {set y $first} {$y < $y1} {incr y $height} {
            dict lappend taken $y [list $x0 $x1]
        }
    }
    return [list $taken $taps]
}

# Find the free site nearest to a point for a group of a given width
# Returns {row x distance}, or an empty list. Rows are tried outward from the point,
# and a segment counts only if both its ends lie within tap reach.
proc spare_find_site {x y width taken taps reach} {
    set block [ord::get_db_block]
    set best {}
    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }]
    foreach item [lsort -integer -index 1 $rows] {
        lassign $item row dy
        if {[llength $best] && $dy >= [lindex $best 2]} {
            break
        }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_x [$box xMin]
        set row_taps [lsort -integer [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
        if {![llength $row_taps]} {
            continue
        }

        # Free spans between obstacles
        set spans {}
        set edge $row_x
        set intervals [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval x0 x1
            if {$x1 <= $row_x || $x0 >= [$box xMax]} {
                continue
            }
            if {$x0 > $edge} {
                lappend spans [list $edge $x0]
            }
            set edge [expr {max($edge, $x1)}]
        }
        if {$edge < [$box xMax]} {
            lappend spans [list $edge [$box xMax]]
        }

        foreach span $spans {
            lassign $span x0 x1
            set first [expr {$row_x + int(ceil(double($x0 - $row_x) / $site)) * $site}]
            set last [expr {$row_x + int(floor(double($x1 - $row_x) / $site)) * $site - $width}]
            if {$last < $first} {
                continue
            }
            set start [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site) * $site}]
            set start [expr {min(max($start, $first), $last)}]
            set reached 1
            foreach end [list $start [expr {$start + $width}]] {
                set nearest [tcl::mathfunc::min {*}[lmap tap $row_taps { expr {abs($tap - $end)} }]]
                if {$nearest > $reach} {
                    set reached 0
                }
            }
            if {!$reached} {
                continue
            }
            set distance [expr {abs($start + $width / 2 - $x) + $dy}]
            if {![llength $best] || $distance < [lindex $best 2]} {
                set best [list $row $start $distance]
            }
        }
    }
    return $best
}

# Insert, tie and keep one group
# Every input joins the group's tie-low output, the flop's clock included, and every
# output but that one stays open. The group is wired in full, supplies included, before
# set_dont_touch, after which the database refuses new signal connections to its cells.
proc spare_insert_group {prefix row x} {
    global spare_group
    set block [ord::get_db_block]
    set db [ord::get_db]
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set insts {}
    foreach {kind master_name} $spare_group {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$inst eq "NULL"} {
            error "spares: cannot make ${prefix}_$kind"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set insts $kind $inst
        set x [expr {$x + [$master getWidth]}]
    }

    # Tie the inputs low
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [[dict get $insts tielo] findITerm L] connect $tie_net
    dict for {kind inst} $insts {
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ni {POWER GROUND} && [$pin isInputSignal]} {
                $pin connect $tie_net
            }
        }
    }

    # Join the supplies
    dict for {kind inst} $insts {
        foreach pin [$inst getITerms] {
            set type [$pin getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net [$block findNet $supply]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $supply]
                $net setSpecial
                $net setSigType $type
            }
            $pin connect $net
        }
    }

    # Keep the cells and the tie net
    set_dont_touch [lmap inst [dict values $insts] { $inst getName }]
    set_dont_touch [$tie_net getName]
    return [dict values $insts]
}

# Place groups on an even grid over a box
# The box is {x0 y0 x1 y1} in microns, and the groups stand at the centres of its
# columns times rows cells, each moved to the nearest free stretch of row. They are
# numbered from first, west to east and south to north, as spare_REGION_N_KIND.
proc insert_spare_grid {region box columns rows {first 0}} {
    global spare_tap_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [spare_group_width]
    lassign [spare_obstacles] taken taps
    set reach [expr {round($spare_tap_reach * $dbu)}]
    lassign $box x0 y0 x1 y1
    set number $first
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {round(($x0 + ($i + 0.5) * ($x1 - $x0) / $columns) * $dbu)}]
            set y [expr {round(($y0 + ($j + 0.5) * ($y1 - $y0) / $rows) * $dbu)}]
            set site [spare_find_site $x $y $width $taken $taps $reach]
            if {![llength $site]} {
                error "spares: no free row within tap reach near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
            }
            lassign $site row start distance
            spare_insert_group spare_${region}_$number $row $start
            dict lappend taken [[$row getBBox] yMin] [list $start [expr {$start + $width}]]
            puts [format "spares: spare_%s_%d at (%.3f, %.3f) in %s, %.2f um from its grid point" \
                $region $number [expr {$start / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}] \
                [$row getName] [expr {$distance / double($dbu)}]]
            incr number
        }
    }
    return $number
}
