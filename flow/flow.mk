# PHYSICAL FLOW
FLOW_VARIANT ?= base
NUM_CORES ?= 8
FLOW_WORK = $(CURDIR)/build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/hooks.mk \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tre/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts grt route final eco place-report final-picture clock-report grt-report ci-place check-floorplan \
    check-floorplan-bad check-place-bad

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

# TIMING ECO
# The last slew, capacitance, setup and hold misses are repaired on the routed database of the flow (flow/eco.tcl),
# timed on the parasitics that signoff extracts from it; the final report and GDS stages are the flow's own. Two
# rounds: eco on the flow's result, eco2 on the parasitics of eco. One round missed setup by 0.29 ns and hold by
# 0.01 ns where its new wiring came out longer than estimated (run 015). Sign-off reads the variant eco2.
ECO_FROM_VARIANT ?= base
ECO_VARIANT ?= eco
ECO_FROM = $(FLOW_WORK)/results/ihp-sg13g2/tre/$(ECO_FROM_VARIANT)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tre/$(ECO_VARIANT)
ECO_FROM_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/tre/$(ECO_FROM_VARIANT)
ECO_DRC = $(firstword $(wildcard $(ECO_FROM_REPORTS)/eco_route_drc.rpt) $(ECO_FROM_REPORTS)/5_route_drc.rpt)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/hooks.mk \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
.PHONY: eco eco-stages
eco:
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flow.mk FLOW_VARIANT=base final
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flow.mk eco-stages ECO_FROM_VARIANT=base ECO_VARIANT=eco
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flow.mk eco-stages ECO_FROM_VARIANT=eco ECO_VARIANT=eco2

eco-stages: $(ECO_RESULTS)/6_final.gds

ECO_SIGNOFF = $(CURDIR)/build/signoff/$(ECO_VARIANT)-input
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_FROM)/6_final.odb $(CURDIR)/flow/eco.tcl $(CURDIR)/flow/spare_mix.tcl
	mkdir -p $(ECO_RESULTS)
	signoff run signoff/tre.toml -D variant=$(ECO_FROM_VARIANT) --only parasitics -j $(NUM_CORES) --out $(ECO_SIGNOFF)
	cp $(ECO_FROM)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl TRE_ECO_START=$(ECO_FROM)/6_final.odb \
	    TRE_ECO_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    TRE_ECO_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    TRE_ECO_DRC=$(ECO_DRC) RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds elapsed

# REPORTS
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TRE_STAGE_DB=3_place.odb TRE_MODE=func \
	    RUN_LOG_NAME_STEM=3_timing_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TRE_STAGE_DB=3_place.odb TRE_MODE=shift \
	    RUN_LOG_NAME_STEM=3_timing_shift
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_picture.py TRE_STAGE_DB=3_place.odb \
	    TRE_PICTURE=$(FLOW_WORK)/reports/ihp-sg13g2/tre/$(FLOW_VARIANT)/3_place.png RUN_LOG_NAME_STEM=3_picture

final-picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_picture.py TRE_STAGE_DB=6_final.odb \
	    TRE_PICTURE=$(FLOW_WORK)/reports/ihp-sg13g2/tre/$(FLOW_VARIANT)/6_final.png RUN_LOG_NAME_STEM=6_picture

clock-report: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl TRE_STAGE_DB=4_cts.odb RUN_LOG_NAME_STEM=4_clock
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TRE_STAGE_DB=4_cts.odb TRE_MODE=func \
	    RUN_LOG_NAME_STEM=4_timing_func

grt-report: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_probe.tcl TRE_STAGE_DB=4_cts.odb RUN_LOG_NAME_STEM=5_probe
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TRE_STAGE_DB=5_probe.odb TRE_MODE=func \
	    RUN_LOG_NAME_STEM=5_timing_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_channels.py TRE_STAGE_DB=5_probe.odb \
	    TRE_PICTURE=$(FLOW_WORK)/reports/ihp-sg13g2/tre/$(FLOW_VARIANT)/5_row_m.png \
	    TRE_CONGESTION=$(FLOW_WORK)/reports/ihp-sg13g2/tre/$(FLOW_VARIANT)/5_probe_congestion.rpt \
	    TRE_ROUTE_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/tre/$(FLOW_VARIANT)/5_probe.log RUN_LOG_NAME_STEM=5_channels

# Setup slack of each lane's timing-error register against the rest of the lane, on signoff's slow parasitics of the
# sign-off run on the ECO variant.
STAGE_SPEF ?= $(CURDIR)/build/signoff/tre/parasitics/slow_1p08V_125C.spef
stage-report:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/hooks.mk DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco2 NUM_CORES=$(NUM_CORES) run \
	    RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl TRE_STAGE_DB=6_final.odb TRE_STAGE_SPEF=$(STAGE_SPEF) \
	    RUN_LOG_NAME_STEM=6_stage

# Shift-mode timing of scan_en and the two reset pins, one corner a session, on the parasitics of a sign-off run.
TEST_INPUT_VARIANT ?= eco2
TEST_INPUT_SIGNOFF ?= $(CURDIR)/build/signoff/tre
.PHONY: test-input-report
test-input-report:
	$(foreach scene,slow fast,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/hooks.mk \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(TEST_INPUT_VARIANT) \
	    NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/report_test_inputs.tcl TRE_STAGE_DB=6_final.odb \
	    TRE_SCENE=$(scene) TRE_STAGE_SPEF=$(TEST_INPUT_SIGNOFF)/parasitics/$(if $(filter slow,$(scene)),slow_1p08V_125C,fast_1p32V_m40C).spef \
	    RUN_LOG_NAME_STEM=6_test_inputs_$(scene) &&) true

# CI
# Synthesis through placement in its own variant, then the constraint, macro and supply checks and the floorplan
# check on the placed database. Global placement skips its routability passes here, which halves its time.
ci-place:
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flow.mk FLOW_VARIANT=ci ci-placement ci-place-checks

.PHONY: ci-placement ci-place-checks floorplan-bad place-bad
ci-placement:
	$(ORFS) $(FLOW_RESULTS)/3_place.odb GPL_ROUTABILITY_DRIVEN=0

ci-place-checks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl TRE_STAGE_DB=3_place.odb RUN_LOG_NAME_STEM=3_check
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py TRE_STAGE_DB=3_place.odb RUN_LOG_NAME_STEM=3_floorplan

FLOORPLAN_STAGE ?= 3_place.odb
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py TRE_STAGE_DB=$(FLOORPLAN_STAGE) \
	    RUN_LOG_NAME_STEM=$(basename $(FLOORPLAN_STAGE))_floorplan

# Both checks must fail on spoiled copies of the CI placement, which is built first if it is missing.
check-floorplan-bad:
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flow.mk FLOW_VARIANT=ci ci-placement floorplan-bad

check-place-bad:
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flow.mk FLOW_VARIANT=ci ci-placement place-bad

FLOORPLAN_BAD = $(FLOW_WORK)/cases/floorplan_bad.odb
floorplan-bad:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_bad.tcl TRE_STAGE_DB=3_place.odb \
	    TRE_DATABASE=$(FLOORPLAN_BAD) RUN_LOG_NAME_STEM=floorplan_bad
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py TRE_DATABASE=$(FLOORPLAN_BAD) \
	    RUN_LOG_NAME_STEM=floorplan_bad_check > $(FLOW_WORK)/cases/floorplan_bad.log 2>&1
	cat $(FLOW_WORK)/cases/floorplan_bad.log
	grep -q "^FAIL macro placement and orientation" $(FLOW_WORK)/cases/floorplan_bad.log
	grep -q "^FAIL halos and keep-outs" $(FLOW_WORK)/cases/floorplan_bad.log
	grep -q "^FAIL pin sides" $(FLOW_WORK)/cases/floorplan_bad.log
	grep -q "^FAIL scan flops" $(FLOW_WORK)/cases/floorplan_bad.log
	@echo "floorplan check failed on the spoiled database, as it must"

PLACE_BAD = $(FLOW_WORK)/cases/place_bad.odb
place-bad:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/place_bad.tcl TRE_STAGE_DB=3_place.odb \
	    TRE_DATABASE=$(PLACE_BAD) RUN_LOG_NAME_STEM=place_bad
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl TRE_DATABASE=$(PLACE_BAD) \
	    TRE_EXTRA_SDC=$(CURDIR)/tests/cases/place_bad.sdc RUN_LOG_NAME_STEM=place_bad_check \
	    > $(FLOW_WORK)/cases/place_bad.log 2>&1
	grep "^FAIL" $(FLOW_WORK)/cases/place_bad.log | cut -c1-160
	grep -q "matches nothing" $(FLOW_WORK)/cases/place_bad.log
	grep -q "unconstrained endpoint" $(FLOW_WORK)/cases/place_bad.log
	grep -q "is not on a POWER net" $(FLOW_WORK)/cases/place_bad.log
	@echo "placement checks failed on the spoiled database, as they must"

# PORT REGISTER CLOCK AND LEAF FANOUT
# Spread of the registers at ports around the mean clock arrival, clock edges and leaf fanout; on the final database
# with sign-off's slow parasitics by default, or on any stage with the flow's estimates (PORT_CLOCK_SPEF empty).
PORT_CLOCK_VARIANT ?= eco2
PORT_CLOCK_DB ?= $(FLOW_WORK)/results/ihp-sg13g2/tre/$(PORT_CLOCK_VARIANT)/6_final.odb
PORT_CLOCK_SPEF ?= $(CURDIR)/build/signoff/tre/parasitics/slow_1p08V_125C.spef
PORT_CLOCK_LOG ?= $(CURDIR)/build/checks/port_clock
.PHONY: port-clock port-clock-broken
port-clock:
	@test -f $(PORT_CLOCK_DB) || { echo "port-clock: no database $(PORT_CLOCK_DB)"; exit 1; }
	@test -z "$(PORT_CLOCK_SPEF)" || test -f $(PORT_CLOCK_SPEF) || { echo "port-clock: no $(PORT_CLOCK_SPEF)"; exit 1; }
	mkdir -p $(PORT_CLOCK_LOG)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_port_clock.tcl TRE_DATABASE=$(PORT_CLOCK_DB) \
	    TRE_SPEF=$(PORT_CLOCK_SPEF) RUN_LOG_NAME_STEM=port_clock > $(PORT_CLOCK_LOG)/port_clock.log 2>&1; \
	    status=$$?; grep -E "^(port registers|clock edges|clock leaves|port_clock|leaf_fanout):" \
	    $(PORT_CLOCK_LOG)/port_clock.log; [ $$status -eq 0 ] && grep -q "^port_clock: PASS" $(PORT_CLOCK_LOG)/port_clock.log \
	    && grep -q "^leaf_fanout: PASS" $(PORT_CLOCK_LOG)/port_clock.log

# Both checks must fail on a copy with a delayed port register and a crowded leaf.
port-clock-broken:
	@test -f $(PORT_CLOCK_DB) || { echo "port-clock-broken: no database $(PORT_CLOCK_DB)"; exit 1; }
	mkdir -p $(PORT_CLOCK_LOG)
	TRE_DESIGN=$(PORT_CLOCK_DB) TRE_BROKEN=$(PORT_CLOCK_LOG)/broken.odb \
	    openroad -exit -no_init -threads 4 tests/cases/port_clock_broken.tcl > $(PORT_CLOCK_LOG)/spoil.log 2>&1
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_port_clock.tcl TRE_DATABASE=$(PORT_CLOCK_LOG)/broken.odb \
	    TRE_SPEF= RUN_LOG_NAME_STEM=port_clock_broken > $(PORT_CLOCK_LOG)/broken.log 2>&1
	grep -E "^(port_clock|leaf_fanout):" $(PORT_CLOCK_LOG)/broken.log
	grep -q "^port_clock: FAIL" $(PORT_CLOCK_LOG)/broken.log
	grep -q "^leaf_fanout: FAIL" $(PORT_CLOCK_LOG)/broken.log
	@echo "port-clock-broken: both checks failed on the spoiled copy, as they must"

# SPARE CELLS
# Count, area and share of the spare groups, each group against its mix, and the distance from the logic to them
# (flow/report_spares.tcl), on the final database of a variant; the failing case deletes a spare flop and unties a
# spare input in memory.
SPARE_VARIANT ?= eco2
SPARE_MODE ?= base
SPARE_DESIGN = $(FLOW_WORK)/results/ihp-sg13g2/tre/$(SPARE_VARIANT)/6_final.odb
SPARE_OUT = $(CURDIR)/build/checks/spares/$(SPARE_VARIANT)
.PHONY: spare-report spare-report-broken
spare-report:
	@test -f $(SPARE_DESIGN) || { echo "spare-report: no $(SPARE_DESIGN)"; exit 1; }
	mkdir -p $(SPARE_OUT)
	TRE_DESIGN=$(SPARE_DESIGN) TRE_REPORT=$(SPARE_OUT)/spares.rpt TRE_SPARES_MODE=$(SPARE_MODE) \
	    openroad -exit -no_init -threads 4 $(CURDIR)/flow/report_spares.tcl > $(SPARE_OUT)/spares.log 2>&1; \
	    status=$$?; cat $(SPARE_OUT)/spares.rpt; exit $$status
	grep -q "^spares: PASS" $(SPARE_OUT)/spares.rpt

spare-report-broken:
	@test -f $(SPARE_DESIGN) || { echo "spare-report-broken: no $(SPARE_DESIGN)"; exit 1; }
	mkdir -p $(SPARE_OUT)
	! TRE_DESIGN=$(SPARE_DESIGN) TRE_REPORT=$(SPARE_OUT)/broken.rpt TRE_SPARES_MODE=$(SPARE_MODE) TRE_SPARES_BROKEN=1 \
	    openroad -exit -no_init -threads 4 $(CURDIR)/flow/report_spares.tcl > $(SPARE_OUT)/broken.log 2>&1
	cat $(SPARE_OUT)/broken.rpt
	grep -q "^FAIL: group g00 holds 1 sg13g2_sdfrbp_1, placed with 2" $(SPARE_OUT)/broken.rpt
	grep -q "^FAIL: spare_lane0_nand2_1_0: A open" $(SPARE_OUT)/broken.rpt
	grep -q "^spares: FAIL" $(SPARE_OUT)/broken.rpt
	@echo "spare-report-broken: the spare check failed with a spare flop gone and a spare input open, as it must"
