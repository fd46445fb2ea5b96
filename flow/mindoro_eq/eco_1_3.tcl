# Release 1.3 metal-only ECO on the routed top of release 1.2

source flow/mindoro_eq/setup.tcl
read_db $::env(ECO_BASE)
apply_tool_hooks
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

# Spare cells taken, by group
# update_11 holds the dsp_clk copy of keep_snapshots and the gate on the loss of
# lock, update_12 the read of the bit and the cfg_clk register, config_2 the
# register's write and read-back value and the replay term, update_5 the revision.
set spare_cells {
    spare_update_11_flop spare_update_11_nand2a spare_update_11_oa22 spare_update_11_invb
    spare_update_11_nor2b
    spare_update_12_flop spare_update_12_nor2a spare_update_12_nand2a
    spare_update_12_ao22 spare_update_12_inva spare_update_12_invb
    spare_config_2_nor2a spare_config_2_ao22 spare_config_2_nand2a spare_config_2_nand2b
    spare_config_2_oa22
    spare_update_5_inva spare_update_5_nor2a spare_update_5_oa22
}

# Connections of the change
# Each line is a cell, a pin and the net that the pin joins. Nets named eco_* are
# new; every other net is the base's own. The base's nets are read from the routed
# netlist of release 1.2 (its flop outputs are QN, so a register's true value is
# the net behind an inverter), and the plan in the release record names each one.
set connections {
    spare_update_11_nand2a A _19136_
    spare_update_11_nand2a B net4977
    spare_update_11_nand2a Y eco_keep_written_n
    spare_update_11_oa22 A1 _40641_
    spare_update_11_oa22 A2 eco_keep_written_n
    spare_update_11_oa22 B1 _40640_
    spare_update_11_oa22 B2 eco_keep_snapshots_n
    spare_update_11_oa22 Y eco_keep_next_n
    spare_update_11_flop D eco_keep_next_n
    spare_update_11_flop CLK clknet_leaf_95_trunk_top_out
    spare_update_11_flop SE net6276
    spare_update_11_flop SI _01157_
    spare_update_11_flop QN eco_keep_snapshots
    spare_update_11_invb A eco_keep_snapshots
    spare_update_11_invb Y eco_keep_snapshots_n
    u_config.freeze$_DFFE_PP_ SI eco_keep_snapshots_n
    spare_update_11_nor2b A _07805_
    spare_update_11_nor2b B eco_keep_snapshots
    spare_update_11_nor2b Y eco_loss_freezes
    _68578_ B2 eco_loss_freezes

    spare_update_12_nor2a A _13654_
    spare_update_12_nor2a B _13636_
    spare_update_12_nor2a Y eco_control_read
    spare_update_12_nand2a A eco_control_read
    spare_update_12_nand2a B eco_keep_snapshots
    spare_update_12_nand2a Y eco_keep_read_n
    spare_config_2_oa22 A1 _13831_
    spare_config_2_oa22 A2 _13831_
    spare_config_2_oa22 B1 eco_keep_read_n
    spare_config_2_oa22 B2 eco_keep_read_n
    spare_config_2_oa22 Y eco_control_term_3
    _44898_ A2 eco_control_term_3

    spare_config_2_nor2a A _19046_
    spare_config_2_nor2a B _10169_
    spare_config_2_nor2a Y eco_control_readback
    spare_config_2_ao22 A1 net76
    spare_config_2_ao22 A2 eco_control_readback
    spare_config_2_ao22 B1 net18092
    spare_config_2_ao22 B2 net8247
    spare_config_2_ao22 Y eco_control_value
    spare_update_12_ao22 A1 eco_control_value
    spare_update_12_ao22 A2 _28992_
    spare_update_12_ao22 B1 eco_control_3
    spare_update_12_ao22 B2 _28993_
    spare_update_12_ao22 Y eco_control_next
    spare_update_12_inva A eco_control_next
    spare_update_12_inva Y eco_control_next_n
    spare_update_12_flop D eco_control_next_n
    spare_update_12_flop CLK clknet_leaf_18__10149_
    spare_update_12_flop SE net6300
    spare_update_12_flop SI _01892_
    spare_update_12_flop QN eco_control_3
    spare_update_12_invb A eco_control_3
    spare_update_12_invb Y eco_control_scan
    u_config.config_control[0]$_DFFE_PP_ SI eco_control_scan
    spare_config_2_nand2a A _12693_
    spare_config_2_nand2a B eco_control_3
    spare_config_2_nand2a Y eco_replay_n
    spare_config_2_nand2b A _26436_
    spare_config_2_nand2b B eco_replay_n
    spare_config_2_nand2b Y eco_sequence_3
    _55755_ A3 eco_sequence_3

    spare_update_5_inva A _14044_
    spare_update_5_inva Y eco_id_read
    spare_update_5_nor2a A _14047_
    spare_update_5_nor2a B eco_id_read
    spare_update_5_nor2a Y eco_response_8
    _45114_ A2 eco_response_8
    _45114_ A3 eco_response_8
    spare_update_5_oa22 A1 _14055_
    spare_update_5_oa22 A2 eco_id_read
    spare_update_5_oa22 B1 _14055_
    spare_update_5_oa22 B2 eco_id_read
    spare_update_5_oa22 Y eco_response_9
    _45121_ A2 eco_response_9
    _45121_ A3 eco_response_9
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
