source $::env(FLOW_LEVEL_DIR)/setup.tcl

# PATH CLASSES
# The worst setup path of each class that the lane count stretches, on a stage's database, in the functional mode
# with scan_en held at 0 as sign-off times it. Each class names its start and end registers or pins.
set scan_enable [get_ports scan_en]
set_case_analysis 0 $scan_enable
if {[info exists ::env(FLOW_CLOCK_TREE_BUILT)]} {
    read_extracted_parasitics
} else {
    estimate_parasitics -placement
}

proc cells {pattern} {
    return [get_cells -quiet $pattern]
}

proc macro_pins {name} {
    set pins {}
    foreach macro [find_macros] {
        lappend pins {*}[get_pins -quiet [$macro getName]/$name]
    }
    return $pins
}

set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gate_enables {*}[get_pins [$inst getName]/GATE]
    }
}

set classes [list \
    "window to lane select" [cells u_warp.u_fetch.*] [cells u_warp.g_lane*] \
    "lane select to blend" [cells u_warp.g_lane*] [cells u_warp.g_lane*] \
    "miss prediction" [all_registers] [get_pins -quiet u_warp.u_fetch.miss_q*/D] \
    "ready to regional enables" [cells u_stall.ready_reg*] [cells u_stall.*enable_q*] \
    "regional enables to clock gates" [cells u_stall.*enable_q*] $gate_enables \
    "regional enables to macro enables" [cells u_stall.*enable_q*] [macro_pins A_MEN] \
    "regional enables to registers" [cells u_stall.*enable_q*] [all_registers -data_pins] \
    "apply pulse to dose lanes" [cells u_warp.apply_q*] [cells u_dose.g_lane*] \
    "blend flags to dose lanes" [cells u_warp.blend_*] [cells u_dose.g_lane*] \
    "apply registers to lanes" [cells u_seq.*apply*] [all_registers -data_pins] \
    "macro read to capture" [find_macros] [all_registers -data_pins] \
    "every path" [all_registers] [all_registers -data_pins] \
]

set report [open [stage_dir]/paths.rpt w]
foreach {name from to} $classes {
    if {[llength $from] == 0 || [llength $to] == 0} {
        error "paths: the class $name finds no start or no end"
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        set line [format "%-36s no path" $name]
    } else {
        set path [lindex $paths 0]
        set line [format "%-36s slack %7.3f  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property [get_property $path startpoint] instance]] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $line
    puts $report $line
}
close $report
