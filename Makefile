# Argonaut-TRE block build. Every result is rebuilt from the committed files; build/ holds all outputs.
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci lint model bench fourstate fourstate-broken signoff-quick signoff-early signoff clean

all: ci

# Unchanged files keep the date of their content, so a fresh checkout redoes only the stages whose inputs changed.
KEEP_DATES := $(shell python3 scripts/keep_dates.py || echo failed)
ifneq ($(KEEP_DATES),)
$(error scripts/keep_dates.py: $(KEEP_DATES))
endif

include flow/flow.mk
include flow/views.mk
-include model/model.mk
include scripts/checks.mk
-include eco/rtl.mk
-include eco/layout.mk

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# CHECKS ON THE SOURCES
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS = $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CELL_MODELS = tb/cells/sg13g2_slgcp_1.sv

# The kit's memory models are read as libraries and their own warnings are left out.
lint:
	verilator --lint-only -Wall --top-module tre -DFUNCTIONAL -Irtl tb/lint.vlt $(RTL_FILES) -v $(CELL_MODELS) \
	    $(addprefix -v ,$(KIT_MODELS))

# FOUR-STATE RESET CHECK
fourstate:
	bash scripts/fourstate.sh

# The check must fail when the reset is left out.
fourstate-broken:
	! bash scripts/fourstate.sh --skip-reset

signoff-quick:
	signoff run signoff/tre.toml --only lock,design,bench --out build/signoff/quick

# SIGN-OFF
# The whole build to GDS, the sign-off command and the own checks on the final database; outside CI.
signoff:
	bash scripts/signoff.sh

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
