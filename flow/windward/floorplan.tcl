source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/scan.tcl
source $flow_root/lib/floorplan.tcl
source $flow_root/lib/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is sized from the cell and macro areas at the target utilization and kept at the 3:1 outline.
set macro_area 0.0
foreach inst [find_macros] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lassign [core_size $cell_area_um2 $macro_area] core_width core_height
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "floorplan: macros %.0f um2, core %.2f x %.2f um" $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_layer_settings

# MACRO ROWS
# Both rows sit flush with the long edges of the core with their pins facing the middle band, so the north row is R0
# and the south row is mirrored about x.
set windows [dict merge [place_macro_row $north_row north R0] [place_macro_row $south_row south MX]]
place_band_macro $band_macro

# ROWS
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 20

# SCAN FLOPS
swap_scan_flops

# SPARE CELLS
place_spare_clusters

# CAPTURE REGIONS
fence_capture_registers [concat $north_row $south_row $band_macro]

# PINS
place_pins $windows

# POWER GRID
source $flow_root/lib/pdn.tcl

save_stage
