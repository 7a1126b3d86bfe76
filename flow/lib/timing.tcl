source $::env(FLOW_LEVEL_DIR)/setup.tcl

# One mode and one corner a session, on the final database with sign-off's parasitics, as sign-off times it. The
# Liberty revision comes from FLOW_LIBERTY, so the same layout can be timed under the kit's and the platform's cells.
set corner [lindex [dict keys $corners] 0]
set mode $::env(FLOW_MODE)
set revision $::env(FLOW_LIBERTY)
read_spef -corner $corner $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)

set name ${mode}_${corner}_$revision
set line [format "timing %s %s %s setup %.3f tns %.3f hold %.3f" $mode $corner $revision [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min]]
puts $line
set report [open [stage_dir]/$name.rpt w]
puts $report $line
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > [stage_dir]/$name.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > [stage_dir]/$name.hold.rpt
