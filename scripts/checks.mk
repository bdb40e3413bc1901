# OWN CHECKS
CHECKS_VARIANT ?= eco2
CHECKS_RESULTS = build/flow/results/ihp-sg13g2/tre/$(CHECKS_VARIANT)
CHECKS_WORK ?= build/checks
# The design file whose bench drives the idle-power runs: the base's, or a patched copy's for an ECO revision.
POWER_BENCH ?= design.json
CHECKS_CASES = $(CHECKS_WORK)/cases

SCAN_DESIGN ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb \
    3_3_place_gp.odb)))
POWER_DESIGN ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.v $(CHECKS_RESULTS)/1_2_yosys.v))
POWER_SPEF ?= $(if $(filter %/6_final.v,$(POWER_DESIGN)),$(wildcard $(CHECKS_RESULTS)/6_final.spef))
LEAD_DATABASE ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb $(CHECKS_RESULTS)/4_cts.odb))
LEAD_SPEF ?= $(if $(filter %/6_final.odb,$(LEAD_DATABASE)),$(wildcard $(CHECKS_RESULTS)/6_final.spef))

.PHONY: checks scan-flush idle-power clock-lead scan-flush-broken idle-power-broken clock-lead-broken checks-broken \
    power-breakdown

checks: scan-flush idle-power clock-lead

checks-broken: scan-flush-broken idle-power-broken clock-lead-broken

scan-flush:
	@test -n "$(SCAN_DESIGN)" || { echo "scan-flush: no scan-stitched database in $(CHECKS_RESULTS)"; exit 1; }
	python3 scripts/scan_flush.py $(SCAN_DESIGN) --out $(CHECKS_WORK)/scan_flush

idle-power:
	@test -n "$(POWER_DESIGN)" || { echo "idle-power: no netlist in $(CHECKS_RESULTS)"; exit 1; }
	python3 scripts/idle_power.py $(POWER_DESIGN) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --bench $(POWER_BENCH) \
	    --out $(CHECKS_WORK)/idle_power

# POWER BREAKDOWN
# The idle and workload activity is taken from the last idle-power run on the same netlist.
POWER_RUN ?= 016
POWER_TABLE ?= runs/power-$(POWER_RUN).rst

power-breakdown:
	@test -n "$(POWER_DESIGN)" || { echo "power-breakdown: no netlist in $(CHECKS_RESULTS)"; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_DESIGN) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    --activity $(CHECKS_WORK)/idle_power --source "run $(POWER_RUN), variant $(CHECKS_VARIANT)" \
	    --out build/power/breakdown --table $(POWER_TABLE)

clock-lead:
	@test -n "$(LEAD_DATABASE)" || { echo "clock-lead: no database after clock tree synthesis in $(CHECKS_RESULTS)"; exit 1; }
	python3 scripts/clock_lead.py $(LEAD_DATABASE) $(if $(LEAD_SPEF),--spef $(LEAD_SPEF)) --out $(CHECKS_WORK)/clock_lead

# BROKEN INPUTS
# Each target spoils a copy of the flow's result, and succeeds only when the check fails on it for the planted faults.
scan-flush-broken:
	@test -n "$(SCAN_DESIGN)" || { echo "scan-flush-broken: no scan-stitched database in $(CHECKS_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS_CASES)
	TRE_DESIGN=$(SCAN_DESIGN) TRE_BROKEN=$(CHECKS_CASES)/scan_flush_broken.odb \
	    openroad -exit -no_init -threads 4 tests/cases/scan_flush_broken.tcl > $(CHECKS_CASES)/scan_flush_spoil.log 2>&1
	! python3 scripts/scan_flush.py $(CHECKS_CASES)/scan_flush_broken.odb --out $(CHECKS_WORK)/scan_flush_broken \
	    > $(CHECKS_CASES)/scan_flush_broken.log 2>&1
	cat $(CHECKS_CASES)/scan_flush_broken.log
	grep -Eq "^ +2 .* the pattern (is lost|arrives after [0-9]+ cycles)" $(CHECKS_CASES)/scan_flush_broken.log
	grep -Eq "^ +4 .* the chain inverts its data +the pattern arrives inverted" $(CHECKS_CASES)/scan_flush_broken.log
	grep -Eq "^ +6 .* the chain stops after .* the pattern is lost" $(CHECKS_CASES)/scan_flush_broken.log
	grep -q "^scan_flush: FAIL, chains 2, 4, 6 miss" $(CHECKS_CASES)/scan_flush_broken.log
	@echo "scan-flush-broken: the scan shift check failed on the spoiled chains, as it must"

idle-power-broken:
	@test -n "$(POWER_DESIGN)" || { echo "idle-power-broken: no netlist in $(CHECKS_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS_CASES)
	python3 tests/cases/idle_power_broken.py $(POWER_DESIGN) $(CHECKS_CASES)/idle_power_broken.v
	! python3 scripts/idle_power.py $(CHECKS_CASES)/idle_power_broken.v $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    --bench $(POWER_BENCH) --out $(CHECKS_WORK)/idle_power_broken > $(CHECKS_CASES)/idle_power_broken.log 2>&1
	cat $(CHECKS_CASES)/idle_power_broken.log
	grep -q "^idle_power: FAIL, idle standard-cell power is" $(CHECKS_CASES)/idle_power_broken.log
	@echo "idle-power-broken: the idle power check failed with 2,000 registers toggling between turnarounds, as it must"

clock-lead-broken:
	@test -n "$(LEAD_DATABASE)" || { echo "clock-lead-broken: no database after clock tree synthesis in $(CHECKS_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS_CASES)
	TRE_DESIGN=$(LEAD_DATABASE) TRE_BROKEN=$(CHECKS_CASES)/clock_lead_broken.odb \
	    openroad -exit -no_init -threads 4 tests/cases/clock_lead_broken.tcl > $(CHECKS_CASES)/clock_lead_spoil.log 2>&1
	! python3 scripts/clock_lead.py $(CHECKS_CASES)/clock_lead_broken.odb --out $(CHECKS_WORK)/clock_lead_broken \
	    > $(CHECKS_CASES)/clock_lead_broken.log 2>&1
	cat $(CHECKS_CASES)/clock_lead_broken.log
	grep -Eq "^u_ring.gen_macro\[5\].u_sram.u_macro .* miss$$" $(CHECKS_CASES)/clock_lead_broken.log
	grep -q "^clock_lead: FAIL, .* memories lead their registers by less than" $(CHECKS_CASES)/clock_lead_broken.log
	@echo "clock-lead-broken: the clock lead check failed on the delayed memory clock, as it must"
