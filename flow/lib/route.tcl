source $::env(FLOW_LEVEL_DIR)/setup.tcl

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file [stage_dir]/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# REPAIR ON GLOBAL ROUTES
# Routes that detour around the macros can break slew limits, and hold is lost again once wires are known.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# FILL
# Fill cells only, because the kit's decap cells break its Metal1 rule.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [stage_dir]/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file [stage_dir]/antenna.rpt

# TIMING
read_extracted_parasitics
report_stage_timing route
save_stage
