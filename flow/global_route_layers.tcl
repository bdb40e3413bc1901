# GLOBAL ROUTING ADJUSTMENTS
# Metal2 carries the cells' pin access and crowds first, which slows detailed routing most; Metal3 less so. The
# vertical Metal4 and horizontal Metal5 are lightly used (12% and 11% at 0.3 in run 008), so the global router is
# steered onto them. Placement keeps the flat adjustment of fastroute.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
