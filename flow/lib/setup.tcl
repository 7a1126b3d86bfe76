source $flow_root/lib/stage.tcl

# The make variable FLOW_THREADS wins over the thread count on the tool's command line.
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

# LIBRARIES
# A hand-off view is written with one corner loaded, because with several the timing model takes the slow corner's
# clock-to-output times at every corner.
# Sign-off also times the functional mode at the typical corner. The layout is not optimized for it, so that corner
# is loaded only in a session that names it.
set session_corners [dict merge {typ {lib typ_1p20V_25C sram_lib typ_1p20V_25C rc_scale 1.00}} $corners]
if {[info exists ::env(FLOW_CORNER)]} {
    set corners [dict create $::env(FLOW_CORNER) [dict get $session_corners $::env(FLOW_CORNER)]]
}
# FLOW_LIBERTY names the revision: kit (the flow's) or platform (sign-off's, which the views take by default).
proc find_liberty {name} {
    set revision [expr {[info exists ::env(FLOW_VIEWS)] ? "platform" : "kit"}]
    if {[info exists ::env(FLOW_LIBERTY)]} {
        set revision $::env(FLOW_LIBERTY)
    }
    set folders [dict get [list kit $::flow_liberty_dirs platform $::view_liberty_dirs] $revision]
    foreach folder $folders {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "no Liberty file $name in $folders"
}

define_corners {*}[dict keys $corners]
dict for {corner values} $corners {
    read_liberty -corner $corner [find_liberty sg13g2_stdcell_[dict get $values lib].lib]
    foreach master $sram_masters {
        read_liberty -corner $corner [find_liberty ${master}_[dict get $values sram_lib].lib]
    }
}

# DESIGN
if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_name
}

# CONSTRAINTS
# The flow times the functional mode with scan_en left free, so that hold repair also sees the shift paths. test_mode
# stays at 0, because its reset bypass is timed at the shift period, and at the core period it held setup repair on
# paths that do not exist. Hold repair aims at a wider margin at the SRAM inputs, which the kit's macro models need.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    foreach macro [find_macros] {
        set_clock_uncertainty -hold $::sram_hold_uncertainty [get_pins [$macro getName]/A_CLK]
    }
}

if {[info exists ::env(FLOW_CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
# A hand-off view or a timing report reads its constraints itself, once its parasitics are known.
if {![info exists ::env(FLOW_VIEWS)] && ![info exists ::env(FLOW_SPEF)]} {
    read_constraints
}

# PARASITICS
dict for {corner values} $corners {
    set scale [dict get $values rc_scale]
    foreach {layer resistance capacitance} {
        Metal1 8.54576e-03 1e-10
        Metal2 2.53519e-03 1.69121e-04
        Metal3 1.54329e-03 1.82832e-04
        Metal4 6.31424e-04 1.66454e-04
        Metal5 6.84051e-04 8.57431e-05
    } {
        set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 2.0e-3
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 0.4e-3
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-03 * $scale}] -capacitance [expr {1.73072e-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-03 * $scale}] -capacitance [expr {1.44812e-04 * $scale}]
}

# LAYERS AND CELLS
# The routing layers need tracks, so a run that starts from the netlist sets them after the floorplan has made them.
proc set_layer_settings {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    dict for {layer adjustment} $::layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layer_settings
}
set_dont_use $dont_use_cells
