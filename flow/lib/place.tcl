source $::env(FLOW_LEVEL_DIR)/setup.tcl
source $flow_root/lib/scan.tcl

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
stitch_scan_chains
buffer_ports
global_connect

# TIMED PLACEMENT
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# SYNCHRONIZERS
# The two stages of every synchronizer sit side by side with nothing between them. The first stage moves to the
# second, which lies by the logic that it feeds, buffers that placement put between them come out, and both are
# locked once legal so that later repairs cannot pull them apart.
dict for {first second} [synchronizer_pairs] {
    set data_net [[$first findITerm Q] getNet]
    set old_net [[$second findITerm D] getNet]
    if {$old_net ne $data_net} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] eq $second} {
                $iterm disconnect
                $iterm connect $data_net
            }
        }
        remove_dead_drivers $old_net
    }
    lassign [$second getLocation] x y
    $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
}

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
dict for {first second} [synchronizer_pairs] {
    $first setPlacementStatus LOCKED
    $second setPlacementStatus LOCKED
}
check_placement -verbose

report_stage_timing place
save_stage
