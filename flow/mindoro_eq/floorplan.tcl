# Top floorplan

source flow/mindoro_eq/setup.tcl
source flow/common/scan.tcl
open_stage synth
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round up to a grid, in microns
proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Round to the nearest grid point, in microns
proc nearest {value grid} {
    expr {round($value / $grid) * $grid}
}

# Find instances by master
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Sort instances by the number in their names
proc by_index {insts} {
    set keyed [lmap inst $insts {
        regexp {(\d+)\D*$} [$inst getName] -> number
        list $number $inst
    }]
    lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }
}

# Slice outline
# Slice x positions keep to 0.432 um (sites and M5 tracks), y positions to
# 2.16 um (rows and M4 tracks), so the slice pins stay on the top's tracks.
# Channels come within half a grid step of 10 um, so never above 12 um.
set slice_master [[ord::get_db] findMaster eq_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set x_grid 0.432
set y_grid 2.16
set channel 10.0
set column_pitch [nearest [expr {$slice_width + $channel}] $x_grid]
set row_pitch [nearest [expr {$slice_height + $channel}] $y_grid]

# Bands and die
# The die is 1.6 times as wide as it is high. Width left over after the
# slices and the minimum west and east regions is shared between the two.
set south_band 15.0
set north_band 55.0
set west_minimum 65.0
set east_minimum 50.0
set south_row_y [snap $south_band $y_grid]
set north_row_y [expr {$south_row_y + $row_pitch}]
set die_height [snap [expr {$north_row_y + $slice_height + $north_band}] $y_grid]
set die_width [snap [expr {1.6 * $die_height}] $x_grid]
set array_width [expr {3 * $column_pitch + $slice_width}]
set spare [expr {$die_width - $array_width - $west_minimum - $east_minimum}]
if {$spare < 0} {
    error "die of $die_width um is too narrow for the slices and both regions"
}
set west_width [snap [expr {$west_minimum + $spare / 2}] $x_grid]
set east_width [expr {$die_width - $west_width - $array_width}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um at pitch %.3f x %.3f um" \
    $die_width $die_height $slice_width $slice_height $column_pitch $row_pitch]
puts [format "floorplan: west region %.3f um, east region %.3f um, channels %.3f and %.3f um" \
    $west_width $east_width [expr {$column_pitch - $slice_width}] [expr {$row_pitch - $slice_height}]]

# Swap in scan flops
swap_scan_flops scan_en

# PLL keep-out
# No cells and no wires on M1 to M6 inside it. Rows that reach into it are cut
# back to half a micron east of it, since the grid extends its straps a little
# beyond the rows.
set keepout 60.0
set keepout_box [list 0 0 $keepout $keepout]
create_blockage -region $keepout_box
foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer 0 0 [expr {round($keepout * $dbu)}] [expr {round($keepout * $dbu)}]
}
set keepout_dbu [expr {round(($keepout + 0.5) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {int(ceil(double($keepout_dbu - [$box xMin]) / $site_width))}]
    set sites_left [expr {[$row getSiteCount] - $first}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x [expr {[$box xMin] + $first * $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites_left $site_width
}

# Cut rows out of a box
# A row that crosses the box keeps its parts west and east of it, so that no tap
# or end cap lands under the blockage there.
proc cut_rows_across {west south east north} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set west [expr {round($west * $dbu)}]
    set east [expr {round($east * $dbu)}]
    set south [expr {round($south * $dbu)}]
    set north [expr {round($north * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $south || [$box yMin] >= $north} continue
        if {[$box xMax] <= $west || [$box xMin] >= $east} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set row_west [$box xMin]
        set row_east [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($west - $row_west) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_west $y $orient HORIZONTAL $west_sites $site_width
        }
        set first [expr {int(ceil(double($east - $row_west) / $site_width))}]
        set east_sites [expr {($row_east - $row_west) / $site_width - $first}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site [expr {$row_west + $first * $site_width}] $y $orient \
                HORIZONTAL $east_sites $site_width
        }
    }
}

# Put the slice clock pins on M6 tracks
# The clk pin is a minimum-width M6 shape at the slice's west edge, which the
# router reaches only along an M6 track. The row pitch is no multiple of the M6
# pitch, so each row of slices moves by up to half a track pitch to bring its
# pins onto the nearest track.
set clock_pin_y 0
foreach pin [[[$block findInst u_slice_0] getMaster] getMTerms] {
    if {[$pin getName] eq "clk"} {
        set clock_pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    }
}
set m6_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
proc onto_track {row_y pin_offset tracks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [expr {round($row_y * $dbu) + $pin_offset}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $pin) < abs($best - $pin)} {
            set best $track
        }
    }
    expr {($best - $pin_offset) / double($dbu)}
}
set north_row_y [onto_track $north_row_y $clock_pin_y $m6_tracks]
set south_row_y [onto_track $south_row_y $clock_pin_y $m6_tracks]
puts [format "floorplan: slice rows at %.3f and %.3f um" $south_row_y $north_row_y]

# Place the slices
# Slice j sits in column j/2 and row j%2, row 0 to the north, all in R0.
for {set j 0} {$j < 8} {incr j} {
    set x [expr {$west_width + ($j / 2) * $column_pitch}]
    set y [expr {$j % 2 == 0 ? $north_row_y : $south_row_y}]
    place_macro -macro_name u_slice_$j -location [list $x $y] -orientation R0 -exact
    [$block findInst u_slice_$j] setPlacementStatus FIRM
}

# Keep logic out of the channels
# The channels carry the south row's port drops, the clock trunk and a few
# control nets. A soft blockage keeps global placement out of the middle
# channel, while the clock cluster, trunk buffers and repair buffers may still
# stand there. The vertical channels beside the slices take no cells at all:
# repair buffers there pulled the south row's port wires off M7 into the
# channels, which then overflowed in global routing.
set array_west $west_width
set array_east [expr {$west_width + $array_width}]
set south_top [expr {$south_row_y + $slice_height}]
create_blockage -soft -region [list $array_west $south_top $array_east $north_row_y]
for {set column 0} {$column < 3} {incr column} {
    set channel_west [expr {$west_width + $column * $column_pitch + $slice_width}]
    set channel_east [expr {$west_width + ($column + 1) * $column_pitch}]
    foreach row_y [list $south_row_y $north_row_y] {
        set top [expr {$row_y + $slice_height}]
        create_blockage -region [list $channel_west $row_y $channel_east $top]
        cut_rows_across $channel_west $row_y $channel_east $top
    }
}

# Keep the south band for the feeder and the symbol bus
create_blockage -soft -region [list $keepout 0 $array_east $south_row_y]

# Place the FIFO macros
# One column in the west region above the keep-out, mirrored so that the pins
# face east toward the window builder. Macro i holds adc_data[64i+63:64i], so
# the macros stack in the order of the bus pins beside them.
set fifo_macros [by_index [instances_of fakeregfile_64x64]]
set fifo_x 12.096
set fifo_pitch 32.4
set fifo_first_y [snap [expr {$keepout + 4.0}] $y_grid]
set fifo_origins {}
set i 0
foreach inst $fifo_macros {
    set y [expr {$fifo_first_y + $i * $fifo_pitch}]
    place_macro -macro_name [$inst getName] -location [list $fifo_x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    lappend fifo_origins $y
    incr i
}

# Place the history macros
# Two back-to-back pairs stacked in the east region from the north edge down.
# The west macro of a pair faces the broadcast bus, its partner faces a
# channel along the east edge.
set history_macros [by_index [instances_of fakeram_256x128]]
set history_width 16.72
set history_height 84.0
set east_channel 6.48
set pair_x [snap [expr {$die_width - $east_channel - 2 * $history_width - $x_grid}] $x_grid]
set pair_top [expr {$die_height - $y_grid}]
set pair_gap 4.32
set i 0
foreach inst $history_macros {
    set pair [expr {$i / 2}]
    set y [expr {floor(($pair_top - ($pair + 1) * $history_height - $pair * $pair_gap) / $y_grid) * $y_grid}]
    if {$i % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $pair_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $history_width}] $y] \
            -orientation MY -exact
    }
    $inst setPlacementStatus FIRM
    incr i
}
set history_bottom [expr {$pair_top - 2 * $history_height - $pair_gap}]

# Place a bus of pins along an edge
# Positions step by a whole number of tracks from the first one.
proc place_bus {names layer edge start step} {
    global die_width die_height
    set position $start
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Name the bits of a bus, lowest first
proc bus_bits {name width} {
    set bits {}
    for {set k 0} {$k < $width} {incr k} {
        lappend bits "$name\[$k\]"
    }
    return $bits
}

# West pins: ADC bus beside its FIFO macros
# Each macro's 64 bits spread over its height. adc_clk sits in the middle of
# the bus, between macros 2 and 3, with adc_valid and adc_rst_n beside it.
set i 0
foreach y $fifo_origins {
    place_bus [lrange [bus_bits adc_data 384] [expr {64 * $i}] [expr {64 * $i + 63}]] M4 west \
        [expr {$y + 0.5}] 0.432
    incr i
}
set adc_middle [expr {[lindex $fifo_origins 3] - ($fifo_pitch - 28.0) / 2}]
place_bus {adc_rst_n adc_valid adc_clk} M4 west [expr {$adc_middle - 0.864}] 0.864

# East pins: symbol output below the history macros
set symbol_pins [concat [bus_bits symbol_data 192] symbol_valid]
set symbol_step 0.384
set symbol_top [expr {$history_bottom - $y_grid}]
place_bus $symbol_pins M4 east [expr {$symbol_top - [llength $symbol_pins] * $symbol_step}] $symbol_step

# North pins: configuration port
# Centred over column 1, west of the tap update in the middle of the band.
set cfg_pins [concat cfg_clk cfg_rst_n cfg_in_valid cfg_in_ready [bus_bits cfg_in_data 32] cfg_in_last \
    cfg_out_valid cfg_out_ready [bus_bits cfg_out_data 32] cfg_out_last]
set cfg_step 0.48
set cfg_centre [expr {$west_width + $column_pitch + $slice_width / 2}]
place_bus $cfg_pins M5 north [expr {$cfg_centre - [llength $cfg_pins] * $cfg_step / 2}] $cfg_step

# South pins: clock, reset and scan
# dsp_clk enters just east of the keep-out. Chains 0 to 7 start at slice 0 and
# end at slice 7, so their inputs sit in the west and their outputs under
# column 3.
set south_start [expr {$keepout + 1.5}]
place_bus [concat dsp_clk dsp_rst_n scan_clk scan_mode scan_en [bus_bits scan_in 12]] M5 south \
    $south_start 0.48
set scan_out_start [expr {$west_width + 3 * $column_pitch + 10.0}]
place_bus [bus_bits scan_out 12] M5 south $scan_out_start 0.48

# Insert taps and cut rows round the macros
# The halo keeps rows 1.08 um from every macro, which leaves most of each
# 10 um channel for the clock trunk and its buffers.
set macro_halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Insert the spare cells
source flow/mindoro_eq/spares.tcl
insert_top_spares

save_stage floorplan
