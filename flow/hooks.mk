# STAGE DEPENDENCIES
TRE_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(FAST_LIB_FILES)
$(RESULTS_DIR)/1_synth.odb: $(TRE_FLOW_DIR)../constraints/tre_common.sdc
$(RESULTS_DIR)/2_1_floorplan.odb: $(TRE_FLOW_DIR)scan.tcl $(TRE_FLOW_DIR)slots.tcl $(TRE_FLOW_DIR)tracks.tcl \
    $(TRE_FLOW_DIR)fastroute.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(TRE_FLOW_DIR)slots.tcl
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(TRE_FLOW_DIR)slots.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(TRE_FLOW_DIR)spares.tcl $(TRE_FLOW_DIR)spare_mix.tcl $(TRE_FLOW_DIR)global_place.tcl $(TRE_FLOW_DIR)capture.tcl $(TRE_FLOW_DIR)chains.tcl $(TRE_FLOW_DIR)scan_ports.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(TRE_FLOW_DIR)detail_place.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(TRE_FLOW_DIR)repair.tcl $(TRE_FLOW_DIR)memory_clock.tcl $(TRE_FLOW_DIR)clock_tree.mk

$(TRE_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@
$(RESULTS_DIR)/5_1_grt.odb: $(TRE_FLOW_DIR)global_route_layers.tcl $(TRE_FLOW_DIR)global_route_antennas.tcl
