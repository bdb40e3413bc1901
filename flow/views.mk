# HAND-OFF VIEWS
# The routed revision is only read. Every view and check result is written under build/views.
VIEW_VARIANT ?= eco2
VIEW_SIGNOFF ?= signoff/tre.toml
VIEW_SOURCE = $(FLOW_WORK)/results/ihp-sg13g2/tre/$(VIEW_VARIANT)
VIEW_DIR = $(CURDIR)/build/views/$(VIEW_VARIANT)
VIEW_PARASITICS_OUT = build/views/$(VIEW_VARIANT)-parasitics
VIEW_PARASITICS = $(CURDIR)/$(VIEW_PARASITICS_OUT)
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_TOLERANCE_PS ?= 20
VIEW_READBACK_PS ?= 1
OPENROAD_VIEW = openroad -no_init -no_splash -threads 4 -exit

.PHONY: views views-gds views-lef views-netlist views-pins views-spef views-sdc views-lib views-check \
    views-check-broken views-source
.NOTPARALLEL: views views-check views-check-broken

views: views-gds views-lef views-netlist views-pins views-spef views-sdc views-lib

# LIBRARIES BY CORNER
# Slow and fast take the flow's fixed copies of the memory views (flow/hooks.mk), and typical gets its own copy here.
VIEW_MEMORY_COPIES = $(CURDIR)/build/views/memory
VIEW_LIBS_slow_1p08V_125C = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(VIEW_MEMORIES),$(FLOW_WORK)/views/$(memory)_slow_1p08V_125C.lib)
VIEW_LIBS_typ_1p20V_25C = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach memory,$(VIEW_MEMORIES),$(VIEW_MEMORY_COPIES)/$(memory)_typ_1p20V_25C.lib)
VIEW_LIBS_fast_1p32V_m40C = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach memory,$(VIEW_MEMORIES),$(FLOW_WORK)/views/$(memory)_fast_1p32V_m55C.lib)
VIEW_LEFS = $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach memory,$(VIEW_MEMORIES),$(VIEW_PLATFORM)/lef/$(memory).lef)

$(FLOW_WORK)/views/%.lib:
	@echo "views: $@ is missing, the flow writes it (flow/hooks.mk)"
	@exit 1

$(VIEW_MEMORY_COPIES)/%.lib: $(VIEW_PLATFORM)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@.tmp
	grep -q 'max_capacitance  : "0.064"' $@.tmp
	mv $@.tmp $@

# SOURCE REVISION
# The stamp changes only with the revision's files, so that no rule of the flow is ever asked to remake them.
VIEW_INPUTS = $(addprefix $(VIEW_SOURCE)/,6_final.odb 6_final.def 6_final.gds)
$(VIEW_DIR)/source.txt: views-source
	mkdir -p $(VIEW_DIR)/logs
	for file in $(VIEW_INPUTS); do test -f $$file || { echo "views: $$file is missing"; exit 1; }; done
	stat -c '%n %s %Y' $(VIEW_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS
views-gds: $(VIEW_DIR)/gds/tre.gds

$(VIEW_DIR)/gds/tre.gds: $(VIEW_DIR)/source.txt
	mkdir -p $(dir $@)
	cp $(VIEW_SOURCE)/6_final.gds $@

# ABSTRACT, NETLISTS AND PIN ORDER
VIEW_ABSTRACT = $(VIEW_DIR)/lef/tre.lef $(VIEW_DIR)/netlist/tre.v $(VIEW_DIR)/netlist/tre_pg.v \
    $(VIEW_DIR)/pins/tre_pins.csv
views-lef views-netlist views-pins: $(VIEW_ABSTRACT)

$(VIEW_ABSTRACT) &: $(VIEW_DIR)/source.txt flow/views/abstract.tcl
	TRE_VIEW_DATABASE=$(VIEW_SOURCE)/6_final.odb TRE_VIEW_DEF=$(VIEW_SOURCE)/6_final.def TRE_VIEW_DIR=$(VIEW_DIR) \
	    $(OPENROAD_VIEW) flow/views/abstract.tcl > $(VIEW_DIR)/logs/abstract.log 2>&1 \
	    || { tail -5 $(VIEW_DIR)/logs/abstract.log; rm -f $(VIEW_ABSTRACT); exit 1; }
	grep -E "^(abstract|pins):" $(VIEW_DIR)/logs/abstract.log

# PARASITICS
# Sign-off's own extraction of the revision, named by corner: slow with max RC, fast with min RC, typical nominal.
VIEW_EXTRACTED = $(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS)/parasitics/$(corner).spef)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/spef/tre_$(corner).spef)
views-spef: $(VIEW_SPEF)

$(VIEW_EXTRACTED) &: $(VIEW_DIR)/source.txt
	signoff run $(VIEW_SIGNOFF) -D variant=$(VIEW_VARIANT) --only parasitics -j 4 --out $(VIEW_PARASITICS_OUT)
	for file in $(VIEW_EXTRACTED); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done

$(VIEW_DIR)/spef/tre_%.spef: $(VIEW_PARASITICS)/parasitics/%.spef
	mkdir -p $(dir $@)
	cp $< $@

# CONSTRAINTS BY MODE
# The committed constraints as the slow corner resolves them, written out without the helper script they source.
views-sdc: $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/sdc/tre_$(mode).sdc)

$(VIEW_DIR)/sdc/tre_%.sdc: $(VIEW_DIR)/source.txt constraints/tre_%.sdc constraints/tre_common.sdc flow/views/sdc.tcl \
    $(VIEW_DIR)/spef/tre_slow_1p08V_125C.spef $(VIEW_LIBS_slow_1p08V_125C)
	mkdir -p $(dir $@) $(VIEW_DIR)/work
	TRE_VIEW_MODE=$* TRE_VIEW_LIBS="$(VIEW_LIBS_slow_1p08V_125C)" TRE_VIEW_DATABASE=$(VIEW_SOURCE)/6_final.odb \
	    TRE_VIEW_SPEF=$(VIEW_DIR)/spef/tre_slow_1p08V_125C.spef TRE_VIEW_OUT=$@ \
	    TRE_VIEW_SLACK=$(VIEW_DIR)/work/tre_$*.slack \
	    $(OPENROAD_VIEW) flow/views/sdc.tcl > $(VIEW_DIR)/logs/sdc_$*.log 2>&1 \
	    || { tail -5 $(VIEW_DIR)/logs/sdc_$*.log; rm -f $@; exit 1; }
	grep "^constraints:" $(VIEW_DIR)/logs/sdc_$*.log

# Timing models leave out the port drivers and loads, which the top brings. The check times the flat block and the
# model alike from the clock ports, without derates and once more with them.
$(VIEW_DIR)/work/tre_func_model.sdc: constraints/tre_common.sdc flow/views/view_sdc.py
	python3 flow/views/view_sdc.py func $@ --no-driver --no-load

$(VIEW_DIR)/check/tre_func_ports.sdc: constraints/tre_common.sdc flow/views/view_sdc.py
	python3 flow/views/view_sdc.py func $@ --no-driver --ideal-reference --ports-only

$(VIEW_DIR)/check/derates.sdc: constraints/tre_common.sdc flow/views/view_sdc.py
	python3 flow/views/view_sdc.py func $@ --derates-only

$(VIEW_DIR)/check/tre_top.v: $(VIEW_DIR)/pins/tre_pins.csv flow/views/model_top.py
	python3 flow/views/model_top.py $< $@

# TIMING MODELS AND THEIR CHECK BY CORNER
VIEW_CHECK_SESSION = TRE_VIEW_PLATFORM=$(VIEW_PLATFORM) TRE_VIEW_SDC=$(VIEW_DIR)/check/tre_func_ports.sdc \
    TRE_VIEW_DERATES=$(VIEW_DIR)/check/derates.sdc
views-lib: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lib/tre_$(corner).lib)

define VIEW_CORNER
$(VIEW_DIR)/lib/tre_$(1).lib: $(VIEW_DIR)/source.txt $(VIEW_DIR)/work/tre_func_model.sdc \
    $(VIEW_DIR)/spef/tre_$(1).spef flow/views/model.tcl flow/views/model_supplies.py $(VIEW_LIBS_$(1))
	mkdir -p $$(dir $$@)
	TRE_VIEW_CORNER=$(1) TRE_VIEW_LIBS="$(VIEW_LIBS_$(1))" TRE_VIEW_DATABASE=$(VIEW_SOURCE)/6_final.odb \
	    TRE_VIEW_SPEF=$(VIEW_DIR)/spef/tre_$(1).spef TRE_VIEW_SDC=$(VIEW_DIR)/work/tre_func_model.sdc \
	    TRE_VIEW_LIB=$$@.tmp $(OPENROAD_VIEW) flow/views/model.tcl > $(VIEW_DIR)/logs/model_$(1).log 2>&1 \
	    || { tail -5 $(VIEW_DIR)/logs/model_$(1).log; exit 1; }
	python3 flow/views/model_supplies.py $$@.tmp
	mv $$@.tmp $$@
	grep -E "^(mean clock arrival|timing model):" $(VIEW_DIR)/logs/model_$(1).log

$(VIEW_DIR)/check/flat_$(1).tsv: $(VIEW_DIR)/netlist/tre.v $(VIEW_DIR)/spef/tre_$(1).spef \
    $(VIEW_DIR)/check/tre_func_ports.sdc $(VIEW_DIR)/check/derates.sdc flow/views/port_timing.tcl $(VIEW_LIBS_$(1))
	$(VIEW_CHECK_SESSION) TRE_VIEW_ROLE=flat TRE_VIEW_CORNER=$(1) TRE_VIEW_LEFS="$(VIEW_LEFS)" \
	    TRE_VIEW_LIBS="$(VIEW_LIBS_$(1))" TRE_VIEW_NETLIST=$(VIEW_DIR)/netlist/tre.v TRE_VIEW_TOP=tre \
	    TRE_VIEW_SPEF=$(VIEW_DIR)/spef/tre_$(1).spef \
	    TRE_VIEW_OUT=$$@ $(OPENROAD_VIEW) flow/views/port_timing.tcl > $(VIEW_DIR)/logs/flat_$(1).log 2>&1 \
	    || { tail -5 $(VIEW_DIR)/logs/flat_$(1).log; rm -f $$@; exit 1; }

$(VIEW_DIR)/check/model_$(1).tsv: $(VIEW_DIR)/lib/tre_$(1).lib $(VIEW_DIR)/lef/tre.lef $(VIEW_DIR)/check/tre_top.v \
    $(VIEW_DIR)/check/tre_func_ports.sdc $(VIEW_DIR)/check/derates.sdc flow/views/port_timing.tcl
	$(VIEW_CHECK_SESSION) TRE_VIEW_ROLE=model TRE_VIEW_CORNER=$(1) TRE_VIEW_LEFS=$(VIEW_DIR)/lef/tre.lef \
	    TRE_VIEW_LIBS=$(VIEW_DIR)/lib/tre_$(1).lib TRE_VIEW_NETLIST=$(VIEW_DIR)/check/tre_top.v TRE_VIEW_TOP=tre_top \
	    TRE_VIEW_OUT=$$@ $(OPENROAD_VIEW) flow/views/port_timing.tcl > $(VIEW_DIR)/logs/model_top_$(1).log 2>&1 \
	    || { tail -5 $(VIEW_DIR)/logs/model_top_$(1).log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_CORNER,$(corner))))

# READ-BACK
$(VIEW_DIR)/check/gds.log: $(VIEW_DIR)/gds/tre.gds $(VIEW_DIR)/lef/tre.lef flow/views/gds_check.py
	@test -n "$(PYTHON_EXE)" || { echo "views: PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/views/gds_check.py $(VIEW_DIR)/gds/tre.gds $(VIEW_DIR)/lef/tre.lef > $@.tmp 2>&1 \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# The netlist with supplies, the parasitics and the written constraints must reproduce the database's worst slack.
$(VIEW_DIR)/check/readback_%.log: $(VIEW_DIR)/sdc/tre_%.sdc $(VIEW_DIR)/netlist/tre_pg.v \
    $(VIEW_DIR)/spef/tre_slow_1p08V_125C.spef flow/views/readback.tcl $(VIEW_LIBS_slow_1p08V_125C)
	mkdir -p $(dir $@)
	TRE_VIEW_PLATFORM=$(VIEW_PLATFORM) TRE_VIEW_MODE=$* TRE_VIEW_LEFS="$(VIEW_LEFS)" \
	    TRE_VIEW_LIBS="$(VIEW_LIBS_slow_1p08V_125C)" TRE_VIEW_NETLIST=$(VIEW_DIR)/netlist/tre_pg.v \
	    TRE_VIEW_SPEF=$(VIEW_DIR)/spef/tre_slow_1p08V_125C.spef TRE_VIEW_SDC=$(VIEW_DIR)/sdc/tre_$*.sdc \
	    TRE_VIEW_SLACK=$(VIEW_DIR)/work/tre_$*.slack TRE_VIEW_TOLERANCE_PS=$(VIEW_READBACK_PS) $(OPENROAD_VIEW) flow/views/readback.tcl > $@.tmp 2>&1 \
	    || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

VIEW_COMPARE = python3 flow/views/compare.py --tolerance-ps $(VIEW_TOLERANCE_PS) --pins $(VIEW_DIR)/pins/tre_pins.csv
views-check: $(VIEW_DIR)/check/gds.log $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/check/readback_$(mode).log) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/check/flat_$(corner).tsv $(VIEW_DIR)/check/model_$(corner).tsv)
	cat $(VIEW_DIR)/check/gds.log
	grep -h -E "^(netlist|read-back)" $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/check/readback_$(mode).log)
	grep -h "^abstract:" $(VIEW_DIR)/logs/model_top_slow_1p08V_125C.log
	$(VIEW_COMPARE) --report $(VIEW_DIR)/check/port_timing.rpt \
	    $(foreach corner,$(VIEW_CORNERS),--model $(VIEW_DIR)/lib/tre_$(corner).lib) \
	    $(foreach corner,$(VIEW_CORNERS),$(corner):$(VIEW_DIR)/check/flat_$(corner).tsv:$(VIEW_DIR)/check/model_$(corner).tsv)

# BROKEN VIEWS
# The model check must fail on a model with spoiled arcs, on a table with an unreadable line and on a missing table.
VIEW_BROKEN = $(VIEW_DIR)/broken
VIEW_BROKEN_FLAT = $(VIEW_DIR)/check/flat_slow_1p08V_125C.tsv
views-check-broken: $(VIEW_DIR)/lib/tre_slow_1p08V_125C.lib $(VIEW_BROKEN_FLAT) $(VIEW_DIR)/check/tre_top.v \
    $(VIEW_DIR)/check/tre_func_ports.sdc $(VIEW_DIR)/check/derates.sdc $(VIEW_DIR)/lef/tre.lef \
    $(VIEW_DIR)/check/model_slow_1p08V_125C.tsv
	mkdir -p $(VIEW_BROKEN)
	python3 tests/cases/views_broken.py $(VIEW_DIR)/lib/tre_slow_1p08V_125C.lib $(VIEW_BROKEN)/tre_slow_1p08V_125C.lib
	$(VIEW_CHECK_SESSION) TRE_VIEW_ROLE=model TRE_VIEW_CORNER=slow_1p08V_125C TRE_VIEW_LEFS=$(VIEW_DIR)/lef/tre.lef \
	    TRE_VIEW_LIBS=$(VIEW_BROKEN)/tre_slow_1p08V_125C.lib TRE_VIEW_NETLIST=$(VIEW_DIR)/check/tre_top.v \
	    TRE_VIEW_TOP=tre_top TRE_VIEW_OUT=$(VIEW_BROKEN)/model_slow_1p08V_125C.tsv \
	    $(OPENROAD_VIEW) flow/views/port_timing.tcl > $(VIEW_BROKEN)/model_top.log 2>&1
	! $(VIEW_COMPARE) --report $(VIEW_BROKEN)/port_timing.rpt --model $(VIEW_BROKEN)/tre_slow_1p08V_125C.lib \
	    slow_1p08V_125C:$(VIEW_BROKEN_FLAT):$(VIEW_BROKEN)/model_slow_1p08V_125C.tsv > $(VIEW_BROKEN)/spoiled.log 2>&1
	cat $(VIEW_BROKEN)/spoiled.log
	grep -Eq "^  rpl_data\[63\] +setup .* FAIL$$" $(VIEW_BROKEN)/spoiled.log
	grep -Eq "^  smp_data\[0\] +setup .* FAIL$$" $(VIEW_BROKEN)/spoiled.log
	grep -Eq "^  smp_data\[0\] +hold .* FAIL$$" $(VIEW_BROKEN)/spoiled.log
	grep -q "^views_check: FAIL, 4 arcs outside" $(VIEW_BROKEN)/spoiled.log
	sed '5s/\t[^\t]*$$//' $(VIEW_BROKEN_FLAT) > $(VIEW_BROKEN)/flat_cut.tsv
	! $(VIEW_COMPARE) --report $(VIEW_BROKEN)/port_timing.rpt --model $(VIEW_DIR)/lib/tre_slow_1p08V_125C.lib \
	    slow_1p08V_125C:$(VIEW_BROKEN)/flat_cut.tsv:$(VIEW_DIR)/check/model_slow_1p08V_125C.tsv > $(VIEW_BROKEN)/cut.log 2>&1
	cat $(VIEW_BROKEN)/cut.log
	grep -q "^views_check: FAIL, .*flat_cut.tsv:5: cannot read line" $(VIEW_BROKEN)/cut.log
	! $(VIEW_COMPARE) --report $(VIEW_BROKEN)/port_timing.rpt --model $(VIEW_DIR)/lib/tre_slow_1p08V_125C.lib \
	    slow_1p08V_125C:$(VIEW_BROKEN_FLAT):$(VIEW_BROKEN)/absent.tsv > $(VIEW_BROKEN)/absent.log 2>&1
	cat $(VIEW_BROKEN)/absent.log
	grep -q "^views_check: FAIL, cannot read .*absent.tsv" $(VIEW_BROKEN)/absent.log
	@echo "views-check-broken: the model check failed on the spoiled model, the cut table and the missing table, as it must"
