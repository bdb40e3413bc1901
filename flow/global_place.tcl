source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] chains.tcl]
global_connect
