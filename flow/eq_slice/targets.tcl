# Slice floorplan and scan targets

source flow/common/setup.tcl
set stage $::env(STAGE)
open_stage $stage
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failed 0
set passed 0

# Report one target
proc expect {name ok detail} {
    global failed passed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Check the outline
# The synthesized netlist with scan flops fills 60% of the core, whose height over width
# is 93/68. Rounding to whole sites and rows leaves the utilization a little under 60%.
set figures [dict create {*}[read [open $results/floorplan.txt]]]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $micron}]
set core_height [expr {[$core dy] / $micron}]
set utilization [expr {[dict get $figures cell_area_um2] / ($core_width * $core_height)}]
expect utilization [expr {$utilization > 0.59 && $utilization <= 0.60}] \
    [format "%.2f%% of a %.3f x %.3f um core" [expr {100 * $utilization}] $core_width $core_height]
set aspect [expr {$core_height / $core_width}]
expect aspect [expr {abs($aspect - 93.0 / 68.0) < 0.01}] [format "height over width %.3f" $aspect]

# Check the pin sides and layers
set die [$block getDieArea]
set edges {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {[$box yMax] >= [$die yMax]} {
                set edge north
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } else {
                set edge inside
            }
            dict set edges $name [list $edge $layer $y]
        }
    }
}
set sides {
    north {^(window_valid|window_data|tap_data|carrier_data|radius|gradient_valid|gradient_data|error_data|fourth_valid|fourth_data)(\[|$)}
    south {^(symbol_valid|symbol_data|rst_n|scan_en|scan_in|scan_out)(\[|$)}
    west {^clk$}
}
dict for {side pattern} $sides {
    set wrong {}
    set count 0
    dict for {name place} $edges {
        if {[regexp $pattern $name]} {
            incr count
            if {[lindex $place 0] ne $side} {
                lappend wrong "$name ([lindex $place 0])"
            }
        }
    }
    expect "pins $side" [expr {$count > 0 && ![llength $wrong]}] "$count pins, off the edge: [lrange $wrong 0 4]"
}
set unplanned {}
dict for {name place} $edges {
    set planned 0
    foreach pattern [dict values $sides] {
        if {[regexp $pattern $name]} {
            set planned 1
        }
    }
    if {!$planned} {
        lappend unplanned $name
    }
}
expect "pins planned" [expr {![llength $unplanned]}] "[llength $unplanned] ports on no planned edge [lrange $unplanned 0 4]"
lassign [dict get $edges clk] edge layer y
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
expect "clk pin" [expr {$layer eq "M6" && abs($y - $middle) / $micron <= 1.0}] \
    [format "on %s, %.2f um from mid-height" $layer [expr {abs($y - $middle) / $micron}]]

# Check the routing layers
# Pins and supply shapes stay on M6 or below; the top crosses the slice on M7 alone.
set high {}
dict for {name place} $edges {
    if {[[[ord::get_db_tech] findLayer [lindex $place 1]] getRoutingLevel] > 6} {
        lappend high $name
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
                lappend high [$net getName]
            }
        }
    }
}
expect "layers" [expr {![llength $high]}] "[llength [lsort -unique $high]] pins or supply nets above M6"

# Follow a net through buffers and inverters to the pins it reaches
# Each pin comes with the number of inversions on the way, since repair may hang a
# load behind an inverter pair or share an inverter that the logic already has.
proc reached_pins {net {inversions 0}} {
    set pins {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set next [expr {$inversions + [string match INV* $master]}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pins {*}[reached_pins [$out getNet] $next]
                }
            }
        } else {
            lappend pins [list $pin $inversions]
        }
    }
    foreach port [$net getBTerms] {
        lappend pins [list $port $inversions]
    }
    return $pins
}

# Check the chains
# Each chain runs from scan_in[k] through flops, QN to SI, to scan_out[k]; buffers and
# inverter pairs may stand between. Every flop is a scan flop on exactly one chain, every SE pin hangs on
# scan_en, and no chain ends on a synchronizer's first stage. A spare flop is the one
# exception: it stays off the chains only if it is named spare_* and its D, SI, SE and
# CLK pins all lie on a net that a tie-low cell drives.
proc tied_low {inst} {
    foreach name {D SI SE CLK} {
        set net [[$inst findITerm $name] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driven 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
                set driven 1
            }
        }
        if {!$driven} {
            return 0
        }
    }
    return 1
}
set flops {}
set plain 0
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [string match spare_* [$inst getName]] && [tied_low $inst]} {
        incr spares
    } elseif {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master]} {
        incr plain
    }
}
expect "scan flops" [expr {$plain == 0 && [dict size $flops] > 0}] \
    "[dict size $flops] scan flops, $plain flops without scan, $spares spare flops tied low"
set enabled 0
foreach reached [reached_pins [$block findNet scan_en]] {
    lassign $reached pin inversions
    if {[$pin getTypeName] eq "dbITerm" && [[$pin getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
        incr enabled
    }
}
expect "scan enable" [expr {$enabled == [dict size $flops]}] "$enabled of [dict size $flops] SE pins reach scan_en"
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$length <= [dict size $flops]} {
        set next ""
        foreach reached [reached_pins $net] {
            lassign $reached pin inversions
            if {$inversions % 2} {
                continue
            }
            if {[$pin getTypeName] eq "dbBTerm" && [$pin getName] eq "scan_out\[$chain\]"} {
                set ended 1
            } elseif {[$pin getTypeName] eq "dbITerm" && [[$pin getMTerm] getName] eq "SI"} {
                set next [$pin getInst]
            }
        }
        if {$ended || $next eq ""} {
            break
        }
        dict incr flops [$next getName]
        incr length
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    expect "chain $chain" [expr {$ended && $length > 0 && ![regexp {\.stage\[0\]} $last]}] \
        "$length flops from scan_in\[$chain\] to scan_out\[$chain\], last $last"
}
set uncovered [llength [lsearch -all -exact [dict values $flops] 0]]
set repeated [llength [lsearch -all -regexp [dict values $flops] {^([2-9]|[1-9][0-9]+)$}]]
expect "chain cover" [expr {$uncovered == 0 && $repeated == 0}] "$uncovered flops on no chain, $repeated on several"
expect "chain balance" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "lengths [join $lengths {, }]"

puts "targets: $passed passed, $failed failed"
if {$failed} {
    error "targets: $failed targets missed on $stage"
}
