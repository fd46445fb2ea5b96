# Top-level views and settings

source flow/common/setup.tcl

# Slice abstract and timing views
# They come from the slice's own run, one Liberty file per corner.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/eq_slice"}]
set macro_lefs [list \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeram_256x128.lef \
    $slice_views/eq_slice.lef]

# Read the macro timing views
# Both SRAM views are typical only, so they serve at every corner and take the
# wider derate of the constraints. Each corner's files are kept in corner_libs
# for the scenes of the shift mode in the ECO.
set corner_libs [dict create]
foreach {corner tag} $corners {
    foreach vt $thresholds {
        dict for {group release} $cell_groups {
            dict lappend corner_libs $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $slice_views/eq_slice_$corner.lib
    dict lappend corner_libs $corner $platform/lib/NLDM/fakeregfile_64x64.lib \
        $platform/lib/NLDM/fakeram_256x128.lib $slice_views/eq_slice_$corner.lib
}

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the grid analysis. They take
# M7's sheet resistance, as sign-off's drop analysis does.
proc set_supply_layer_rc {} {
    set tech [ord::get_db_tech]
    set sheet [[$tech findLayer M7] getResistance]
    foreach layer {M8 M9} {
        [$tech findLayer $layer] setResistance $sheet
    }
}

# Routing layers of the top
# M8 and M9 carry only the supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7

# Apply the tool's own settings
# TOOL_HOOKS names a script of settings of the place-and-route tool, which the
# stages from placement on run on the opened design.
proc apply_tool_hooks {} {
    if {[info exists ::env(TOOL_HOOKS)] && $::env(TOOL_HOOKS) ne ""} {
        uplevel #0 [list source $::env(TOOL_HOOKS)]
    }
}

# Load the shift mode beside the functional one
# In shift the three domains share scan_clk, so the first stages of the
# synchronizers and the reset inputs get hold checks that the functional mode
# leaves out. With both modes loaded, hold repair pads them without breaking
# functional setup. spef_names gives each corner's parasitics by read_spef -name;
# without them the scenes take the estimates. The slices' reset pins are held by
# the scan bypass in shift, which the timer reports as tied pins of a model.
proc add_shift_mode {{spef_names {}}} {
    global corner_libs
    set_mode shift
    foreach corner {slow fast} {
        set options {}
        if {[dict exists $spef_names $corner]} {
            set options [list -spef [dict get $spef_names $corner]]
        }
        define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner] {*}$options
    }
    set ::env(SIGNOFF_MODE) shift
    suppress_message STA 3793
    read_constraints
    set_propagated_clock [all_clocks]
    unset ::env(SIGNOFF_MODE)
    set_mode func
}
