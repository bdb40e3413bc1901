# FUNCTIONAL ECOS ON THE ROUTED DATABASE
# Each ECO synthesizes its patched RTL with the flow's own synthesis in a variant of its own, imports the changed
# registers' input cones into the routed database (eco/layout/cones.py builds the patch, eco/layout/functional.tcl
# places and routes it), and hands the result to the flow's final report and GDS stages. ECO A starts from the
# signed-off timing ECO, ECO B from ECO A.
ECO_BASE_VARIANT ?= eco2
ECO_RTL_HOME ?= $(CURDIR)/build/eco_rtl
ECO_THREADS ?= 4
ECO_HOME = $(FLOW_WORK)/results/ihp-sg13g2/tre
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/hooks.mk \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(ECO_THREADS)
ECO_SCRIPTS = $(CURDIR)/eco/layout/functional.tcl $(CURDIR)/eco/layout/database.tcl $(CURDIR)/eco/layout/cones.py \
    $(CURDIR)/flow/spare_mix.tcl

# The design's source list with each file taken from a patched copy of the RTL; the copy's own list once it exists.
eco_rtl_files = $(shell python3 -c 'import json, os, sys; \
    listing = os.path.join(sys.argv[1], "design.json"); \
    listing = listing if os.path.exists(listing) else "design.json"; \
    print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(listing))["files"]))' $(1))

.PHONY: eco-a eco-ab eco-a-synth eco-ab-synth
eco-a: $(ECO_HOME)/eco_a/6_final.gds
eco-ab: $(ECO_HOME)/eco_ab/6_final.gds
eco-a-synth: $(ECO_HOME)/eco_a_synth/1_2_yosys.v
eco-ab-synth: $(ECO_HOME)/eco_ab_synth/1_2_yosys.v

# SYNTHESIS OF THE PATCHED RTL
ECO_A_RTL = $(call eco_rtl_files,$(ECO_RTL_HOME)/a)
ECO_AB_RTL = $(call eco_rtl_files,$(ECO_RTL_HOME)/ab)
$(ECO_HOME)/eco_a_synth/1_2_yosys.v: $(ECO_A_RTL)
	$(ECO_ORFS) FLOW_VARIANT=eco_a_synth TRE_RTL_FILES="$(ECO_A_RTL)" synth
$(ECO_HOME)/eco_ab_synth/1_2_yosys.v: $(ECO_AB_RTL)
	$(ECO_ORFS) FLOW_VARIANT=eco_ab_synth TRE_RTL_FILES="$(ECO_AB_RTL)" synth

# LAYOUT
# $(1) variant, $(2) start variant, $(3) netlist, $(4) script
define eco_layout
$(ECO_HOME)/$(1)/6_1_fill.odb: $(ECO_HOME)/$(2)/6_final.odb $(3) $(4) $(ECO_SCRIPTS)
	mkdir -p $(ECO_HOME)/$(1)
	cp $(ECO_HOME)/$(2)/5_route.sdc $(ECO_HOME)/$(1)/5_route.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(4) TRE_ECO_START=$(ECO_HOME)/$(2)/6_final.odb \
	    TRE_ECO_NETLIST=$(3) TRE_ECO_LIBERTY=$(ECO_LIBERTY) TRE_ECO_CONES=$(CURDIR)/eco/layout/cones.py \
	    RUN_LOG_NAME_STEM=6_0_$(1)
	test -f $$@

$(ECO_HOME)/$(1)/6_final.gds: $(ECO_HOME)/$(1)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds elapsed

$(ECO_HOME)/$(1)/6_final.odb: $(ECO_HOME)/$(1)/6_final.gds ;
endef

ECO_A_NETLIST ?= $(ECO_HOME)/eco_a_synth/1_2_yosys.v
ECO_AB_NETLIST ?= $(ECO_HOME)/eco_ab_synth/1_2_yosys.v
$(eval $(call eco_layout,eco_a,$(ECO_BASE_VARIANT),$(ECO_A_NETLIST),$(CURDIR)/eco/layout/eco_a.tcl))
$(eval $(call eco_layout,eco_ab,eco_a,$(ECO_AB_NETLIST),$(CURDIR)/eco/layout/eco_b.tcl))

# METAL-ONLY REVISION
# ECO A and ECO B together laid on metal and vias alone over the base's spare cells (eco/layout/metal.tcl). The A+B
# RTL is synthesized with only the spare logic types allowed, registers mapped to sg13g2_dfrbp_1 as in the base.
METAL_SCRIPTS = $(CURDIR)/eco/layout/metal.tcl $(CURDIR)/eco/layout/database.tcl $(CURDIR)/eco/layout/cones.py \
    $(CURDIR)/flow/spare_mix.tcl
METAL_DONT_USE = $(shell python3 $(CURDIR)/eco/layout/metal_dont_use.py --liberty $(ECO_LIBERTY) \
    --mix $(CURDIR)/flow/spare_mix.tcl || echo failed)
.PHONY: eco-metal eco-metal-synth
eco-metal: $(ECO_HOME)/metal/6_final.gds
eco-metal-synth: $(ECO_HOME)/eco_metal_synth/1_2_yosys.v

$(ECO_HOME)/eco_metal_synth/1_2_yosys.v: $(ECO_AB_RTL) $(CURDIR)/flow/spare_mix.tcl $(CURDIR)/eco/layout/metal_dont_use.py
	@test "$(METAL_DONT_USE)" != failed || { echo "eco-metal-synth: eco/layout/metal_dont_use.py failed"; exit 1; }
	$(ECO_ORFS) FLOW_VARIANT=eco_metal_synth TRE_RTL_FILES="$(ECO_AB_RTL)" DONT_USE_CELLS="$(METAL_DONT_USE)" synth

$(ECO_HOME)/metal/6_1_fill.odb: $(ECO_HOME)/$(ECO_BASE_VARIANT)/6_final.odb $(ECO_HOME)/eco_metal_synth/1_2_yosys.v \
    $(METAL_SCRIPTS)
	mkdir -p $(ECO_HOME)/metal
	cp $(ECO_HOME)/$(ECO_BASE_VARIANT)/5_route.sdc $(ECO_HOME)/metal/5_route.sdc
	$(ECO_ORFS) FLOW_VARIANT=metal run RUN_SCRIPT=$(CURDIR)/eco/layout/metal.tcl \
	    TRE_ECO_START=$(ECO_HOME)/$(ECO_BASE_VARIANT)/6_final.odb TRE_ECO_NETLIST=$(ECO_HOME)/eco_metal_synth/1_2_yosys.v \
	    TRE_ECO_LIBERTY=$(ECO_LIBERTY) TRE_ECO_CONES=$(CURDIR)/eco/layout/cones.py RUN_LOG_NAME_STEM=6_0_metal
	test -f $@

$(ECO_HOME)/metal/6_final.gds: $(ECO_HOME)/metal/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=metal do-6_final.sdc do-6_report do-gds elapsed

$(ECO_HOME)/metal/6_final.odb: $(ECO_HOME)/metal/6_final.gds ;

# Masks that the metal-only revision changes, from the GDS of the base and of the revision: only metal and via
# layers up to Metal5 may differ. The failing case compares the base before and after its timing ECO, which adds
# cells.
METAL_MASKS_OUT = $(CURDIR)/build/checks/metal
METAL_LAYERS = (Metal[1-5]|Via[1-4])\..*
.PHONY: metal-masks metal-masks-broken
metal-masks: $(ECO_HOME)/metal/6_final.gds
	@test -n "$(PYTHON_EXE)" || { echo "metal-masks: PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	mkdir -p $(METAL_MASKS_OUT)
	$(PYTHON_EXE) eco/layout/mask_layers.py $(ECO_HOME)/$(ECO_BASE_VARIANT)/6_final.gds $< \
	    --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --allowed '$(METAL_LAYERS)' \
	    > $(METAL_MASKS_OUT)/masks.txt 2>&1; status=$$?; cat $(METAL_MASKS_OUT)/masks.txt; exit $$status

metal-masks-broken:
	@test -n "$(PYTHON_EXE)" || { echo "metal-masks-broken: PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(METAL_MASKS_OUT)
	! $(PYTHON_EXE) eco/layout/mask_layers.py $(ECO_HOME)/base/6_final.gds $(ECO_HOME)/$(ECO_BASE_VARIANT)/6_final.gds \
	    --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --allowed '$(METAL_LAYERS)' \
	    > $(METAL_MASKS_OUT)/masks_broken.txt 2>&1
	cat $(METAL_MASKS_OUT)/masks_broken.txt
	grep -q "^mask_layers: FAIL, layers outside .* differ: 1/0 Activ" $(METAL_MASKS_OUT)/masks_broken.txt
	@echo "metal-masks-broken: the mask check failed on the timing ECO's new cells, as it must"
