set mode $::env(TRE_VIEW_MODE)

foreach lib $::env(TRE_VIEW_LIBS) { read_liberty $lib }
read_db $::env(TRE_VIEW_DATABASE)
read_spef $::env(TRE_VIEW_SPEF)

set ::clock_tree_built 1
source constraints/tre_$mode.sdc

# The written constraints name the register that at_mean_arrival chose, so they stand without the helper script.
write_sdc -no_timestamp $::env(TRE_VIEW_OUT)

# The read-back of the hand-off netlist, parasitics and constraints must find the same slack.
set handle [open $::env(TRE_VIEW_SLACK) w]
puts $handle "setup [format %.4f [worst_slack -max]]"
puts $handle "hold [format %.4f [worst_slack -min]]"
close $handle
puts "constraints: $::env(TRE_VIEW_OUT), worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"
