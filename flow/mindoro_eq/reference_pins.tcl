# Port-budget reference registers of the top

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set slice_views $::env(SLICE_VIEWS)
set tag [dict get {slow SS fast FF typical TT} $corner]

# Read this corner's libraries
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $slice_views/eq_slice_$corner.lib

# Read the routed top with sign-off's parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $slice_views/eq_slice.lef
read_def $::env(DEF)
read_spef $::env(REFERENCE_SPEF)

# Read the mode's constraints as sign-off reads them
# The constraints' helper picks each reference register while they are read. It is
# run in this timer because the place-and-route tool's arrivals differ from it by a
# few tenths of a picosecond, which is enough to move the register nearest the mean.
set ::clock_tree_built 1
if {$mode eq "capture"} {
    set sdc constraints/mindoro_eq_capture.sdc
} else {
    set ::env(SIGNOFF_MODE) $mode
    set sdc constraints/mindoro_eq.sdc
}

# Leave scan_en free in shift
# With scan_en held high this timer drops the 2,885 registers behind the tap-update
# clock gate from the mean, although scan_en opens that gate in shift. Sign-off's
# shift constraints as read name the register that this gives at every corner.
if {$mode eq "shift"} {
    set ::scan_enable_free 1
}
read_sdc $sdc

# Write the chosen register of each clock
set chosen [dict create]
foreach key [array names ::clock_arrival::chosen] {
    set at [string first , $key]
    set clock [string range $key 0 $at-1]
    if {[dict exists $chosen $clock]} {
        error "reference pins: $sdc picked two registers for $clock at $corner"
    }
    dict set chosen $clock [string range $key $at+1 end]
}
if {![dict size $chosen]} {
    error "reference pins: $sdc picked no register at $corner"
}
set file [open $::env(REFERENCE_PINS) w]
foreach clock [lsort [dict keys $chosen]] {
    puts $file "$clock [dict get $chosen $clock]"
    puts "reference pins: $mode $clock at $corner: [dict get $chosen $clock]"
}
close $file
