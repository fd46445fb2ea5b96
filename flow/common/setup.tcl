# Libraries, corners and design loading

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS)
set constraints constraints/$level.sdc

# Liberty files by group, with the release that every corner has
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set thresholds {RVT LVT SLVT}

# Read the corners
# The flow times slow and fast together. CORNER loads one corner alone (slow, fast or
# typical), as the timing views need: with several loaded, the fast view takes the slow
# clock-to-output. RVT is read first because the port driver of the constraints is an RVT
# buffer. The fast RVT views of XOR2 and XNOR2 lack an arc that the slow ones have; the
# timer passes it by with a warning at each first timing update, which is silenced here so
# that it does not read as a fault of the constraints.
suppress_message STA 1122
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
    set corners [dict filter {slow SS fast FF typical TT} key $::env(CORNER)]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach vt $thresholds {
        dict for {group release} $cell_groups {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
        }
    }
}

# LEFs of the level's macros
# A level with SRAMs or hardened partitions sets macro_lefs in its own setup, which reads
# their Liberty files too.
set macro_lefs {}

# Open a stage of this level
# The synthesized netlist starts from the LEFs; every later stage reads its own database.
proc open_stage {stage} {
    global platform level results macro_lefs
    if {$stage eq "synth"} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach file $macro_lefs {
            read_lef $file
        }
        read_verilog $results/synth.v
        link_design $level
    } else {
        read_db $results/$stage.odb
    }
}

# Read the constraints
# The flow leaves scan_en free, so that the chain links get hold repair (see the
# constraints); the checks read them as sign-off does. A warning while reading means a
# name that matches nothing, so it stops the stage.
proc read_constraints {{scan_enable_free 1}} {
    global constraints platform
    set ::scan_enable_free $scan_enable_free
    with_output_to_variable messages {
        read_sdc $constraints
    }
    puts -nonewline $messages
    if {[regexp -line {^\[(WARNING|ERROR)} $messages]} {
        error "constraints: $constraints reads with warnings"
    }
    source flow/common/parasitics.tcl
}

# Bar cells from repair
# Flops stay on the scan cells that the floorplan put in, and the weakest gates stay out
# as in synthesis.
proc bar_cells {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQ* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG*}]
}

# Repair hold with delay cells
# Hold repair may take the HB delay cells and BUFx2, and no larger buffer: one HB
# cell gives the delay of two or three buffers in less area, where the repair took
# BUFx4 for half of its buffers before. The hold repair keeps setup_margin of setup
# slack, because a delay cell slows the same path at the slow corner about twice as
# much as at the fast one. With missed_only, an endpoint that already meets
# hold_margin gets nothing: the repair otherwise also pads endpoints that meet the
# margin narrowly, which on the extracted wires of the top were not needed.
set large_buffers {BUFx3* BUFx4* BUFx5* BUFx6* BUFx8* BUFx10* BUFx12* BUFx16* BUFx24*}
proc repair_hold {hold_margin setup_margin {missed_only 0}} {
    global large_buffers
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
    set_dont_use [get_lib_cells $large_buffers]
    set options {}
    if {$missed_only} {
        lappend options -hold_missed_only
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$options
    unset_dont_use [get_lib_cells $large_buffers]
    bar_cells
}

# Save a stage
proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    puts "saved $results/$stage.odb"
}

# Report timing of a stage
proc report_stage {stage} {
    global results
    set file $results/reports/$stage.timing.txt
    file mkdir [file dirname $file]
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_checks -path_delay max -group_path_count 50 -format end >> $file
    report_worst_slack -max >> $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    puts "stage $stage: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
}

# Make routing tracks
# M2 follows the cell rows: seven tracks in each 0.27 um row, on the cells' pin grid.
proc make_routing_tracks {} {
    make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
    foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
    }
    make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
    make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
    make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
    make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
    make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
    make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}
