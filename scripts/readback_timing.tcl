foreach library $::env(READBACK_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
if {$::env(READBACK_SPEF) ne ""} {
    read_spef $::env(READBACK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)

# The reset paths that the timing models leave out, for the flat run that a model is compared with
if {$::env(READBACK_MODEL_MODE) ne ""} {
    set model_mode $::env(READBACK_MODEL_MODE)
    source $::env(READBACK_MODEL_SDC)
}

# PORT SLACKS
# The worst slack of the paths that start or end at each port, or INF where none does. Clock ports carry no data.
proc port_slack {port direction path_delay} {
    set side [expr {$direction eq "output" ? "-to" : "-from"}]
    set worst INF
    foreach end [find_timing_paths $side $port -path_delay $path_delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set output [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set direction [get_property $port direction]
        puts $output [format "%s %s %s %s" $name $direction [port_slack $port $direction max] \
            [port_slack $port $direction min]]
    }
    close $output
}

proc write_slacks {file} {
    write_port_slacks $file
    set output [open $file a]
    puts $output [format "%s %s %s %s" @worst internal [sta::worst_slack -max] [sta::worst_slack -min]]
    close $output
}

write_slacks $::env(READBACK_OUT)/derated.txt

# WITHOUT DERATES
# The same ports once more with the derates at 1, which gives each port's share of the derate.
if {$::env(READBACK_UNDERATED) eq "1"} {
    foreach side {-early -late} {
        set_timing_derate $side 1.0 -cell_delay
        set_timing_derate $side 1.0 -net_delay
    }
    write_slacks $::env(READBACK_OUT)/underated.txt
}
