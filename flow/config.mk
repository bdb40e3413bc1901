# DESIGN
export DESIGN_NAME = tre
export DESIGN_NICKNAME = tre
export PLATFORM = ihp-sg13g2

TRE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
TRE_FLOW := $(TRE_ROOT)/flow
LANES ?= 4
TRE_RTL_FILES ?= $(addprefix $(TRE_ROOT)/,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(TRE_ROOT)/design.json"))["files"]))'))

TRE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(TRE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(TRE_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(TRE_MACROS),$(TRE_VIEWS)/$(macro)_slow_1p08V_125C.lib)

# CORNERS
# The memory views limit every output to 6.4e-14 pF, a unit slip for 64 fF that stops repair, so the flow reads
# copies with 0.064 pF, made in the build folder by flow/hooks.mk.
export TRE_VIEWS = $(WORK_HOME)/views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(TRE_MACROS),$(TRE_VIEWS)/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(TRE_MACROS),$(TRE_VIEWS)/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Scan flops are all sg13g2_sdfrbp_1, so synthesis maps every register to its plain twin sg13g2_dfrbp_1.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 \
                        sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
export VERILOG_FILES = $(TRE_RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TRE_FLOW)/tre_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# REPORTS
# The stock metrics take minutes a stage at this size; flow/report_timing.tcl reports what we judge.
export SKIP_REPORT_METRICS = 1

# PARASITICS
# Layer resistance and capacitance fitted to sign-off's slow-corner extraction: with the kit's flow settings the
# global-route timing of run 014 read 0.66 ns better than sign-off on its worst 100 endpoints, and 0.05 ns worse
# with these (runs/018-correlation.rst).
export LAYER_PARASITICS_FILE = $(TRE_FLOW)/layer_rc.tcl

# FLOORPLAN
TRE_CORE_WIDTH ?= 2690
TRE_CORE_HEIGHT ?= 1680
TRE_CORE_MARGIN ?= 15
# The checkpoint memory sits under ring 3 facing band B (the plan's fallback): with it in the middle of row M the
# global route overflowed over the row-M memories (runs 003 to 005); under ring 3 it left one opening of 1,070 um.
export TRE_CHECKPOINT ?= band_b
export CORE_AREA := $(shell awk -v w=$(TRE_CORE_WIDTH) -v h=$(TRE_CORE_HEIGHT) -v m=$(TRE_CORE_MARGIN) \
    'BEGIN { x = int(m / 0.48 + 0.5) * 0.48; y = int(m / 3.78 + 0.5) * 3.78; \
             printf "%.2f %.2f %.2f %.2f", x, y, x + int(w / 0.48 + 0.5) * 0.48, y + int(h / 3.78 + 0.5) * 3.78 }')
export DIE_AREA := $(shell echo $(CORE_AREA) | awk '{ printf "0 0 %.2f %.2f", $$3 + $$1, $$4 + $$2 }')
export MAKE_TRACKS = $(TRE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TRE_FLOW)/fastroute.tcl
export IO_CONSTRAINTS = $(TRE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TRE_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TRE_FLOW)/macros.tcl
export TAPCELL_TCL = $(TRE_FLOW)/keepouts.tcl
export PDN_TCL = $(TRE_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare groups are placed and fixed before global placement (flow/spares.tcl).
export PRE_GLOBAL_PLACE_TCL = $(TRE_FLOW)/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(TRE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TRE_FLOW)/detail_place.tcl

# CLOCK TREE
include $(TRE_FLOW)/clock_tree.mk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRE_FLOW)/repair.tcl
export TRE_FLOW_SDC = $(TRE_FLOW)/tre_flow.sdc
# Repair keeps margins for what the estimates miss: on the calibrated parasitics, global-route slack of the worst
# 100 endpoints spread by 0.22 ns (one standard deviation) around sign-off's. Memory inputs, held to 0.595 ns at
# slow, came out of routing with up to 1.45 times their global-route slew on the ring and 1.75 times on the
# checkpoint memory (run 019, 34 pins over), so slew keeps 40%; capacitance missed by up to 24% and keeps 25%.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 40
export CAP_MARGIN = 25
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Global routing stops after 30 rounds on overflow. Run 008 stopped at 10 with 11 nets driven straight over ring 4;
# 12 rounds detoured them through the opening (run 009). The stock 100 rounds ran for over an hour on row M.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Routing adjustments for the global router only, so that placement keeps the flat 0.3 of flow/fastroute.tcl.
export PRE_GLOBAL_ROUTE_TCL = $(TRE_FLOW)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TRE_FLOW)/global_route_antennas.tcl

# FILL
# Fill cells only: the kit's decap cells are left out.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
