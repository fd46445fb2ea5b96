# Scan insertion on the database

# Swap plain flops for scan flops
# DFFHQNx1..3 becomes SDFHx1..3 of the same threshold, under the same name, so the
# netlist still pairs with the RTL. Both store the complement on QN. SE joins the
# scan enable port; SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
        set name [$inst getName]
        set pins {}
        foreach pin {CLK D QN} {
            dict set pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $pins {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops"
    return $swapped
}

# Stitch chains by location
# The flops (all scan flops but the spares unless a list of instances is given) are cut into equal
# vertical bands, one chain each, and each band is walked in a serpentine from south to
# north. A chain never ends on a synchronizer's first stage (names matching
# first_stage_pattern): such a flop is moved one place up its chain.
proc stitch_scan_chains {in_ports out_ports {chain_flops {}} {first_stage_pattern {}}} {
    set block [ord::get_db_block]
    if {![llength $chain_flops]} {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                lappend chain_flops $inst
            }
        }
    }
    set flops {}
    foreach inst $chain_flops {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set count [llength $in_ports]
    set total [llength $flops]
    if {$total < $count} {
        error "scan: $total flops for $count chains"
    }

    # Cut into bands by x
    set flops [lsort -integer -index 1 $flops]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $flops $first $last]

        # Order the band by row, alternating direction
        set ordered {}
        foreach flop $band {
            lassign $flop inst x y
            set row [expr {$y / $row_height}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $inst $row $key]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]
        set chain_insts [lmap item $ordered {lindex $item 0}]

        # Keep a first synchronizer stage off the end
        if {$first_stage_pattern ne ""} {
            set tail [lindex $chain_insts end]
            if {[regexp $first_stage_pattern [$tail getName]]} {
                set chain_insts [linsert [lrange $chain_insts 0 end-1] end-1 $tail]
            }
        }

        # Link scan_in, the flops and scan_out
        set previous [$block findNet [lindex $in_ports $chain]]
        foreach inst $chain_insts {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst]
        }
        connect_scan_out $block [lindex $out_ports $chain] $previous
        lappend lengths [llength $chain_insts]
    }
    puts "scan: $count chains of [join $lengths {, }] flops"
    return $lengths
}

# Net on a flop's QN, made if the output is open
proc scan_output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $pin connect $net
    }
    return $net
}

# Move a scan_out port onto the last flop of its chain
# The RTL ties scan_out low, so the old driver is swept once nothing reads it.
proc connect_scan_out {block port_name net} {
    set port [$block findBTerm $port_name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && $old ne $net} {
        sweep_dead_net $old
    }
}

# Remove a net that nothing reads, with the cells that only drive it
proc sweep_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$pin isInputSignal]} {
            return
        }
        lappend drivers [$pin getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] eq "SIGNAL" && [$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep_dead_net $input
    }
}
