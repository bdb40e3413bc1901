# ECO B: the unlocked-track flag. Its four registers must see both the set from the sequencer and the clear from a
# register read, so they join leaves of the ungated core clock near the sequencer. With the sequencer's engine clock
# gated, its ungated registers are the servo pin registers and armed, which share three leaves with the core reset
# synchronizer; the one leaf of sequencer registers alone had room for two of the four (run 021).
set ::env(TRE_ECO_NAME) eco_b
set ::env(TRE_ECO_LEAF_REGISTERS) {u_seq.* u_regs.* u_core_rstsync.*}
source [file join [file dirname [info script]] functional.tcl]
