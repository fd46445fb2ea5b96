# Top scan chains

# Find the clock domain of a flop
# The clock pin is traced back through repeaters and a regional gate to the root
# mux of its domain, and the mux to the clock port that feeds its function input.
proc flop_domain {flop} {
    set source [driver_through_repeaters [$flop findITerm CLK]]
    if {$source ne "NULL" && [string match ICG* [[$source getMaster] getName]]} {
        set source [driver_through_repeaters [$source findITerm CLK]]
    }
    if {$source eq "NULL"} {
        error "scan: the clock of [$flop getName] comes from no cell"
    }
    set net [[$source findITerm A1] getNet]
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    error "scan: the root of [$flop getName] is fed by no clock port"
}

# Stitch a set of flops into chains by location
# The flops are cut into vertical bands of equal count, one chain each, and each
# band is walked in a serpentine from south to north. A synchronizer's first stage
# never ends a chain. The database keeps the brackets of a name escaped, so the
# pattern allows a backslash before each.
proc stitch_flops {flops in_ports out_ports} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set located [lmap flop $flops {
        lassign [$flop getLocation] x y
        list $flop $x $y
    }]
    set located [lsort -integer -index 1 $located]
    set count [llength $in_ports]
    set total [llength $located]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $located [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set ordered [lmap item $band {
            lassign $item flop x y
            set row [expr {$y / $row_height}]
            list $flop $row [expr {$row % 2 ? -$x : $x}]
        }]
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
        set chain_flops [lmap item $ordered { lindex $item 0 }]
        if {[regexp {\.stage\\?\[0\\?\]} [[lindex $chain_flops end] getName]]} {
            set chain_flops [linsert [lrange $chain_flops 0 end-1] end-1 [lindex $chain_flops end]]
        }
        set previous [$block findNet [lindex $in_ports $chain]]
        foreach flop $chain_flops {
            [$flop findITerm SI] connect $previous
            set previous [scan_output_net $block $flop]
        }
        connect_scan_out $block [lindex $out_ports $chain] $previous
        lappend lengths [llength $chain_flops]
    }
    return $lengths
}

# Stitch the top's chains
# Chains 0 to 7 run through the slices in column order in the netlist already,
# and only their ends reach scan_out here. The top's own flops form chains 8 and
# 9 (dsp_clk, gated regions included), 10 (adc_clk) and 11 (cfg_clk). Spare flops
# have no clock and stay off the chains.
proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set last [$block findInst u_slice_7]
    for {set chain 0} {$chain < 8} {incr chain} {
        set pin [$last findITerm "scan_out\[$chain\]"]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "slice_scan_out_$chain"]
            $pin connect $net
        }
        connect_scan_out $block "scan_out\[$chain\]" $net
    }
    set domains {dsp_clk {} adc_clk {} cfg_clk {}}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            dict lappend domains [flop_domain $inst] $inst
        }
    }
    foreach {domain chains} {dsp_clk {8 9} adc_clk {10} cfg_clk {11}} {
        set in_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]
        set out_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]
        set lengths [stitch_flops [dict get $domains $domain] $in_ports $out_ports]
        puts "scan: $domain chains $chains of [join $lengths {, }] flops"
    }
}
