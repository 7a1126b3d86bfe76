source [file join [file dirname [info script]] setup.tcl]

# TIMING BEFORE
read_extracted_parasitics
report_stage_timing eco_before

# EDITS
# Fill comes out so that repair can place cells, and only the nets that the edits touch are routed again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ROUTE
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc [stage_dir]/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement $fill_cells
global_connect
check_antennas -report_file [stage_dir]/antenna.rpt

# TIMING AFTER
read_extracted_parasitics
report_stage_timing eco
save_stage
