# Spare-cell wiring of a top ECO

# The script that sources this sets spare_cells, the cells taken, and connections, a
# cell, a pin and a net on each line, on the opened base design.
set block [ord::get_db_block]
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

# Free the spare cells
# Each used cell leaves its group's tie-low net, and its keep flag goes.
set changed [dict create]
foreach name $spare_cells {
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 0
        dict set changed [$net getName] 1
        $iterm disconnect
    }
}

# Make the connections
set base_cells {}
foreach {name pin net_name} $connections {
    set inst [find_inst $name]
    if {[lsearch -exact $spare_cells $name] < 0} {
        if {[string match spare_* $name]} {
            error "eco: $name is a spare cell that the plan does not free"
        }
        lappend base_cells $inst
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name in the base"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name 1
}

# Check the new nets
# Each has one driver and at least one load, and no freed spare input is left open.
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if {![string match eco_* $net_name]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "eco: net $net_name has $drivers drivers and $loads loads"
    }
}
foreach name $spare_cells {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco: input [[$iterm getMTerm] getName] of $name is open"
        }
    }
}

# Report each spare cell's distance from the logic that it joins
# For each pin, the distance (x plus y, centre to centre) to the cell that drives its
# net, or for an output to the farthest cell that it drives.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set handle [open $results/reports/eco_plan.txt w]
puts $handle "cell\tmaster\tx_um\ty_um\tpin\tnet\tother_cell\tdistance_um"
foreach name $spare_cells {
    set inst [find_inst $name]
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set farthest -1
        set other ""
        foreach peer [$net getITerms] {
            set cell [$peer getInst]
            if {$cell eq $inst} continue
            if {[$iterm isInputSignal] && ![$peer isOutputSignal]} continue
            lassign [centre $cell] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance > $farthest} {
                set farthest $distance
                set other [$cell getName]
            }
        }
        puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%.1f" $name [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$iterm getMTerm] getName] [$net getName] \
            $other [expr {max($farthest, 0) / double($dbu)}]]
    }
}
close $handle

# Write the patched design and the lists for routing
set handle [open $results/eco_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
set handle [open $results/eco_cells.txt w]
puts $handle [join $spare_cells "\n"]
close $handle
puts "eco: [llength $spare_cells] spare cells used, [llength [lsort -unique $base_cells]] base cells rewired, [dict size $changed] nets changed"
write_def $results/eco_placed.def
