# Top ECO legalization trial

source flow/mindoro_eq/setup.tcl
source flow/mindoro_eq/eco_legalize.tcl
open_stage route
apply_tool_hooks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the load settings
proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set load [setting ECO_TRIAL_LOAD 24]
set bin_size [expr {round([setting ECO_TRIAL_BIN 2.16] * $dbu)}]
set fenced [setting ECO_TRIAL_FENCE 1]
set trial_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Hold the placed cells as the ECO does
# The cells that the database already fixes (taps, end caps, macros) are listed
# too, so that legalization that frees or moves one of them is seen.
remove_fillers
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
        dict set fixed $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "trial: [llength $held] placed cells held"

# Measure cell density in bins of the rows
# A bin's density is the area of its standard cells over its row area. Bins with
# less than half their area in rows (edges of macros and of the core) are left out.
set row_area [dict create]
proc add_to_bins {bins_name box} {
    global bin_size
    upvar $bins_name bins
    for {set bin_x [expr {[$box xMin] / $bin_size}]} {$bin_x * $bin_size < [$box xMax]} {incr bin_x} {
        for {set bin_y [expr {[$box yMin] / $bin_size}]} {$bin_y * $bin_size < [$box yMax]} {incr bin_y} {
            set width [expr {min([$box xMax], ($bin_x + 1) * $bin_size) - max([$box xMin], $bin_x * $bin_size)}]
            set height [expr {min([$box yMax], ($bin_y + 1) * $bin_size) - max([$box yMin], $bin_y * $bin_size)}]
            dict incr bins "$bin_x $bin_y" [expr {$width * $height}]
        }
    }
}
set row_area [dict create]
foreach row [$block getRows] {
    add_to_bins row_area [$row getBBox]
}
set cell_area [dict create]
set bin_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    add_to_bins cell_area $box
    dict lappend bin_cells "[expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]" $inst
}
set bins {}
dict for {key area} $row_area {
    if {$area < $bin_size * $bin_size / 2 || ![dict exists $cell_area $key]} continue
    lappend bins [list $key [expr {double([dict get $cell_area $key]) / $area}]]
}
set bins [lsort -real -decreasing -index 1 $bins]
if {[llength $bins] == 0} {
    puts "trial: FAIL, no bin of the rows holds cells"
    exit 1
}
lassign [lindex $bins 0] densest density
lassign $densest bin_x bin_y
puts [format "trial: densest bin at (%s, %s) um, %s um square, density %.3f, median bin %.3f" \
    [microns [expr {$bin_x * $bin_size}]] [microns [expr {$bin_y * $bin_size}]] [microns $bin_size] \
    $density [lindex $bins [expr {[llength $bins] / 2}] 1]]

# Buffer sink pins in the densest bins
# Each new cell is placed on the cell that it drives, so it overlaps the held
# cells and legalization has to find it a site. Clock nets and the pins of
# macros are passed by. A bin that runs out of pins hands over to the next densest.
set origins [dict create]
set new_bins [dict create]
set index 0
foreach entry $bins {
    if {$index >= $load} break
    if {![dict exists $bin_cells [lindex $entry 0]]} continue
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $bin_cells [lindex $entry 0]]]
    foreach inst $insts {
        if {$index >= $load} break
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {$index >= $load} break
            if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [sta::db_to_sta_pin $iterm]
            lassign [$inst getLocation] x y
            set cell [lindex $trial_cells [expr {$index % [llength $trial_cells]}]]
            if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -location [list [microns $x] [microns $y]] \
                    -buffer_name eco_trial -net_name eco_trial} new] || $new eq ""} {
                puts "trial: no buffer on [$inst getName]/[[$iterm getMTerm] getName]: $new"
                continue
            }
            set new_inst [sta::sta_to_db_inst $new]
            dict set origins $new_inst [$new_inst getLocation]
            dict lappend new_bins [lindex $entry 0] $new_inst
            incr index
        }
    }
}
puts "trial: [dict size $origins] new cells put in"
if {[dict size $origins] < $load} {
    puts "trial: FAIL, only [dict size $origins] of $load cells put in"
    exit 1
}

# Fence the new cells to their bins
# The legalizer moves a cell past -max_displacement, with a warning, wherever a
# nearer site is taken, so a load that only crowds the rows never fails round 1.
# With ECO_TRIAL_FENCE=1 the new cells must stay in the bins that they were put
# in, which is the bound that round 1 is meant to hold.
if {$fenced} {
    dict for {key insts} $new_bins {
        lassign $key bin_x bin_y
        set fence [odb::dbRegion_create $block "eco_trial_fence_${bin_x}_$bin_y"]
        odb::dbBox_create $fence [expr {$bin_x * $bin_size}] [expr {$bin_y * $bin_size}] \
            [expr {($bin_x + 1) * $bin_size}] [expr {($bin_y + 1) * $bin_size}]
        foreach inst $insts {
            $fence addInst $inst
        }
    }
    puts "trial: new cells fenced to their [dict size $new_bins] bins"
}

# Legalize as the ECO does
file mkdir $results/reports
if {[catch {legalize_eco $held $results/reports/eco.unplaced.txt} legalized]} {
    puts "trial: FAIL, $legalized"
    exit 1
}

# Check the placement
if {[catch {check_placement -verbose -report_file_name $results/reports/trial.placement.rpt} message]} {
    puts "trial: FAIL, check_placement: $message"
    exit 1
}
puts "trial: check_placement passed"

# Report the moves
# A move is measured as |dx| + |dy| from the cell's location before legalization.
proc largest_move {moves} {
    set largest {0 -}
    dict for {inst origin} $moves {
        lassign $origin x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance > [lindex $largest 0]} {
            set largest [list $distance [$inst getName]]
        }
    }
    return $largest
}
set moved [dict get $legalized moved]
lassign [largest_move $moved] held_distance held_name
lassign [largest_move $origins] new_distance new_name
puts "trial: legalized in round [dict get $legalized round]"
puts "trial: [dict get $legalized freed] held cells freed, [dict size $moved] moved"
puts "trial: largest move of a held cell [microns $held_distance] um ($held_name)"
puts "trial: largest move of a new cell [microns $new_distance] um ($new_name)"

# Report the cells that the database fixed
set fixed_freed [dict create]
set fixed_moved [dict create]
dict for {inst state} $fixed {
    lassign $state status origin
    if {[$inst getPlacementStatus] ne $status} {
        dict incr fixed_freed [[$inst getMaster] getType]
    }
    if {[$inst getLocation] ne $origin} {
        dict set fixed_moved $inst $origin
    }
}
lassign [largest_move $fixed_moved] fixed_distance fixed_name
puts "trial: cells fixed in the database and freed: [expr {[dict size $fixed_freed] ? $fixed_freed : 0}]"
puts "trial: [dict size $fixed_moved] of them moved, largest move [microns $fixed_distance] um ($fixed_name)"
