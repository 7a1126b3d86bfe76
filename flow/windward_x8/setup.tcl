set flow_root [file dirname [file dirname [file normalize [info script]]]]
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_root/lib/setup.tcl
