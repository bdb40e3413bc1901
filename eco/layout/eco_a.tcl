# ECO A: the dropout compare and the zeroing of each lane's timing error. It adds no register, so no clock leaf or
# scan chain changes.
set ::env(TRE_ECO_NAME) eco_a
source [file join [file dirname [info script]] functional.tcl]
