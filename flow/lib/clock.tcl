# EARLY MACRO CLOCKS
# A read takes up to 5.5 ns of the 6.45 ns cycle, so every SRAM is clocked about 0.4 ns ahead of its own capture
# register. Each macro clock pin moves up its own branch of the tree to the net whose arrival lies nearest that target.
proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc capture_arrival {macro} {
    regsub {[./][^./]+$} [$macro getName] {} wrapper
    set arrivals {}
    foreach inst [[[ord::get_db_block] findGroup capture_$wrapper] getInsts] {
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend arrivals [pin_arrival [$inst getName]/CLK]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc advance_macro_clocks {advance} {
    foreach macro [find_macros] {
        set target [expr {[capture_arrival $macro] - $advance}]
        set clock_pin [$macro findITerm A_CLK]
        set net [$clock_pin getNet]
        set best_net $net
        set best_error [expr {abs([pin_arrival [$macro getName]/A_CLK] - $target)}]
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            if {abs($arrival - $target) < $best_error} {
                set best_net $net
                set best_error [expr {abs($arrival - $target)}]
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        set old_net [$clock_pin getNet]
        if {$best_net ne $old_net} {
            $clock_pin disconnect
            $clock_pin connect $best_net
            remove_dead_drivers $old_net
        }
        puts [format "clock: %s on %s, arrival %.3f ns, capture register %.3f ns" [$macro getName] [$best_net getName] \
            [pin_arrival [$macro getName]/A_CLK] [capture_arrival $macro]]
    }
}

# The same move, judged by the arrival at the macro pin itself once it hangs on each candidate net, with the wire to
# it estimated. A net high in a wide tree can have a driver on time and a long wire to the macro, which left one
# macro clocked after its capture register. Only drivers within reach (um) of the clock pin are candidates, because
# a longer wire breaks the macro's clock slew limit, and the clock port's own net never is.
proc advance_macro_clocks_measured {advance reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach macro [find_macros] {
        set name [$macro getName]
        set target [expr {[capture_arrival $macro] - $advance}]
        set clock_pin [$macro findITerm A_CLK]
        set old_net [$clock_pin getNet]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set candidates {}
        set net $old_net
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            if {$net eq $old_net || abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $reach * $dbu} {
                lappend candidates $net
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        set best_net $old_net
        set best_error ""
        foreach net $candidates {
            if {[$clock_pin getNet] ne $net} {
                $clock_pin disconnect
                $clock_pin connect $net
            }
            estimate_parasitics -placement
            set error [expr {abs([pin_arrival $name/A_CLK] - $target)}]
            if {$best_error eq "" || $error < $best_error} {
                set best_net $net
                set best_error $error
            }
        }
        if {[$clock_pin getNet] ne $best_net} {
            $clock_pin disconnect
            $clock_pin connect $best_net
        }
        if {$best_net ne $old_net} {
            remove_dead_drivers $old_net
        }
        estimate_parasitics -placement
        puts [format "clock: %s on %s, arrival %.3f ns, capture register %.3f ns" $name [$best_net getName] \
            [pin_arrival $name/A_CLK] [capture_arrival $macro]]
    }
}

# CLOCK TREE REPORT
# Late arrivals are those of the slow corner and early ones those of the fast corner, each with its derate. The SRAMs
# stand on lines of their own, because they are clocked early on purpose. The registers on port paths are compared
# with the clock's mean arrival, which the port budgets count from.
proc write_clock_tree_report {path} {
    estimate_parasitics -placement
    set port_inputs [all_inputs -no_clocks]
    foreach port [get_ports {scan_en test_mode rst_n ring_rst_n}] {
        set port_inputs [lsearch -all -inline -not -exact $port_inputs $port]
    }
    set port_registers {}
    foreach instance [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set port_registers [get_full_name $instance] 1
    }

    set report [open $path w]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set arrivals {late {} early {}}
        set port_arrivals {late {} early {}}
        set macro_lines {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set instance [get_full_name [get_property $pin instance]]
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {[get_property [get_property $pin instance] ref_name] in $::sram_masters} {
                lappend macro_lines [format "macro %s clock %s late %.3f early %.3f" $instance $clock $late $early]
                continue
            }
            dict lappend arrivals late $late
            dict lappend arrivals early $early
            if {[dict exists $port_registers $instance]} {
                dict lappend port_arrivals late $late
                dict lappend port_arrivals early $early
            }
        }
        foreach kind {late early} {
            set values [lsort -real [dict get $arrivals $kind]]
            set count [llength $values]
            if {$count == 0} {
                puts $report "clock $clock arrival $kind registers 0"
                continue
            }
            set low [lindex $values 0]
            set high [lindex $values end]
            set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
            puts $report [format "clock %s arrival %s registers %d insertion_min %.3f insertion_mean %.3f\
                insertion_max %.3f skew %.3f" $clock $kind $count $low $mean $high [expr {$high - $low}]]
            set ports [lsort -real [dict get $port_arrivals $kind]]
            if {[llength $ports] > 0} {
                puts $report [format "ports %s arrival %s registers %d from_mean %.3f %.3f" $clock $kind [llength $ports] \
                    [expr {[lindex $ports 0] - $mean}] [expr {[lindex $ports end] - $mean}]]
            }
        }
        foreach line $macro_lines {
            puts $report $line
        }
    }
    close $report
}
