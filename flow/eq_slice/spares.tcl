# Slice spare cells

source flow/common/spares.tcl

# Place the slice groups
# One group for every 1,000 synthesized cells gives 29, rounded up to an even grid of
# 5 across by 6 up over the core.
proc insert_slice_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
    insert_spare_grid slice $box 5 6
}
