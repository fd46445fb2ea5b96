# Top power grid

source flow/mindoro_eq/setup.tcl
open_stage floorplan
set_supply_layer_rc

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Align the mesh with the channels
# Every vertical channel must hold one M9 strap of each rail, and the middle
# channel one M8 strap of each, or the top cells there are fed only along their
# M5 straps from the bands. So the M9 pitch divides the column pitch and the M8
# pitch the row pitch, both near 6.48 um, and each pair of straps is centred in
# its channel. Offsets give the centre of the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
lassign [box_um [$block findInst u_slice_0]] column_x0 north_y0 column_x1 north_y1
lassign [box_um [$block findInst u_slice_2]] next_x0
lassign [box_um [$block findInst u_slice_1]] south_x0 south_y0 south_x1 south_y1
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set m9_width 2.0
set mesh_pitch 6.48
set column_pitch [expr {$next_x0 - $column_x0}]
set m9_pitch [expr {$column_pitch / round($column_pitch / $mesh_pitch)}]
set channel_x [expr {($column_x1 + $next_x0 - $m9_pitch / 2) / 2}]
set m9_offset [expr {fmod($channel_x - $core_x, $m9_pitch)}]
set row_pitch [expr {$north_y0 - $south_y0}]
set m8_pitch [expr {$row_pitch / round($row_pitch / $mesh_pitch)}]
set channel_y [expr {($south_y1 + $north_y0 - $m8_pitch / 2) / 2}]
set m8_offset [expr {fmod($channel_y - $core_y, $m8_pitch)}]
set m6_offset [expr {$m8_offset + $m8_pitch / 4}]
puts [format "pdn: M9 pitch %.4f offset %.4f, M8 pitch %.4f offset %.4f" $m9_pitch $m9_offset $m8_pitch $m8_offset]

# Build the top grid
# Rails on M1 and M2 and straps on M5 serve the top's own cells, as in the slice.
# The M8 and M9 mesh spans the die and is fed at the bumps. M7 carries no straps:
# the mesh reaches the top's M6 straps and the slices' M6 pins through stacks kept
# to two cuts across, so that the top's vertical M7 wires lose few tracks. A stack
# cannot pass an M8 strap, so the top's M6 straps run midway between them, and the
# M8 straps stay under 1 um wide, where the spacing to the stack's M8 pad is
# 0.5 um instead of 1 um.
set m8_width 0.96

# Keep the V6 cuts apart
# The wide via rule between M6 and M7 puts its long cuts 34 nm apart, and the
# rule deck asks for 45 nm between V6 cuts. The stacks take square cuts at the
# connect's pitch instead.
set wide_v6 {M7_M6widePWR.*}
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch $m8_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch 0.114 -max_columns 2 -dont_use_vias $wide_v6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the slices
# Their supply pins are the M6 straps of their own grid.
define_pdn_grid -name slices -macro -cells eq_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114 -max_columns 2 -dont_use_vias $wide_v6

# Reach the SRAMs
# Their supply pins run east and west on M4. Wide M5 straps at 1.08 um over each
# macro join them to the top's M6 straps, and M7 straps over the macro join those
# to the M8 mesh at every crossing. Each FIFO macro draws about 14 mA a rail, and
# with only the stacks at the M9 crossings the path from its pins to the mesh
# took about half of the drop. The macros need no vertical signal wires of the
# top on M7. The deck allows M7 at most 0.64 um wide across its direction
# (M7.W.2), so the M7 straps are 0.6 um. At a pitch of 2.16 um they left the
# FIFO macros' read pins so little room that one read net took a detour of
# 650 ps, so the pitch stays 3.24 um.
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram_256x128} -grid_over_boundary -halo 0.54
add_pdn_stripe -grid srams -layer M5 -width 0.216 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid srams -layer M7 -width 0.6 -pitch 3.24 -offset 0.4
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.114 -dont_use_vias $wide_v6
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch 0.114

# Widen the keep-out for the grid
# The grid ends its straps up to 72 nm inside a routing blockage, and the keep-out
# allows no wire at all on M1 to M6. A half-micron border round it, on those
# layers and for the grid alone, keeps every strap end outside.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [[$blockage getBBox] xMax]
    }
}
set border [expr {round(0.5 * $dbu)}]
set margins {}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend margins [odb::dbObstruction_create $block $layer $keepout 0 [expr {$keepout + $border}] [expr {$keepout + $border}]]
    lappend margins [odb::dbObstruction_create $block $layer 0 $keepout $keepout [expr {$keepout + $border}]]
}

# Keep the slice clock entries clear
# A slice's clk pin sits on M6 at its west edge, where the clock can reach it only
# along M6 from the west, and a top M6 strap with its stacks runs at just that
# height in every channel. For the grid alone, a box 3 um long west of each pin is
# barred on M5 to M8, which leaves the clock wire room to drop onto M6.
set entry [expr {round(3.0 * $dbu)}]
set half_height [expr {round(0.6 * $dbu)}]
for {set j 0} {$j < 8} {incr j} {
    set slice [$block findInst u_slice_$j]
    lassign [[$slice findITerm clk] getAvgXY] found pin_x pin_y
    set west [[$slice getBBox] xMin]
    foreach layer_name {M5 M6 M7 M8} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend margins [odb::dbObstruction_create $block $layer [expr {$west - $entry}] \
            [expr {$pin_y - $half_height}] $west [expr {$pin_y + $half_height}]]
    }
}

pdngen

foreach margin $margins {
    odb::dbObstruction_destroy $margin
}

# Bar the rows where the rails stop
# The grid leaves the M1 rails open in a narrow column north of the east slices,
# so a cell placed there would have no supply. Each such gap in a row becomes a
# placement blockage of the row's height.
set rails [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M1"} continue
            dict lappend rails [expr {([$wire yMin] + [$wire yMax]) / 2}] [list [$wire xMin] [$wire xMax]]
        }
    }
}
set barred 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach rail_y [list [$box yMin] [$box yMax]] {
        if {![dict exists $rails $rail_y]} continue
        set covered [$box xMin]
        foreach segment [lsort -integer -index 0 [dict get $rails $rail_y]] {
            lassign $segment start end
            if {$start > $covered && $covered < [$box xMax]} {
                odb::dbBlockage_create $block $covered [$box yMin] [expr {min($start, [$box xMax])}] [$box yMax]
                incr barred
            }
            set covered [expr {max($covered, $end)}]
        }
    }
}
puts "pdn: $barred rail gaps barred from placement"

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage pdn
