# DESIGN
set design_name windward
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_root $::env(FLOW_HOME)/platforms/ihp-sg13g2
set extraction_rules $platform_root/rcx_patterns.rules
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# VIEWS
# Sign-off reads the platform's LEF views, whose via rules differ from those of the kit's technology LEF, so the layout
# is built on the same views. The platform has no view of the 256x32 memory, which comes from the kit.
set lef_files [list $platform_root/lef/sg13g2_tech.lef $platform_root/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    if {[file exists $platform_root/lef/$master.lef]} {
        lappend lef_files $platform_root/lef/$master.lef
    } else {
        lappend lef_files $kit_root/sg13g2_sram/lef/$master.lef
    }
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
    sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}

# LIBERTY
# The layout is timed with the kit's cell Liberty (revision 0.1.4) and the hand-off views with the platform's
# (revision 0.1.3), which sign-off reads. The kit's revision reads about 0.25 ns slower at the slow corner, so the
# flow closes with that much in hand, and the views' timing models agree with the signed-off timing.
set flow_liberty_dirs [list $kit_root/sg13g2_stdcell/lib $kit_root/sg13g2_sram/lib]
set view_liberty_dirs [list $platform_root/lib $kit_root/sg13g2_stdcell/lib $kit_root/sg13g2_sram/lib]

# CORNERS
# Wire values scale the kit's per-layer figures to the extraction corners, whose capacitance lies 12% either side of
# nominal. The hand-off SPEF files are scaled by the same factors.
set corners {
    slow {lib slow_1p08V_125C sram_lib slow_1p08V_125C rc_scale 1.12}
    fast {lib fast_1p32V_m40C sram_lib fast_1p32V_m55C rc_scale 0.88}
}

# FLOORPLAN
# Fixed at RTL freeze: the routed cell area of the trial pass at 8 lanes (run R11), scan, tree and repair buffers
# included.
set cell_area_um2 2182406
set target_utilization 0.62
set outline_aspect 3.0
set site_width 0.48
set row_height 3.78
set core_margin_x [expr {21 * $site_width}]
set core_margin_y [expr {3 * $row_height}]

# MACROS
set macro_gap 10.0
set pin_window_width 130.0
# The strip banks stand flush with the east edge over the warp, and the south window with clk and plane_ready at the
# middle of the long side. The grid memory joins the north row west of the strip banks, over the interpolator at the
# west end of the warp, because in the middle band it split the eight lanes and crowded their routes.
set north_row {north_window u_edge_mem0 u_plane_mem0 u_grid_mem u_strip_mem0 u_strip_mem1}
set south_row {u_edge_mem1 u_plane_mem1 south_window u_strip_mem2 u_strip_mem3}
set macro_anchor {u_grid_mem east u_strip_mem0 east u_strip_mem1 east u_strip_mem2 east u_strip_mem3 east
    south_window centre}
set band_macro {}
# Keep-outs from the well rules. NW.b1 asks 1.8 um of PWell between NWells of different nets. A memory's NWell reaches
# its west, east and north edges and stands 0.225 um past its south edge (R0); a cell's NWell stands 0.39 um past the
# row edge on its VDD side and 0.30 um past its west and east edges. A row that turns its VDD side to a macro edge must
# therefore stay 1.8 + 0.39 + 0.225 = 2.415 um from a south edge (a north edge when mirrored) and 2.19 um from the
# other; rows end 1.8 + 0.30 = 2.1 um from a west or east edge. The row cutter takes one halo for all four edges, so it
# gets the largest of each axis; the west and east halo keeps the 5 um that the layout had before this derivation,
# more than the 2.1 um that the rule needs.
set well_pwell_width 1.8
set cell_nwell_overhang_x 0.30
set cell_nwell_overhang_y 0.39
set sram_nwell_overhang {north 0.0 south 0.225 west 0.0 east 0.0}
set macro_keepout_x [expr {$well_pwell_width + $cell_nwell_overhang_x + max([dict get $sram_nwell_overhang west], [dict get $sram_nwell_overhang east])}]
set macro_keepout_y [expr {$well_pwell_width + $cell_nwell_overhang_y + max([dict get $sram_nwell_overhang north], [dict get $sram_nwell_overhang south])}]
set macro_halo_x [expr {max(5.0, $macro_keepout_x)}]
set macro_halo_y $macro_keepout_y
set capture_pattern {read_data_q*}
set capture_rows 4

# SPARE CELLS
# One mix for every cluster, about 24 cells, with ties shared up to the fanout below. The grid has a column about
# every 350 um along the core and two rows in the middle band. The register file's cluster adds two ring_clk flops
# and holds the metal revision's tie pairs, and stands where the release 1.2 placement put the register file.
set spare_mix {nand2 sg13g2_nand2_1 3 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 3 mux2 sg13g2_mux2_1 2
    aoi21 sg13g2_a21oi_1 2 oai21 sg13g2_o21ai_1 2 xor2 sg13g2_xor2_1 1 buf sg13g2_buf_2 2 strong_buf sg13g2_buf_4 1
    delay sg13g2_dlygate4sd3_1 2 diode sg13g2_antennanp 2}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_flops 2
set spare_diode_master sg13g2_antennanp
set spare_tie_master sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_cluster_width 36.0
set spare_pitch_x 350.0
set spare_band_rows 2
# The rows in the gaps of the macro rows lie farthest from the grid, about 550 um from a cluster.
set spare_reach_limit 600.0
set spare_register_cluster {2120.0 1020.0}
set spare_reset_references {clk u_regs.panel_lines_q* ring_clk u_ring.out_data_q*}
set revision_tie_pattern {u_regs.u_rev_metal_*}
set revision_gate_pattern {u_regs.u_rev_read_*}

# PINS
set pin_order_file [file join [file dirname [info script]] pin_order.txt]
set pin_size {0.20 0.72}
set pin_min_pitch 0.96

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch [expr {20 * $row_height}]
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_strap_offset 4.0

# PLACEMENT
set place_density 0.70
set place_seed 1

# SCAN
set scan_chains {clk {0 14} ring_clk {15 15}}
set scan_cells {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set sync_first_stage {*.meta_q*}
set sync_stage_distance 40.0
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set macro_clock_advance 0.4
set macro_clock_reach 400.0

# TIMING REPAIR
set setup_margin 0.0
set eco_setup_margin 0.15
set hold_margin 0.03
set sram_hold_uncertainty [expr {0.05 + 0.1}]
set slew_margin 10
set cap_margin 10

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
