source $::env(FLOW_LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# An instance pin given as INSTANCE/PIN. Instance names hold '.' as their hierarchy separator, so the pin is the part
# after the last '/'.
proc find_pin {name} {
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set pin [string range $name [expr {$split + 1}] end]
    if {$split < 1 || $pin eq ""} {
        error "$name is not INSTANCE/PIN"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "$name is a supply pin"
    }
    return $iterm
}

proc find_target {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            error "$name is a supply net, and spare inputs are tied through tie cells"
        }
        return [list net $net]
    }
    if {[string first / $name] < 0} {
        error "no net $name"
    }
    return [list pin [find_pin $name]]
}

# CHANGE FILE
# Every line is read and every name found before the first edit, so a bad file leaves the database untouched.
if {![info exists ::env(FLOW_METAL_CHANGE)] || ![file isfile $::env(FLOW_METAL_CHANGE)]} {
    error "metal_change: FLOW_METAL_CHANGE must name a change file"
}
set change_file $::env(FLOW_METAL_CHANGE)
set changes {}
set faults {}
set channel [open $change_file r]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} {
        continue
    }
    if {[catch {
        switch -- "[lindex $words 0] [llength $words]" {
            "connect 3" {
                lappend changes [list connect [find_pin [lindex $words 1]] {*}[find_target [lindex $words 2]]]
            }
            "disconnect 2" {
                lappend changes [list disconnect [find_pin [lindex $words 1]]]
            }
            default {
                error "expected 'connect PIN PIN', 'connect PIN NET' or 'disconnect PIN'"
            }
        }
    } message]} {
        lappend faults "[file tail $change_file]:$line_number: $message"
    }
}
close $channel
foreach fault $faults {
    puts "metal_change: $fault"
}
if {[llength $faults] > 0} {
    error "metal_change: [llength $faults] faulty lines in $change_file, nothing changed"
}
if {[llength $changes] == 0} {
    error "metal_change: $change_file holds no edits"
}

# PLACEMENT GUARD
# Master, place and orientation of every cell, fill included, before the edits. A metal change keeps all of them.
proc placement_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

proc check_placement_kept {before step} {
    set after [placement_record]
    set faults {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend faults "removed $name"
            continue
        }
        set now [dict get $after $name]
        if {[lindex $now 0] ne [lindex $place 0]} {
            lappend faults "resized $name from [lindex $place 0] to [lindex $now 0]"
        } elseif {[lrange $now 1 end] ne [lrange $place 1 end]} {
            lappend faults "moved $name from [lrange $place 1 end] to [lrange $now 1 end]"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend faults "added $name ([lindex $place 0])"
        }
    }
    foreach fault [lrange $faults 0 19] {
        puts "metal_change: $fault"
    }
    if {[llength $faults] > 0} {
        error "metal_change: $step changed [llength $faults] cells, and a metal change adds, removes, moves and resizes none"
    }
    puts "metal_change: $step kept all [dict size $after] cells in place"
}

# A hash of each net's wire, to find the nets whose wires the router changed.
proc wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set hash 0
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
            set hash [expr {($hash * 31 + [$wire getOpcode $index] * 7 + [$wire getData $index]) & 0xffffffff}]
        }
        dict set signatures [$net getName] [list $length $hash]
    }
    return $signatures
}

set placement_before [placement_record]
set wires_before [wire_signatures]
set wiring_faults_before [check_wiring]

# EDITS
# Dont-touch is lifted from the named pin's cell and from its old and new nets for the one edit, and set again at once.
proc move_pin {iterm net} {
    set objects [list [$iterm getInst]]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    if {$net ne ""} {
        lappend objects $net
    }
    set kept {}
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    $iterm disconnect
    if {$net ne ""} {
        $iterm connect $net
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

global_route -start_incremental
set touched {}
set named_pins {}
foreach change $changes {
    lassign $change command pin kind target
    set old [$pin getNet]
    lappend named_pins $pin
    if {$command eq "disconnect"} {
        if {$old eq "NULL"} {
            error "metal_change: [pin_name $pin] is on no net"
        }
        move_pin $pin ""
        dict set touched [$old getName] $old
        puts "metal_change: disconnect [pin_name $pin] from [$old getName]"
        continue
    }

    set net $target
    if {$kind eq "pin"} {
        lappend named_pins $target
        set net [$target getNet]
        if {$net eq "NULL"} {
            set name "[[$target getInst] getName]_[[$target getMTerm] getName]"
            set net [odb::dbNet_create $block $name]
            if {$net eq "NULL"} {
                error "metal_change: a net named $name exists already"
            }
            move_pin $target $net
        }
    }
    if {$old eq $net} {
        error "metal_change: [pin_name $pin] is on [$net getName] already"
    }
    move_pin $pin $net
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
    }
    dict set touched [$net getName] $net
    puts "metal_change: connect [pin_name $pin] from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# CONNECTION CHECKS
# Each touched net keeps at most one driver, a net with loads keeps its driver, and no named input is left open.
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        switch -- [$iterm getIoType] {
            OUTPUT - INOUT { incr drivers }
            INPUT { incr loads }
        }
    }
    foreach bterm [$net getBTerms] {
        switch -- [$bterm getIoType] {
            INPUT - INOUT { incr drivers }
            OUTPUT { incr loads }
        }
    }
    if {$drivers > 1} {
        error "metal_change: net $name has $drivers drivers after the edits"
    }
    if {$loads > 0 && $drivers == 0} {
        error "metal_change: net $name has $loads loads and no driver after the edits"
    }
}
foreach pin $named_pins {
    if {[$pin getIoType] eq "INPUT" && [$pin getNet] eq "NULL"} {
        error "metal_change: input [pin_name $pin] is left on no net"
    }
}

# UNROUTE
# Only the touched nets lose their wires, and the incremental session routes them again on global routes. A net left
# with one pin also loses its guides, which would otherwise stand as an unrouted net.
proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set rerouted {}
set unrouted {}
dict for {name net} $touched {
    if {[pin_count $net] > 1} {
        lappend rerouted $name
    } else {
        $net clearGuides
        lappend unrouted $name
    }
}
set rerouted [lsort $rerouted]
set unrouted [lsort $unrouted]
check_placement_kept $placement_before "the edits"

# DETAILED ROUTE
# Antennas are cured by metal bridges alone, a change of layer, because a new diode or repeater is a new cell.
detailed_route -output_drc [stage_dir]/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -bridge_antennas
check_placement_kept $placement_before "the route"

# REROUTED NETS
set wires_after [wire_signatures]
set moved {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    if {[dict exists $touched $name]} {
        continue
    }
    if {![dict exists $wires_before $name] || ![dict exists $wires_after $name] ||
        [dict get $wires_before $name] ne [dict get $wires_after $name]} {
        lappend moved $name
    }
}
set report [open [stage_dir]/rerouted.txt w]
foreach {kind names} [list rerouted $rerouted unrouted $unrouted moved $moved] {
    foreach name $names {
        puts $report "$kind $name"
    }
}
close $report

# ROUTING CHECKS
# A touched net of two or more pins must have wire, and the wiring may gain no open or dead end.
foreach name $rerouted {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "metal_change: net $name has no wire after the route"
    }
}
set wiring_faults [check_wiring]
if {$wiring_faults > $wiring_faults_before} {
    error "metal_change: the wiring has $wiring_faults faults after the change, against $wiring_faults_before before"
}
set antenna_violations [check_antennas -report_file [stage_dir]/antenna.rpt]
if {$antenna_violations > 0} {
    error "metal_change: $antenna_violations antenna violations; mend them by a change of layer or a spare diode"
}
set channel [open [stage_dir]/route_drc.rpt r]
set route_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
drt::check_drc -output_file [stage_dir]/drc.rpt
set markers [$block findMarkerCategory DRC]
set drc_violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
if {$route_violations > 0 || $drc_violations > 0} {
    error "metal_change: DRC violations, $route_violations left by the route and $drc_violations in a check of the whole layout"
}
puts "metal_change: antenna violations 0, DRC violations 0, wiring faults $wiring_faults (before $wiring_faults_before)"

# TIMING
read_extracted_parasitics
report_stage_timing metal_change
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir]/electrical.rpt
set channel [open [stage_dir]/electrical.rpt r]
puts "metal_change: [regexp -all -line {^.*\S} [read $channel]] lines of electrical violators"
close $channel

# VIEWS
save_stage
write_verilog [stage_dir]/$design_name.v

puts "metal_change: rerouted [llength $rerouted] nets: [join $rerouted { }]"
puts "metal_change: unrouted [llength $unrouted] nets left with one pin: [join $unrouted { }]"
puts "metal_change: the router moved the wires of [llength $moved] other nets to make way: [join [lrange $moved 0 19] { }]"
