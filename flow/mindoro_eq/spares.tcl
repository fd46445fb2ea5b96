# Top spare cells

source flow/common/spares.tcl

# Regions, boxes and grids
# Each row gives a region, a box {x0 y0 x1 y1} in microns, and the columns and rows of
# its grid. A box spans the 5th to 95th percentile of the positions of the region's
# registers in the routed top of release 1.0, within the bounds that the top floorplan
# gives the region. The configuration row keeps to the north edge of its registers, so
# that it stays clear of the tap update's upper row. The clock-control cluster, the
# channels and the south band get no groups.
set top_spare_regions {
    ingress {20.0 80.0 70.0 212.3} 1 4
    ingress {70.0 228.7 160.0 245.7} 1 1
    update {140.0 232.5 360.0 276.8} 7 2
    config {210.0 270.0 380.0 279.7} 5 1
    carrier {320.0 233.0 388.7 258.6} 2 2
    carrier {397.3 82.1 414.9 205.2} 1 6
    history {397.3 205.2 411.5 232.0} 1 1
    history {412.4 42.8 431.3 96.1} 2 1
}

# Place the top groups
# A region's groups are numbered on from one box to the next.
proc insert_top_spares {} {
    global top_spare_regions
    set next {}
    foreach {region box columns rows} $top_spare_regions {
        set first [expr {[dict exists $next $region] ? [dict get $next $region] : 0}]
        dict set next $region [insert_spare_grid $region $box $columns $rows $first]
    }
    puts "spares: [join [lmap {region count} $next { string cat "$count $region" }] {, }] groups"
}
