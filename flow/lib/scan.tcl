# SWAP
# The database cannot swap a master for one with more pins, so each flop is rebuilt as a scan flop under its own name.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $::scan_enable_port] getNet]
    set swaps [dict create {*}$::scan_cells]
    set count 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $swaps $old_master]} {
            continue
        }
        set name [$inst getName]
        set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $swaps $old_master]] scan_swap_$count]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_inst findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr count
    }
    puts "scan: $count flops swapped"
}

# CLOCK DOMAINS
# A flop's domain is the clock port reached by walking back from its clock pin through buffers, inverters and gates.
proc clock_port_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# STITCH
# Each clock domain is cut into horizontal strips that hold equal numbers of flops, one strip a chain. A chain runs east
# through the upper half of its strip and back west through the lower half, so that both its ends lie at the west end,
# near the north pin window. The second stage of every synchronizer follows its first stage, so that no chain ends on
# a first stage and a first stage drives nothing but its second stage.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set scan_masters [dict values [dict create {*}$::scan_cells]]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            set port [clock_port_of $inst]
            if {![dict exists $::scan_chains $port]} {
                error "scan: [$inst getName] is clocked from '$port', which has no chains"
            }
            dict lappend flops $port $inst
        }
    }

    set second_of [synchronizer_pairs]
    set second_stages [dict values $second_of]

    set report [open [stage_dir]/scan_chains.rpt w]
    dict for {port domain_flops} $flops {
        set units {}
        foreach inst $domain_flops {
            if {$inst in $second_stages} {
                continue
            }
            set unit [list $inst]
            if {[dict exists $second_of $inst]} {
                lappend unit [dict get $second_of $inst]
            }
            lassign [$inst getLocation] x y
            lappend units [list $x $y $unit]
        }
        set units [lsort -integer -decreasing -index 1 $units]

        lassign [dict get $::scan_chains $port] first last
        set chain_count [expr {$last - $first + 1}]
        set total [llength $domain_flops]
        set placed 0
        for {set chain $first} {$chain <= $last} {incr chain} {
            set target [expr {int(round(double($total) * ($chain - $first + 1) / $chain_count))}]
            set strip {}
            while {[llength $units] > 0 && ($placed < $target || [llength $strip] == 0)} {
                set units [lassign $units unit]
                lappend strip $unit
                incr placed [llength [lindex $unit 2]]
            }
            set middle [lindex [lsort -integer [lmap unit $strip {lindex $unit 1}]] [expr {[llength $strip] / 2}]]
            set upper [lsort -integer -index 0 [lmap unit $strip {if {[lindex $unit 1] >= $middle} {set unit} else continue}]]
            set lower [lsort -integer -decreasing -index 0 \
                [lmap unit $strip {if {[lindex $unit 1] < $middle} {set unit} else continue}]]
            set members {}
            foreach unit [concat $upper $lower] {
                lappend members {*}[lindex $unit 2]
            }

            set scan_in [$block findBTerm "$::scan_in_port\[$chain\]"]
            set net [$scan_in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$::scan_in_port\[$chain\]"]
                $scan_in connect $net
            }
            foreach inst $members {
                set scan_data [$inst findITerm SCD]
                if {[$scan_data getNet] ne "NULL"} {
                    $scan_data disconnect
                }
                $scan_data connect $net
                set net [output_net $inst]
            }
            set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
            set old [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $net
            if {$old ne "NULL"} {
                remove_dead_drivers $old
            }
            puts $report "chain $chain $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
        }
    }
    close $report
}
