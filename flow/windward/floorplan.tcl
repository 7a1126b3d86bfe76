source [file join [file dirname [info script]] setup.tcl]
source $flow_root/windward/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is sized from the cell and macro areas at the target utilization and kept at the 3:1 outline.
set macro_area 0.0
foreach inst [find_macros] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lassign [core_size $cell_area_um2 $macro_area] core_width core_height
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "floorplan: macros %.0f um2, core %.2f x %.2f um" $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_layer_settings

# MACRO ROWS
# Both rows sit flush with the long edges of the core with their pins facing the middle band, so the north row is R0
# and the south row is mirrored about x.
proc place_macro_row {row edge orientation} {
    global core_left core_right core_bottom core_top macro_gap pin_window_width site_width dbu
    set x $core_left
    set windows {}
    foreach item $row {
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

set windows [dict merge [place_macro_row $north_row north R0] [place_macro_row $south_row south MX]]

# BAND MACRO
# The grid memory stands flush with the east edge, half-way up the band, under the strip banks and beside the warp.
set inst [find_wrapper_macro $band_macro]
set master [$inst getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set x [expr {floor(($core_right - $width) / $site_width) * $site_width}]
set y [expr {$core_bottom + round(($core_height - $height) / 2.0 / $row_height) * $row_height}]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
$inst setPlacementStatus FIRM

# ROWS
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 20

# SCAN FLOPS
swap_scan_flops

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

foreach wrapper [concat $north_row $south_row $band_macro] {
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

# POWER GRID
source $flow_root/windward/pdn.tcl

save_stage
