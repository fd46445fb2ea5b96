# Supply bumps

# Bump array
# Bumps stand on a 35 um grid centred on the die, VDD and VSS alternating like a
# checkerboard, so each rail is fed every 49.5 um on the diagonals. Each bump
# carries a 16 um pad on M9.
set bump_pitch 35.0
set bump_pad 16.0

# List the bumps as {net x y}, in microns
proc top_bumps {} {
    global bump_pitch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
    set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
    set columns [expr {int(floor($width / $bump_pitch))}]
    set rows [expr {int(floor($height / $bump_pitch))}]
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
# Every strap of the net that the pad covers takes one point at the bump's height.
proc bump_feed_points {net x y} {
    global bump_pad
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set half [expr {$bump_pad / 2}]
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set bottom [expr {[$wire yMin] / double($dbu)}]
            set top [expr {[$wire yMax] / double($dbu)}]
            if {abs($centre - $x) <= $half && $y >= $bottom && $y <= $top} {
                lappend points [list $centre $y]
            }
        }
    }
    return [lsort -unique $points]
}
