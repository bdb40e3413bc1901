source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRE_STAGE_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ROUTE PAST OVERFLOW
# The channel report needs a routed database even while overflow remains, which the flow's own stage refuses.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/5_probe_congestion.rpt
write_db $::env(RESULTS_DIR)/5_probe.odb
