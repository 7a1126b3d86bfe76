source $::env(FLOW_LEVEL_DIR)/setup.tcl

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
read_extracted_parasitics
report_stage_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir]/electrical.rpt

# UTILIZATION
# Fill cells are left out. The last line gives the core that these cells would take at the target utilization,
# which is the outline for the freeze.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && [$master getName] ni $fill_cells} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
lassign [core_size $cell_area $macro_area] frozen_width frozen_height
set report [open [stage_dir]/utilization.rpt w]
foreach line [list \
    [format "cells %d area %.0f um2" $cell_count $cell_area] \
    [format "macros area %.0f um2" $macro_area] \
    [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area] \
    [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "core at %.0f%% %.2f x %.2f um, %.0f um2" [expr {100.0 * $target_utilization}] \
        $frozen_width $frozen_height [expr {$frozen_width * $frozen_height}]]] {
    puts "final: $line"
    puts $report $line
}
close $report

# VIEWS
save_stage
write_verilog [stage_dir]/$design_name.v
