source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/clock.tcl

# CLOCK TREES
# The IHP cells allow a fanout of eight, clock nets included, so leaf clusters hold eight sinks at most. The tool's own
# options, which bound the skew, come from the make variable PNR_CTS_OPTIONS.
set tree_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} {
    set tree_options $::env(PNR_CTS_OPTIONS)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
    {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EARLY MACRO CLOCKS
# A read takes up to 5.5 ns of the 6.45 ns cycle, so every SRAM is clocked about 0.4 ns ahead of its own capture
# register. Each candidate net is judged at the macro pin, because the wider tree has long wires high up.
advance_macro_clocks_measured $macro_clock_advance $macro_clock_reach

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# CLOCK TREE REPORT
write_clock_tree_report [stage_dir]/clock_tree.rpt

report_clock_skew -digits 3
report_clock_latency -digits 3
report_stage_timing cts
save_stage
