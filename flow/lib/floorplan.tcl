# MACRO ROWS
# Places one row of macros and pin windows along a long edge of the core. An item goes west to east from the core's
# west edge unless macro_anchor names it: an east item stands flush with the core's east edge, after the east items
# that follow it, and a centre item is centred on the core. Returns each window's west and east x.
proc place_macro_row {row edge orientation} {
    global core_left core_right core_bottom core_top macro_gap pin_window_width site_width dbu
    set anchors [expr {[info exists ::macro_anchor] ? $::macro_anchor : {}}]
    set anchor_of {}
    foreach item $row {
        dict set anchor_of $item [expr {[dict exists $anchors $item] ? [dict get $anchors $item] : "west"}]
    }

    # East items, from the core's east edge inwards
    set east_x $core_right
    set east_edge $core_right
    foreach item [lreverse $row] {
        if {[dict get $anchor_of $item] ne "east"} {
            continue
        }
        if {[string match *_window $item]} {
            error "window $item cannot stand at the east edge"
        }
        set inst [find_wrapper_macro $item]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set x [expr {floor(($east_x - $width) / $site_width) * $site_width}]
        dict set east_places $item $x
        set east_edge $x
        set east_x [expr {$x - $macro_gap}]
    }

    set x $core_left
    set windows {}
    foreach item $row {
        set anchor [dict get $anchor_of $item]
        if {$anchor eq "east"} {
            set x [dict get $east_places $item]
        } elseif {$anchor eq "centre"} {
            if {![string match *_window $item]} {
                error "only a pin window can be centred, not $item"
            }
            set centre [expr {round(($core_left + $core_right) / 2.0 / $site_width) * $site_width}]
            set west [expr {$centre - $pin_window_width / 2.0}]
            if {$west < $x} {
                error "the $edge row reaches [expr {$x - $macro_gap}] um, past the west end of the centred $item"
            }
            set x $west
        }
        if {[string match *_window $item]} {
            dict set windows $item [list $x [expr {$x + $pin_window_width}]]
            set x [expr {$x + $pin_window_width + $macro_gap}]
            continue
        }
        set x [expr {ceil($x / $site_width) * $site_width}]
        set inst [find_wrapper_macro $item]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$anchor ne "east" && $x + $width > $east_edge} {
            error "$item ends at [expr {$x + $width}] um, past the east items of the $edge row at $east_edge um"
        }
        set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $macro_gap}]
    }
    if {$x - $macro_gap > $core_right} {
        error "the $edge macro row ends at [expr {$x - $macro_gap}] um, past the core's east edge at $core_right um"
    }
    return $windows
}

# BAND MACRO
# Flush with the east edge, half-way up the band, under the strip banks and beside the warp.
proc place_band_macro {wrapper} {
    global core_right core_bottom core_height site_width row_height dbu
    set inst [find_wrapper_macro $wrapper]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {floor(($core_right - $width) / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($core_height - $height) / 2.0 / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# CAPTURE REGIONS
# Each macro's read capture register is fenced into a strip of rows along the macro's pin edge, because the read
# leaves only about 0.3 ns of the cycle for the wire to the register.
proc capture_members {wrapper} {
    set members {}
    set prefix [string map {. \\.} $wrapper]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^$prefix\[./\]" [$inst getName]]} {
            continue
        }
        if {[string match $::capture_pattern [string range [$inst getName] [string length $wrapper]+1 end]]} {
            lappend members $inst
        }
    }
    return $members
}

proc fence_capture_registers {wrappers} {
    global core_bottom macro_halo_y row_height capture_rows dbu
    set block [ord::get_db_block]
    foreach wrapper $wrappers {
        if {[string match *_window $wrapper]} {
            continue
        }
        set macro [find_wrapper_macro $wrapper]
        set box [$macro getBBox]
        set macro_bottom [expr {[$box yMin] / double($dbu) - $macro_halo_y - $core_bottom}]
        set macro_top [expr {[$box yMax] / double($dbu) + $macro_halo_y - $core_bottom}]
        if {[$macro getOrient] eq "MX"} {
            set lower [expr {$core_bottom + ceil($macro_top / $row_height) * $row_height}]
            set upper [expr {$lower + $capture_rows * $row_height}]
        } else {
            set upper [expr {$core_bottom + floor($macro_bottom / $row_height) * $row_height}]
            set lower [expr {$upper - $capture_rows * $row_height}]
        }
        set members [capture_members $wrapper]
        if {[llength $members] == 0} {
            error "no capture register found in $wrapper"
        }
        set region [odb::dbRegion_create $block capture_$wrapper]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [$box xMin] [expr {round($lower * $dbu)}] [$box xMax] [expr {round($upper * $dbu)}]
        set group [odb::dbGroup_create $region capture_$wrapper]
        foreach inst $members {
            $group addInst $inst
        }
        puts "floorplan: capture_$wrapper holds [llength $members] cells"
    }
}

# PINS
# Each window's slots come from the pin order file, spread evenly over the window on the track grid of their layer.
proc read_pin_order {path} {
    set order {}
    set input [open $path r]
    while {[gets $input line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line side layer port
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $port -> bus low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict lappend order $side [list $layer "$bus\[$bit\]"]
            }
        } else {
            dict lappend order $side [list $layer $port]
        }
    }
    close $input
    return $order
}

proc place_pins {windows} {
    global pin_order_file track_pitch_x pin_min_pitch core_top core_margin_y pin_size design_name
    set block [ord::get_db_block]
    set pin_order [read_pin_order $pin_order_file]
    set listed {}
    foreach side [dict keys $pin_order] {
        lassign [dict get $windows ${side}_window] west east
        set slots [dict get $pin_order $side]
        set pitch [expr {floor(($east - $west) / [llength $slots] / $track_pitch_x) * $track_pitch_x}]
        if {$pitch < $pin_min_pitch} {
            error "the $side window holds [llength $slots] pin slots, closer than $pin_min_pitch um"
        }
        set first [expr {round(($west + $east - ([llength $slots] - 1) * $pitch) / 2.0 / $track_pitch_x) * $track_pitch_x}]
        set y [expr {$side eq "north" ? $core_top + $core_margin_y : 0.0}]
        foreach slot $slots {
            lassign $slot layer port
            if {$port ne "-"} {
                if {[$block findBTerm $port] eq "NULL"} {
                    error "the pin order file names $port, which is no port of $design_name"
                }
                place_pin -pin_name $port -layer $layer -location [list $first $y] -pin_size $pin_size \
                    -force_to_die_boundary
                lappend listed $port
            }
            set first [expr {$first + $pitch}]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
            error "port [$bterm getName] is missing from the pin order file"
        }
    }
}
