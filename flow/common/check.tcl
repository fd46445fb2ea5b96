# Checks of a placed or routed level

# Read the level's own setup if it has one
if {[file exists flow/$::env(LEVEL)/setup.tcl]} {
    source flow/$::env(LEVEL)/setup.tcl
} else {
    source flow/common/setup.tcl
}
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
open_stage $stage
read_constraints 0
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# Find unconstrained endpoints
set report $results/reports/$stage.$mode.unconstrained.txt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report

# Pass the spare flops
# A spare flop's clock is tied low by design. Its clock pin may stand in the report
# only when the pin's net is driven by a tie-low cell; any other line fails.
set spare_clocks 0
set other_lines {}
set file [open $report]
foreach line [split [read $file] \n] {
    set pin [string trim $line]
    if {$pin eq "" || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $pin]} {
        continue
    }
    set tied 0
    if {[regexp {^(spare_[^/]+)/CLK$} $pin -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
        }
    }
    if {$tied} {
        incr spare_clocks
    } else {
        lappend other_lines $pin
    }
}
close $file
if {[llength $other_lines]} {
    lappend failures "$mode: unconstrained endpoints or unclocked registers ($report)"
}
puts "check: $spare_clocks spare flops with a tied clock, [llength $other_lines] other lines in the report"

# Check cell placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# Check macros
# Every macro is fixed, lies inside the core on the manufacturing grid, and overlaps no other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}
puts "check: [llength $macros] macros"

# Check supplies
# Every supply pin of every cell and macro is on the net of its kind, and each net is one piece.
set open_pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [$pin getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_pins > 10} {
    lappend failures "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# Report the result
if {[llength $failures]} {
    foreach failure $failures {
        puts "check FAILED: $failure"
    }
    error "check: [llength $failures] failures on $stage in $mode"
}
puts "check passed: $stage in $mode"
