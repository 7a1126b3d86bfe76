set core_period 6.45
set ring_period 40.0
source [file join [file dirname [info script]] windward_common.sdc]

# TEST CONTROLS
# Scan and test bypasses stay off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in the path only while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# STREAM INPUT
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -min 0.0 $stream_in
set_input_delay {*}$core_outside -max 2.9 $stream_in
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -max 2.9 [get_ports s_axis_tready]

# PLANE OUTPUT
set plane_out [get_ports {plane_data[*] plane_valid plane_last}]
set_output_delay {*}$core_outside -min 0.0 $plane_out
set_output_delay {*}$core_outside -max 2.6 $plane_out

# LOADER READY
set_input_delay {*}$core_outside -min 0.0 [get_ports plane_ready]
set_input_delay {*}$core_outside -max 3.2 [get_ports plane_ready]

# CONFIGURATION RING
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_input_delay {*}$ring_outside -max 16.0 $ring_in
set_output_delay {*}$ring_outside -min 0.0 $ring_out
set_output_delay {*}$ring_outside -max 16.0 $ring_out

# TEST PORTS
set core_test_budget [expr {0.4 * $core_period}]
set ring_test_budget [expr {0.4 * $ring_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [concat $core_scan_in $test_controls]
set_input_delay {*}$core_outside -max $core_test_budget [concat $core_scan_in $test_controls]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_out
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_out[15]}]

# RESETS
# While test_mode is low, rst_n reaches only the data pin of the first stage of the core's reset synchronizer, and
# ring_rst_n only the clear pins of the ring's. One core period bounds the delay from each pin to those flops.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Release is timed at the synchronizer outputs, so the raw resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
