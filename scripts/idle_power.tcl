# Power of a simulated window

set platform $::env(PLATFORM_DIR)
set output $::env(POWER_OUTPUT)

# Read the cells and macros at SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $cell_groups {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Link both levels
# The slices stay instances of their own module, which read_spef -path needs.
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(POWER_TOP)

# Read the clocks of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# Read the parasitics of each level
if {$::env(POWER_SPEF) ne ""} {
    source [file join [file dirname [info script]] parasitics.tcl]
    set missing [read_level_parasitics $::env(POWER_SPEF) $::env(POWER_SLICE_SPEF) $::env(POWER_SLICES)]
    set file [open $output.parasitics.txt w]
    puts $file "UNANNOTATED $missing"
    close $file
}

# Read the activity and report
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated > $output.annotation.txt
report_power -format json -digits 4 > $output.json
report_power > $output.txt
puts "power report in $output.json"
