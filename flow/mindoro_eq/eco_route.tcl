# Top ECO routing with held wires

source flow/mindoro_eq/setup.tcl
set def_in $::env(ECO_DEF_IN)
set def_out $::env(ECO_DEF_OUT)
file mkdir $results/reports

# Read the patched design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $macro_lefs {
    read_lef $file
}
read_def $def_in
apply_tool_hooks
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} {
        error "eco_route: changed net $name is not in $def_in"
    }
    dict set changed $name 1
}
close $handle
puts "eco_route: [dict size $changed] changed nets"

# Unroute the changed nets
# A changed net's old wire can cover a pin that now belongs to another net, and
# the router then finds no access to that pin.
set unrouted 0
dict for {name flag} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco_route: $unrouted changed nets unrouted"

# Check the placement
# The check runs before the held wires turn special, since it takes special
# shapes on M1 and M2 for blockages over the cells.
check_placement

# Hold every other net as special wire
# The router moves the regular wires of other nets to make way, but takes
# special wires as fixed. Each held net's segments, patches and vias become
# boxes of a special wire of its own, and held nets without wire turn special
# too, so that none is routed.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held, $boxes wire shapes made special"

# Route the changed nets
# ECO_TOP_LAYER bounds the changed nets, clock nets included, so that a metal-only
# change recuts only the masks up to that layer.
set cells [llength [$block getInsts]]
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
    set top_layer $::env(ECO_TOP_LAYER)
    set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
} else {
    set top_layer M7
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
global_route -congestion_report_file $results/reports/eco_route.congestion.rpt
detailed_route -output_drc $results/reports/eco_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "eco_route: $violations routing violations"
check_antennas
if {[llength [$block getInsts]] != $cells} {
    error "eco_route: the router added [expr {[llength [$block getInsts]] - $cells}] cells, which the splice does not carry"
}

# Splice the new wiring
write_def $results/eco_route.scratch.def
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python scripts/def_splice.py splice --def $def_in --routed $results/eco_route.scratch.def \
    --nets $::env(ECO_NETS) --out $def_out 2>@1]
if {$violations > 0} {
    error "eco_route: $violations routing violations left, see $results/reports/eco_route.drc.rpt"
}
