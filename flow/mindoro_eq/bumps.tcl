# Supply bumps

# Bump array
# Bumps stand on a 35 um grid centred on the die, VDD and VSS alternating like a
# checkerboard, so each rail is fed every 49.5 um on the diagonals. Each bump
# carries a 16 um pad on M9. The grid takes every column and row whose pad fits
# on the die, so the outer columns stand over the FIFO macros in the west and
# the history macros in the east, the densest loads of the top.
set bump_pitch 35.0
set bump_pad 16.0

# List the bumps as {net x y}, in microns
proc top_bumps {} {
    global bump_pitch
    global bump_pad
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
    set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
    set columns [expr {int(floor(($width - $bump_pad) / $bump_pitch)) + 1}]
    set rows [expr {int(floor(($height - $bump_pad) / $bump_pitch)) + 1}]
    set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
    set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
    set bumps {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            lappend bumps [list $net [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
        }
    }
    return $bumps
}

# Feed points of one bump on its net's M9 straps
# The pad's via array joins every strap of the net that it covers over the pad's
# whole height, so each such strap takes five points, 3.5 um apart, around the
# bump's height. A strap that the pad covers by at least 0.5 um counts, with its
# points in the middle of the covered part.
proc bump_feed_points {net x y} {
    global bump_pad
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set half [expr {$bump_pad / 2}]
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set west [expr {max([$wire xMin] / double($dbu), $x - $half)}]
            set east [expr {min([$wire xMax] / double($dbu), $x + $half)}]
            set bottom [expr {[$wire yMin] / double($dbu)}]
            set top [expr {[$wire yMax] / double($dbu)}]
            if {$east - $west < 0.5} continue
            set centre [expr {($west + $east) / 2.0}]
            foreach step {-7.0 -3.5 0.0 3.5 7.0} {
                set point_y [expr {$y + $step}]
                if {$point_y >= $bottom && $point_y <= $top} {
                    lappend points [list $centre $point_y]
                }
            }
        }
    }
    return [lsort -unique $points]
}
