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
    "strip capture to window" [cells u_strip_mem*.read_data_q*] [cells u_warp.u_fetch.*] \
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

# REACH
# How far each named register's signal travels to the pins it feeds, through the buffers and inverters that repair
# put on the way: the largest and the mean Manhattan distance, register to load, in micrometres. Scan data pins
# are left out, since the chains are stitched by location and carry nothing in the functional mode.
proc instance_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc load_instances {inst} {
    set loads {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $load
            }
        }
    }
    return $loads
}

set reach_classes {
    "ready register" {u_stall.ready_reg*}
    "regional enables" {u_stall.*enable_q*}
    "strip capture registers" {u_strip_mem*.read_data_q*}
}
set report [open [stage_dir]/reach.rpt w]
foreach {name pattern} $reach_classes {
    set largest 0.0
    set total 0.0
    set count 0
    set registers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        incr registers
        lassign [instance_centre $inst] x y
        foreach load [load_instances $inst] {
            lassign [instance_centre $load] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            set largest [expr {max($largest, $distance)}]
            set total [expr {$total + $distance}]
            incr count
        }
    }
    if {$registers == 0 || $count == 0} {
        error "paths: the reach class $name finds no register or no load"
    }
    set line [format "%-36s registers %d loads %d largest %.0f um mean %.0f um" $name $registers $count $largest \
        [expr {$total / $count}]]
    puts $line
    puts $report $line
}
close $report
