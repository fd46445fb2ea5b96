# Synthesis of one level

lassign $argv top netlist constraints
set sources [lrange $argv 3 end]
set results [file dirname $netlist]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in three thresholds
# RVT comes first because the first library sets the units and the port driver is an RVT buffer.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the macros' slow views last
# SYNTH_MACRO_LIBS and SYNTH_MACRO_LEFS name the SRAMs and hardened partitions of a level.
foreach file [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}] {
    read_liberty $file
}
foreach file [expr {[info exists ::env(SYNTH_MACRO_LEFS)] ? $::env(SYNTH_MACRO_LEFS) : ""}] {
    read_lef $file
}

# Bar cells the layout cannot take
# Flops without a scan twin (DFFHQx4, the falling-edge and reset flops) and latches are barred,
# so that every register maps to DFFHQNx1..3 and can be swapped for SDFHx1..3 after the floorplan.
# The weakest gates (xp, x1p) are barred as the platform does, for pin access.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQx4_* DFFLQN*_* DFFASRHQN*_* DHL*_* DLL*_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# Keep registers as written
# Constant and equal registers stay, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
# Modules in SYNTH_BLACKBOXES stay instances, as the hardened slice does in the top.
set boxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend boxes -blackbox $module
}
read_rtl -top $top -unit_per_file {*}$boxes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $constraints

# Keep the cells that the RTL instantiates
# The clock gates and the clock mux stay as written: a gate whose enable is constant would
# otherwise be dropped, and the mux rebuilt.
set hand_cells [get_cells -hierarchical -quiet -filter {ref_name =~ *_ASAP7_75t_*}]
if {[llength $hand_cells]} {
    set_dont_touch $hand_cells
}

# Build and report
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $results/synth_stages
report_results
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 20 -format end > $results/synth_ends.txt
report_checks -path_count 5 > $results/synth_paths.txt
write_netlist -flat $netlist
