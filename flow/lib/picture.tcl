source $::env(FLOW_LEVEL_DIR)/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The picture spans exactly the die, so that marks can be drawn on it from layout coordinates.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
    [expr {[$die yMax] / $dbu}]] -width 2400 $::env(FLOW_IMAGE)
