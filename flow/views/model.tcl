set corner $::env(TRE_VIEW_CORNER)

# One corner a session: with several loaded, the fast model takes the slow corner's clock-to-output.
foreach lib $::env(TRE_VIEW_LIBS) { read_liberty $lib }
read_db $::env(TRE_VIEW_DATABASE)
read_spef $::env(TRE_VIEW_SPEF)

set ::clock_tree_built 1
source $::env(TRE_VIEW_SDC)

# REFERENCE
foreach clock {clk reg_clk} {
    puts "mean clock arrival: $clock [format %.3f [mean_clock_arrival $clock]] ns at $corner"
}
report_checks -path_delay min_max -format end -group_path_count 1
report_wns
report_worst_slack -min

# MODEL
# The tree's own insertion delay goes into the arcs, and the top supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tre_$corner -cell_name tre $::env(TRE_VIEW_LIB)
puts "timing model: $::env(TRE_VIEW_LIB)"
