set views $::env(FLOW_VIEWS)
file mkdir $views
set step $::env(FLOW_VIEW_STEP)

# PARASITICS
# The SPEF files are extracted as sign-off extracts its own: by OpenRCX in OpenROAD on the final DEF, with the kit's
# rules and the cut resistances of the kit's technology LEF, once at nominal, and written once a corner with the
# capacitance unit scaled. The router's extractor read 2.8% more capacitance on the same rules, and none of its
# engines matched sign-off's values net by net.
if {$step eq "parasitics"} {
    set flow_root [file dirname [file dirname [file normalize [info script]]]]
    source $::env(FLOW_LEVEL_DIR)/settings.tcl
    source $flow_root/lib/stage.tcl
    set_thread_count $::env(FLOW_THREADS)

    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $::env(FLOW_VIEW_DEF)

    # Cut resistances
    set kit_db [odb::dbDatabase_create]
    odb::read_lef $kit_db $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
    foreach cut [[$kit_db getTech] getLayers] {
        if {[$cut getType] ne "CUT"} {
            continue
        }
        set layer [[ord::get_db_tech] findLayer [$cut getName]]
        if {$layer eq "NULL"} {
            error "views: the layout has no cut layer [$cut getName]"
        }
        $layer setResistance [$cut getResistance]
        puts [format "views: %s %.2f ohm" [$cut getName] [$cut getResistance]]
    }
    odb::dbDatabase_destroy $kit_db

    # Extraction at nominal
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef [stage_dir]/nominal.spef
    dict for {corner values} $corners {
        write_corner_spef [stage_dir]/nominal.spef $views/${design_name}_$corner.spef [dict get $values rc_scale]
    }
    file delete [stage_dir]/nominal.spef
    exit
}

source $::env(FLOW_LEVEL_DIR)/setup.tcl

# ABSTRACT
# Every layer that carries metal is blocked over the whole die, and the chip reaches the block at its pins only.
if {$step eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
    exit
}

# TIMING MODEL
# One corner and one mode a session, because with several corners loaded every model takes the slow clock-to-output.
# The constraints come without driving cells, which the model would otherwise count into every arc.
if {$step eq "model"} {
    set corner [lindex [dict keys $corners] 0]
    set mode $::env(FLOW_VIEW_MODE)
    read_spef -corner $corner $views/${design_name}_$corner.spef
    read_sdc $::env(FLOW_SDC)
    set model_mode $mode
    source [file join [file dirname $flow_root] constraints windward_models.sdc]

    set line [format "model %s %s wns %.3f tns %.3f hold %.3f" $mode $corner [worst_slack -max] \
        [total_negative_slack -max] [worst_slack -min]]
    puts $line
    set report [open [stage_dir]/model_${mode}_$corner.rpt w]
    puts $report $line
    close $report

    write_timing_model -corner $corner -library_name ${design_name}_${mode}_$corner \
        $views/${design_name}_${mode}_$corner.lib
    exit
}

# CONSTRAINTS OF A MODE
# The constraints are read once the parasitics are known, because their port delays count from this layout's mean
# clock arrival, and are written flat with that arrival resolved. The driving cells lose the library that the writer
# names, so that the file serves both corners.
if {$step eq "constraints"} {
    set mode $::env(FLOW_VIEW_MODE)
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $views/${design_name}_$corner.spef
    }
    read_sdc $::env(FLOW_SDC)

    set report [open [stage_dir]/$mode.rpt w]
    foreach corner [dict keys $corners] {
        set line [format "%s %s wns %.3f tns %.3f hold %.3f" $mode $corner [worst_slack -max -corner $corner] \
            [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
        puts $line
        puts $report $line
    }
    close $report

    set written [stage_dir]/$mode.sdc
    write_sdc -digits 4 $written
    set input [open $written r]
    set text [read $input]
    close $input
    set output [open $views/${design_name}_$mode.sdc w]
    puts -nonewline $output [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $output
    exit
}

error "views: unknown step $step"
