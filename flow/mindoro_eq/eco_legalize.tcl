# Legalization of the top ECO's new cells

# Read the cells that legalization could not place
proc read_unplaced {file} {
    set block [ord::get_db_block]
    set cells {}
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {"type": "inst", "name": "([^"]+)"} $text] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: unplaced cell $name is not in the design"
        }
        lappend cells $inst
    }
    return [lsort -unique $cells]
}

# Free the held logic cells round the given cells
# Only cells that the ECO held are freed: well taps and end caps, which the floorplan
# holds, stay where they are.
proc free_neighbours {cells width height held_names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach_x [expr {round($width * $dbu)}]
    set reach_y [expr {round($height * $dbu)}]
    set freed 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $held_names [$inst getName]]} continue
            set box [$inst getBBox]
            if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x
                || [$box yMax] < $y - $reach_y || [$box yMin] > $y + $reach_y} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} continue
            if {[regexp {^(clk|trunk|cts|fifo_clock|scan_clock)} [$inst getName]]} continue
            set clock 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$clock} continue
            $inst setPlacementStatus PLACED
            incr freed
        }
    }
    return $freed
}

# Legalize the new cells round the held ones
# The held cells are LOCKED on entry and PLACED again on return. The result is a dict
# of the round that succeeded, the held cells freed over all rounds and the held
# cells that moved, each with its location before. Legalization that fails in the
# last round, or without a report of the cells it could not place, is an error.
proc legalize_eco {held report} {
    set origins [dict create]
    foreach inst $held {
        dict set origins [$inst getName] [$inst getLocation]
    }
    set new_origins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set new_origins $inst [$inst getLocation]
        }
    }
    set rounds {
        {window {0 0} displacement {10 2}}
        {window {4.0 1.08} displacement {10 2}}
        {window {8.0 2.16} displacement {20 4}}
    }
    set round 0
    set total_freed 0
    foreach settings $rounds {
        incr round
        set window [dict get $settings window]
        if {$round > 1} {
            set unplaced [read_unplaced $report]
            set freed [free_neighbours $unplaced {*}$window $origins]
            incr total_freed $freed
            puts "eco: round $round frees $freed held cells round [llength $unplaced] unplaced cells"
        }
        file delete $report
        if {![catch {detailed_placement -max_displacement [dict get $settings displacement] -report_file_name $report} message]} {
            puts "eco: legalized in round $round"
            break
        }
        if {$round == [llength $rounds] || ![file exists $report]} {
            error "eco: legalization failed in round $round: $message"
        }
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Stop on a new cell moved beyond the last round's reach
    # The legalizer only warns when it moves a cell further than asked, and a cell
    # that far from its nets leaves the ECO's timing behind.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set farthest 0.0
    set farthest_name ""
    dict for {inst origin} $new_origins {
        lassign $origin x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_name [$inst getName]
        }
    }
    puts [format "eco: largest move of a new or resized cell %.2f um (%s)" $farthest $farthest_name]
    if {$farthest > 20.0} {
        error [format "eco: %s moved %.2f um in legalization, beyond the 20 um of the last round" $farthest_name $farthest]
    }

    # Collect the held cells that moved
    set moved [dict create]
    foreach inst $held {
        set origin [dict get $origins [$inst getName]]
        if {[$inst getLocation] ne $origin} {
            dict set moved $inst $origin
        }
    }
    return [dict create round $round freed $total_freed moved $moved]
}
