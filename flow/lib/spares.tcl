# SPARE CELLS
# Clusters of one fixed mix stand on a grid over the middle band, with one more beside the register file. Every
# input is tied through a tie cell of the cluster and every output is open, so a later metal change can use any of
# them. The flops take their clock, reset and scan enable here and their scan input from the chain stitching, so a
# metal change touches no chain and no tree.
proc spare_cell_list {cluster flop_kinds} {
    set cells {}
    foreach {kind master count} $::spare_mix {
        if {$kind eq "flop"} {
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${cluster}_${kind}_$index $master $kind]
        }
    }
    foreach {kind clock} $flop_kinds {
        for {set index 0} {$index < $::spare_flops} {incr index} {
            lappend cells [list spare_${cluster}_${kind}_$index $::spare_flop_master $kind $clock]
        }
    }
    return $cells
}

# Inputs that a spare leaves to the cluster's ties: every input of a gate, and the data input of a flop.
proc spare_tied_pins {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set name [$mterm getName]
        if {$master_name eq $::spare_flop_master && $name ne "D"} {
            continue
        }
        if {$master_name eq $::spare_diode_master} {
            continue
        }
        lappend pins $name
    }
    return $pins
}

# The row that holds a cell of this width at (x, y), in microns, or an empty string.
proc spare_row_at {x y width} {
    global dbu
    set x0 [expr {round($x * $dbu)}]
    set x1 [expr {round(($x + $width) * $dbu)}]
    set y0 [expr {round($y * $dbu)}]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return ""
}

# Packs the cells west to east in rows of the cluster width, from the south-west corner (x, y). Returns the list of
# {cell x y row}, or an empty list where a cell would leave the standard-cell rows or overlap a placed cell.
proc spare_layout {cells x y} {
    global dbu row_height spare_cluster_width
    set places {}
    set row_x $x
    set row_y $y
    foreach cell $cells {
        set master [[ord::get_db] findMaster [lindex $cell 1]]
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$row_x + $width > $x + $spare_cluster_width && $row_x > $x} {
            set row_x $x
            set row_y [expr {$row_y + $row_height}]
        }
        set row [spare_row_at $row_x $row_y $width]
        if {$row eq ""} {
            return {}
        }
        lappend places [list $cell $row_x $row_y $row]
        set row_x [expr {$row_x + $width}]
    }
    set x1 [expr {round(($x + $spare_cluster_width) * $dbu)}]
    set y1 [expr {round(($row_y + $row_height) * $dbu)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > round($x * $dbu) && [$box yMin] < $y1 && [$box yMax] > round($y * $dbu)} {
            return {}
        }
    }
    return $places
}

proc spare_reset_net {clock} {
    set pattern [dict get $::spare_reset_references $clock]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set net [[$inst findITerm RESET_B] getNet]
            if {$net eq "NULL"} {
                error "spares: the reset reference [$inst getName] has no reset"
            }
            return $net
        }
    }
    error "spares: no register matches the reset reference $pattern of $clock"
}

proc fix_spare_cell {inst x y row} {
    global dbu
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
}

# Builds one cluster near (x, y) and returns its cell count. The cluster moves west, then east, by its own width
# until it lies wholly on free rows.
proc make_spare_cluster {cluster x y flop_kinds extra_cells} {
    global dbu site_width row_height core_left core_bottom spare_cluster_width spare_tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells [spare_cell_list $cluster $flop_kinds]

    set tied {}
    foreach cell $cells {
        foreach pin [spare_tied_pins [lindex $cell 1]] {
            lappend tied [list [lindex $cell 0] $pin]
        }
    }
    set tie_count [expr {([llength $tied] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set ties {}
    for {set index 0} {$index < $tie_count} {incr index} {
        lappend ties [list spare_${cluster}_tie_$index $::spare_tie_master tie]
    }
    set all [concat $ties $cells $extra_cells]

    set places {}
    foreach step {0 -1 1 -2 2 -3 3} {
        set try_x [expr {$core_left + round(($x + $step * $spare_cluster_width - $core_left) / $site_width) * $site_width}]
        set try_y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
        set places [spare_layout $all $try_x $try_y]
        if {[llength $places] > 0} {
            break
        }
    }
    if {[llength $places] == 0} {
        error "spares: no free rows for cluster $cluster near ($x, $y)"
    }

    foreach place $places {
        lassign $place cell cell_x cell_y row
        lassign $cell name master_name kind clock
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        }
        fix_spare_cell $inst $cell_x $cell_y $row
        if {$kind in [dict keys $flop_kinds]} {
            [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            [$inst findITerm RESET_B] connect [spare_reset_net $clock]
            [$inst findITerm SCE] connect [[$block findBTerm $::scan_enable_port] getNet]
        }
    }

    set index 0
    foreach pin $tied {
        set tie [expr {$index / $spare_tie_fanout}]
        set net [$block findNet spare_${cluster}_tie_${tie}_out]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block spare_${cluster}_tie_${tie}_out]
            [[$block findInst spare_${cluster}_tie_$tie] findITerm $::spare_tie_pin] connect $net
        }
        [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $net
        incr index
    }

    # The flops stay open to the chain stitching and the clock tree. Repair leaves the rest alone.
    foreach place $places {
        lassign [lindex $place 0] name master_name kind
        if {$kind ni [dict keys $flop_kinds]} {
            [$block findInst $name] setDoNotTouch 1
        }
    }
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        [$block findNet spare_${cluster}_tie_${tie}_out] setDoNotTouch 1
    }
    return [llength $places]
}

proc place_spare_clusters {} {
    global core_left core_right core_bottom core_top dbu spare_pitch_x spare_band_rows macro_halo_y
    set block [ord::get_db_block]

    # Middle band, between the tops of the south macros and the bottoms of the north macros
    set band_bottom $core_bottom
    set band_top $core_top
    set middle [expr {($core_bottom + $core_top) / 2.0}]
    foreach inst [find_macros] {
        set box [$inst getBBox]
        set low [expr {[$box yMin] / double($dbu)}]
        set high [expr {[$box yMax] / double($dbu)}]
        if {$high < $middle} {
            set band_bottom [expr {max($band_bottom, $high + $macro_halo_y)}]
        } elseif {$low > $middle} {
            set band_top [expr {min($band_top, $low - $macro_halo_y)}]
        }
    }

    # Register file and ring node, with the revision tie pairs beside them
    set extra {}
    foreach inst [$block getInsts] {
        if {[string match $::revision_tie_pattern [$inst getName]]} {
            lappend extra [list [$inst getName] [[$inst getMaster] getName] revision]
        }
    }
    if {[llength $extra] != 16} {
        error "spares: found [llength $extra] revision tie cells, expected 16"
    }
    set extra [lsort -index 0 $extra]
    foreach inst [$block getInsts] {
        if {[string match $::revision_tie_pattern [$inst getName]] || [string match $::revision_gate_pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match $::revision_tie_pattern [$inst getName]]} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
    lassign $::spare_register_cluster x y
    set total [make_spare_cluster regs $x $y {flop clk ring_flop ring_clk} $extra]
    set clusters 1

    # Grid
    set columns [expr {max(1, round(($core_right - $core_left) / $spare_pitch_x))}]
    set pitch_x [expr {($core_right - $core_left) / $columns}]
    set pitch_y [expr {($band_top - $band_bottom) / $spare_band_rows}]
    for {set row 0} {$row < $spare_band_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_left + ($column + 0.5) * $pitch_x - $::spare_cluster_width / 2.0}]
            set y [expr {$band_bottom + ($row + 0.5) * $pitch_y}]
            incr total [make_spare_cluster r${row}c$column $x $y {flop clk} {}]
            incr clusters
        }
    }
    puts [format "spares: %d clusters, %d cells with the revision ties, grid %.1f x %.1f um in a band of %.1f to %.1f um" \
        $clusters $total $pitch_x $pitch_y $band_bottom $band_top]
}
