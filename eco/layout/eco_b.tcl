# ECO B: the unlocked-track flag. Its four registers must see both the set from the sequencer and the clear from a
# register read, so they join a leaf of the sequencer's ungated clock that drives sequencer registers only.
set ::env(TRE_ECO_NAME) eco_b
set ::env(TRE_ECO_LEAF_REGISTERS) u_seq.*
source [file join [file dirname [info script]] functional.tcl]
