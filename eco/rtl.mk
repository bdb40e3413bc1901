# FUNCTIONAL ECO SOURCES
# The frozen RTL, bench, model and cases stay as they are. ECO A's changes are the patches in eco/a, applied in the
# order of ECO_PATCH_PARTS to a copy in build/eco_rtl/a, and ECO B's are those in eco/b, applied on top of ECO A's
# in build/eco_rtl/ab. The bench and sign-off run from the project's root on the copy's design_root.json, which
# eco/copy_design.py writes from the copy's own design.json with paths into the copy.
ECO_RTL_HOME ?= $(CURDIR)/build/eco_rtl
ECO_COPY = rtl tb model tests constraints signoff doc design.json flow/config.mk
ECO_PATCH_PARTS = rtl model bench cases
ECO_A_PATCHES = $(foreach part,$(ECO_PATCH_PARTS),eco/a/$(part).patch)
ECO_B_PATCHES = $(foreach part,$(ECO_PATCH_PARTS),eco/b/$(part).patch)
ECO_SOURCES = $(shell git ls-files $(ECO_COPY))
ECO_BENCH_JOBS ?= 4

.PHONY: eco-rtl eco-rtl-a eco-rtl-ab eco-bench eco-bench-base eco-bench-a eco-bench-ab eco-signoff-a eco-signoff-ab \
    eco-patch-broken

eco-rtl: eco-rtl-a eco-rtl-ab
eco-rtl-a: $(ECO_RTL_HOME)/a/.patched
eco-rtl-ab: $(ECO_RTL_HOME)/ab/.patched

# PATCHED COPIES
# A copy is patched in a scratch folder and synced by content, so that files the patches leave alone keep their
# dates and the ECO synthesis reruns only when its sources change. A patch that does not apply cleanly stops the
# build.
# $(1) copy, $(2) patches
define eco_copy
$(ECO_RTL_HOME)/$(1)/.patched: $(2) $(ECO_SOURCES) eco/rtl.mk eco/copy_design.py
	rm -rf $(ECO_RTL_HOME)/$(1).scratch
	mkdir -p $(ECO_RTL_HOME)/$(1).scratch $(ECO_RTL_HOME)/$(1)
	cp -rp --parents $(ECO_COPY) $(ECO_RTL_HOME)/$(1).scratch/
	set -e; for patch in $(2); do \
	    echo "eco: $$$$patch on build/eco_rtl/$(1)"; \
	    patch -d $(ECO_RTL_HOME)/$(1).scratch -p1 --batch --forward --fuzz=0 --quiet --reject-file=- < $$$$patch \
	        || { echo "eco: $$$$patch does not apply"; exit 1; }; \
	done
	python3 eco/copy_design.py $(ECO_RTL_HOME)/$(1).scratch $(patsubst $(CURDIR)/%,%,$(ECO_RTL_HOME)/$(1))
	rsync -rlc --delete --exclude .patched --exclude bench $(ECO_RTL_HOME)/$(1).scratch/ $(ECO_RTL_HOME)/$(1)/
	rm -rf $(ECO_RTL_HOME)/$(1).scratch
	touch $$@

$(ECO_RTL_HOME)/$(1)/rtl/%: $(ECO_RTL_HOME)/$(1)/.patched ;
endef

$(eval $(call eco_copy,a,$(ECO_A_PATCHES)))
$(eval $(call eco_copy,ab,$(ECO_A_PATCHES) $(ECO_B_PATCHES)))

# The copy must fail when a patch does not fit: ECO B's patches without ECO A's, whose model and cases they change.
$(eval $(call eco_copy,broken,$(ECO_B_PATCHES)))

eco-patch-broken:
	! $(MAKE) --no-print-directory $(ECO_RTL_HOME)/broken/.patched
	rm -rf $(ECO_RTL_HOME)/broken $(ECO_RTL_HOME)/broken.scratch

# BENCH
# The same Verilator build as sign-off's, from the project's root, for every run that a design file lists. Logs go
# to bench/ beside the copy's sources (build/eco_rtl/base for the base), and the target fails when any run does not
# end in BENCH PASS.
ECO_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_BENCH_MODELS = $(ECO_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(ECO_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(ECO_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v tb/cells/sg13g2_slgcp_1.sv
ECO_BENCH_SOURCES = import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
    print(" ".join(["-I" + name for name in design["inc"] + bench["inc"]] + design["files"] + bench["files"]))
ECO_BENCH_RUNS = import json, sys; \
    [print(arguments.split()[0].split("=")[1], arguments) for arguments in json.load(open(sys.argv[1]))["bench"]["plusargs"]]

# $(1) design file, $(2) folder for the build and logs
define eco_bench_run
	mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j $(ECO_BENCH_JOBS) --top-module tre_tb \
	    -DFUNCTIONAL --timescale 1ns/1ps --Mdir $(2)/obj $(ECO_BENCH_MODELS) \
	    $$(python3 -c '$(ECO_BENCH_SOURCES)' $(1)) > $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; exit 1; }
	@status=0; \
	while read -r run arguments; do \
	    start=$$(date +%s.%N); \
	    timeout 300 $(2)/obj/Vtre_tb $$arguments +period_ns=8.333 > $(2)/$$run.log 2>&1 < /dev/null; \
	    last=$$(grep -v '^- ' $(2)/$$run.log | tail -n 1); \
	    printf '%-12s %-12s %6.1f s\n' $$run "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	done < <(python3 -c '$(ECO_BENCH_RUNS)' $(1)); \
	exit $$status
endef

eco-bench: eco-bench-base eco-bench-a eco-bench-ab

eco-bench-base:
	$(call eco_bench_run,design.json,$(ECO_RTL_HOME)/base/bench)

eco-bench-a: $(ECO_RTL_HOME)/a/.patched
	$(call eco_bench_run,$(ECO_RTL_HOME)/a/design_root.json,$(ECO_RTL_HOME)/a/bench)

eco-bench-ab: $(ECO_RTL_HOME)/ab/.patched
	$(call eco_bench_run,$(ECO_RTL_HOME)/ab/design_root.json,$(ECO_RTL_HOME)/ab/bench)

# SIGN-OFF OF THE FUNCTION
# Each copy's own sign-off configuration, run from the project's root: design, bench, coverage and mutants of the
# patched sources against the locked limits.
ECO_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

eco-signoff-a: $(ECO_RTL_HOME)/a/.patched
	signoff run $(patsubst $(CURDIR)/%,%,$(ECO_RTL_HOME))/a/signoff/tre.toml --only $(ECO_SIGNOFF_CHECKS) -j 4 \
	    --out $(patsubst $(CURDIR)/%,%,$(ECO_RTL_HOME))/a-signoff

eco-signoff-ab: $(ECO_RTL_HOME)/ab/.patched
	signoff run $(patsubst $(CURDIR)/%,%,$(ECO_RTL_HOME))/ab/signoff/tre.toml --only $(ECO_SIGNOFF_CHECKS) -j 4 \
	    --out $(patsubst $(CURDIR)/%,%,$(ECO_RTL_HOME))/ab-signoff
