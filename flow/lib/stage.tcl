proc stage_dir {} {
    file mkdir $::env(FLOW_STAGE_DIR)
    return $::env(FLOW_STAGE_DIR)
}

# Core width and height that hold the given cell and macro areas at the target utilization and aspect ratio.
proc core_size {cell_area macro_area} {
    set core_area [expr {($cell_area + $macro_area) / $::target_utilization}]
    set width [expr {ceil(sqrt($core_area * $::outline_aspect) / $::site_width) * $::site_width}]
    set height [expr {ceil($width / $::outline_aspect / $::row_height) * $::row_height}]
    return [list $width $height]
}

proc save_stage {} {
    set dir [stage_dir]
    write_db $dir/$::design_name.odb
    write_def $dir/$::design_name.def
}

proc find_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} {
            lappend macros $inst
        }
    }
    return $macros
}

# Finds the one SRAM inside a wrapper instance, whatever hierarchy separator the netlist uses.
proc find_wrapper_macro {wrapper} {
    set found {}
    foreach inst [find_macros] {
        if {[regexp "^[string map {. \\.} $wrapper]\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "wrapper $wrapper holds [llength $found] SRAM macros, expected one"
    }
    return [lindex $found 0]
}

# Pairs the first stage of every synchronizer with the flop whose D pin it drives, through buffers if repair put any
# between them.
proc synchronizer_pairs {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::sync_first_stage [$inst getName]]} {
            continue
        }
        set nets [list [[$inst findITerm Q] getNet]]
        set data_pins {}
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set load [$iterm getInst]
                if {$pin eq "D"} {
                    lappend data_pins $iterm
                } elseif {$pin eq "A" && [string match *buf* [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                }
            }
        }
        if {[llength $data_pins] != 1} {
            error "synchronizer first stage [$inst getName] drives [llength $data_pins] D pins, expected one"
        }
        dict set pairs $inst [[lindex $data_pins 0] getInst]
    }
    return $pairs
}

# Removes the cells that drove a net which no longer has loads, such as the ties behind the RTL's scan outputs.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# Reports each corner twice: as sign-off times the functional mode, with scan_en held at 0, and as the flow's repairs
# see it, with scan_en free.
proc report_stage_timing {name} {
    set report [open [stage_dir]/$name.rpt w]
    set scan_enable [get_ports scan_en]
    foreach view {func free} {
        if {$view eq "func"} {
            set_case_analysis 0 $scan_enable
        }
        foreach corner [dict keys $::corners] {
            set setup [worst_slack -max -corner $corner]
            set hold [worst_slack -min -corner $corner]
            set tns [total_negative_slack -max -corner $corner]
            set line [format "%s %s %s wns %.3f tns %.3f hold %.3f" $name $view $corner $setup $tns $hold]
            puts $line
            puts $report $line
        }
        if {$view eq "func"} {
            report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
                > [stage_dir]/$name.setup.rpt
            report_checks -path_delay min -group_path_count 5 -digits 3 > [stage_dir]/$name.hold.rpt
            unset_case_analysis $scan_enable
        }
    }
    close $report
    report_design_area
}

# Copies a SPEF file with its capacitance unit multiplied by scale, which scales every capacitance in it.
proc write_corner_spef {nominal corner_file scale} {
    set input [open $nominal r]
    set output [open $corner_file w]
    set scaled 0
    for {set count 0} {$count < 100 && [gets $input line] >= 0} {incr count} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
            set scaled 1
        }
        puts $output $line
        if {$scaled} {
            break
        }
    }
    if {!$scaled} {
        close $input
        close $output
        error "$nominal has no *C_UNIT line in its header"
    }
    fcopy $input $output
    close $input
    close $output
}

# Extracts the parasitics with sign-off's rules and corners: one extraction at nominal, with each corner's capacitance
# scaled by its rc_scale, read as that corner's parasitics. The router's extractor gives about 3% more capacitance
# than sign-off's on the same rules, so the repairs that follow err on the slow side.
proc read_extracted_parasitics {} {
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal [stage_dir]/nominal.spef
    write_spef $nominal
    dict for {corner values} $::corners {
        set spef [stage_dir]/$corner.spef
        write_corner_spef $nominal $spef [dict get $values rc_scale]
        read_spef -corner $corner $spef
    }
    file delete $nominal
}
