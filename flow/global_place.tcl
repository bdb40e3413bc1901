source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
global_connect
