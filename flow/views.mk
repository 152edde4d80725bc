# hand-off views of a final database; included by the Makefile, which defines
# OPENROAD, BUILD_DIR, PYTHON_EXE and the stamp and run macros. VIEWS_DB names
# the folder of final.odb and final.gds, the flow's own by default.
VIEWS_DB ?= $(BUILD_DIR)
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_work
VIEW_MODES := func bist shift capture
VIEW_CORNERS := ss tt ff
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
# bist mode has func's constraints but for case analysis of the same values,
# so func's models serve it; each mode and corner has a late and an early model
VIEW_LIB_MODES := func shift capture
VIEW_LIBS := $(foreach mode,$(VIEW_LIB_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIB_FILES := $(foreach lib,$(VIEW_LIBS),$(VIEWS_DIR)/woad_tpr_$(lib)_late.lib $(VIEWS_DIR)/woad_tpr_$(lib)_early.lib)
# the sign-off's timing folder, whose port slacks the views must reproduce
SIGNOFF_TIMING ?= build/signoff/full/timing
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

.PHONY: views views_readback
views: $(VIEWS_DIR)/readback_bad.txt $(VIEWS_DIR)/readback_model_bad.txt $(VIEWS_DIR)/woad_tpr.scandef $(VIEWS_DIR)/scan_readback.txt $(VIEWS_DIR)/woad_tpr.gds $(VIEWS_DIR)/woad_tpr.lef $(VIEWS_DIR)/woad_tpr.v $(VIEWS_DIR)/woad_tpr.spef \
	$(VIEW_LIB_FILES) $(VIEW_SDCS:%=$(VIEWS_DIR)/woad_tpr_%.sdc) \
	$(VIEWS_DIR)/readback.txt

views_readback: $(VIEWS_DIR)/readback.txt

# layout as the flow streamed it
$(VIEWS_DIR)/woad_tpr.gds: $(VIEWS_DB)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract: die, pins and obstructions, each pin left open to its edge
$(BUILD_DIR)/stamp/views_lef: $(VIEWS_DB)/final.odb flow/settings.tcl flow/views_lef.tcl FORCE
	$(call stamp,$(VIEWS_DIR))

$(VIEWS_DIR)/woad_tpr.lef: $(BUILD_DIR)/stamp/views_lef
	@mkdir -p $(@D)
	$(call run,views_lef,$(VIEWS_ENV) $(OPENROAD) flow/views_lef.tcl)

# extracted parasitics and the netlist without physical cells, from one
# session; the kit's one rule set serves every corner. The view's SPEF
# escapes the slashes of flat names for a timer that reads the netlist; the
# sessions on the database read the SPEF as OpenROAD wrote it.
$(BUILD_DIR)/stamp/views_spef: $(VIEWS_DB)/final.odb flow/settings.tcl flow/views_spef.tcl FORCE
	$(call stamp,$(VIEWS_DIR))

$(VIEWS_DIR)/woad_tpr.spef: $(BUILD_DIR)/stamp/views_spef
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(call run,views_spef,$(VIEWS_ENV) $(OPENROAD) flow/views_spef.tcl)

$(VIEWS_DIR)/woad_tpr.v $(VIEWS_WORK)/woad_tpr.spef: $(VIEWS_DIR)/woad_tpr.spef
	test -s $@

# one SDC a mode and corner, the port budgets resolved against that corner's
# mean register clock arrival
$(VIEW_SDCS:%=$(BUILD_DIR)/stamp/views_sdc_%): $(BUILD_DIR)/stamp/views_sdc_%: $(VIEWS_DB)/final.odb \
		$(VIEWS_WORK)/woad_tpr.spef $(wildcard constraints/*.sdc) flow/settings.tcl flow/views_sdc.tcl FORCE
	$(call stamp,$(VIEWS_DIR))

$(VIEW_SDCS:%=$(VIEWS_DIR)/woad_tpr_%.sdc): $(VIEWS_DIR)/woad_tpr_%.sdc: $(BUILD_DIR)/stamp/views_sdc_%
	$(call run,views_sdc_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(VIEWS_ENV) $(OPENROAD) flow/views_sdc.tcl)

# a late and an early timing model a mode and corner, measured in sta on the
# netlist, SPEF and SDC views (characterise), then set for the top's drivers
# at the model's pins and written (split), each in a session of its own
$(VIEW_LIBS:%=$(BUILD_DIR)/stamp/views_lib_%): $(BUILD_DIR)/stamp/views_lib_%: $(VIEWS_DIR)/woad_tpr.v \
		$(VIEWS_DIR)/woad_tpr.spef $(VIEWS_DIR)/woad_tpr_%.sdc flow/settings.tcl flow/views_lib.tcl FORCE
	$(call stamp,$(VIEWS_DIR))

$(VIEW_LIBS:%=$(VIEWS_DIR)/woad_tpr_%_late.lib): $(VIEWS_DIR)/woad_tpr_%_late.lib: $(BUILD_DIR)/stamp/views_lib_%
	@mkdir -p $(VIEWS_WORK)
	$(call run,views_lib_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_LIB_PART=characterise $(VIEWS_ENV) sta -no_init -exit -threads $(THREADS) flow/views_lib.tcl)
	$(call run,views_lib_split_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_LIB_PART=split $(VIEWS_ENV) sta -no_init -exit flow/views_lib.tcl)

$(VIEW_LIBS:%=$(VIEWS_DIR)/woad_tpr_%_early.lib): $(VIEWS_DIR)/woad_tpr_%_early.lib: $(VIEWS_DIR)/woad_tpr_%_late.lib
	test -s $@

# every view read back by the tool that uses it: the abstract by OpenROAD,
# abstract and GDS by KLayout, netlist, SPEF, SDC and Liberty by OpenSTA, each
# timing view's port slacks beside the sign-off's
VIEW_FILES := $(VIEWS_DIR)/woad_tpr.gds $(VIEWS_DIR)/woad_tpr.lef $(VIEWS_DIR)/woad_tpr.v $(VIEWS_DIR)/woad_tpr.spef \
	$(VIEW_LIB_FILES) $(VIEW_SDCS:%=$(VIEWS_DIR)/woad_tpr_%.sdc)

$(VIEWS_DIR)/readback.txt: $(VIEW_FILES) $(wildcard $(SIGNOFF_TIMING)/*/*/sta.tsv) flow/views_readback.tcl flow/views_readback.py
	$(call run,views_readback_lef,READBACK_PART=lef $(VIEWS_ENV) $(OPENROAD) flow/views_readback.tcl)
	$(call run,views_readback_layout,$(PYTHON_EXE) flow/views_readback.py $(VIEWS_DIR))
	for corner in $(VIEW_CORNERS); do \
		for part in timing $(VIEW_MODES:%=model_%); do \
			echo "views_readback_$${part}_$$corner: log in $(BUILD_DIR)/views_readback_$${part}_$$corner.log"; \
			modes="$(VIEW_MODES)"; test $$part = timing || modes=$${part#model_}; \
			env READBACK_PART=$${part%%_*} READBACK_MODES="$$modes" VIEW_CORNER=$$corner SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
				$(VIEWS_ENV) sta -no_init -exit flow/views_readback.tcl > $(BUILD_DIR)/views_readback_$${part}_$$corner.log 2>&1 || \
				{ tail -n 20 $(BUILD_DIR)/views_readback_$${part}_$$corner.log; exit 1; }; \
		done; \
	done
	cat $(foreach part,lef layout $(foreach corner,$(VIEW_CORNERS),timing_$(corner) $(VIEW_MODES:%=model_%_$(corner))),$(BUILD_DIR)/views_readback_$(part).log) \
		| grep -v '^\[INFO\|^Warning 1212\|^OpenSTA\|^License\|^This \|^under certain' > $@

# the readback fails on a func SDC view at SS whose first output budget is
# 2 ps larger than the sign-off's
$(VIEWS_DIR)/readback_bad.txt: $(VIEWS_DIR)/readback.txt tests/cases/views/shift_budget.sh
	tests/cases/views/shift_budget.sh $(VIEWS_DIR) $(VIEWS_WORK)/shifted
	! env READBACK_PART=timing READBACK_MODES=func VIEW_CORNER=ss SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
		VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_WORK)/shifted VIEWS_WORK=$(VIEWS_WORK)/shifted \
		sta -no_init -exit flow/views_readback.tcl > $(BUILD_DIR)/views_readback_shifted.log 2>&1
	grep "^READBACK FAIL: .*port slack differs from the sign-off's by 2.00 ps" $(BUILD_DIR)/views_readback_shifted.log > $@

# the models' readback fails on a func late model at SS whose first setup
# check is 2 ps smaller than measured
$(VIEWS_DIR)/readback_model_bad.txt: $(VIEWS_DIR)/readback.txt tests/cases/views/model_arc.sh
	tests/cases/views/model_arc.sh $(VIEWS_DIR) $(VIEWS_WORK) $(VIEWS_WORK)/model_arc
	! env READBACK_PART=model READBACK_MODES=func VIEW_CORNER=ss VIEWS_DB=$(VIEWS_DB) \
		VIEWS_DIR=$(VIEWS_WORK)/model_arc VIEWS_WORK=$(VIEWS_WORK)/model_arc \
		sta -no_init -exit flow/views_readback.tcl > $(BUILD_DIR)/views_readback_model_arc.log 2>&1
	grep "^READBACK FAIL: Liberty func ss: port slack differs from the netlist view's by 2.00 ps" $(BUILD_DIR)/views_readback_model_arc.log > $@

# the scan chains traced from the database: a scan DEF and a table. The
# readback runs scan_flush on the same database and compares the view with
# the netlist and simulation it leaves and with the chain report; a copy of
# the view with two flops swapped must fail it.
VIEWS_SCAN_FLUSH := $(VIEWS_WORK)/scan_flush

$(BUILD_DIR)/stamp/views_scan: $(VIEWS_DB)/final.odb constraints/shift.sdc flow/settings.tcl flow/views_scan.tcl FORCE
	$(call stamp,$(VIEWS_DIR))

$(VIEWS_DIR)/woad_tpr.scandef: $(BUILD_DIR)/stamp/views_scan
	@mkdir -p $(@D)
	$(call run,views_scan,$(VIEWS_ENV) $(OPENROAD) flow/views_scan.tcl)

$(VIEWS_DIR)/woad_tpr_scan_chains.txt: $(VIEWS_DIR)/woad_tpr.scandef
	test -s $@

$(VIEWS_DIR)/scan_readback.txt: $(VIEWS_DIR)/woad_tpr.scandef $(VIEWS_DIR)/woad_tpr_scan_chains.txt \
		$(VIEWS_DB)/final.def $(VIEWS_DB)/scan_chains.txt scripts/scan_flush tb/scan_flush_tb.v \
		flow/views_scan_readback.py tests/cases/scan_view/bad_view.py
	@mkdir -p $(VIEWS_WORK)
	$(call run,views_scan_flush,scripts/scan_flush -d $(VIEWS_SCAN_FLUSH) $(VIEWS_DB)/final.odb $(VIEWS_DB)/scan_chains.txt)
	$(call run,views_scan_readback,python3 flow/views_scan_readback.py $(VIEWS_DIR) $(VIEWS_SCAN_FLUSH) \
		$(VIEWS_DB)/scan_chains.txt $(VIEWS_DB)/final.def $(VIEWS_DB)/final.odb $(VIEWS_WORK)/scan_readback)
	python3 tests/cases/scan_view/bad_view.py swap $(VIEWS_DIR) $(VIEWS_WORK)/scan_view_swap
	! python3 flow/views_scan_readback.py $(VIEWS_WORK)/scan_view_swap $(VIEWS_SCAN_FLUSH) $(VIEWS_DB)/scan_chains.txt \
		$(VIEWS_DB)/final.def $(VIEWS_DB)/final.odb $(VIEWS_WORK)/scan_readback_swap > $(VIEWS_WORK)/scan_readback_swap.txt
	grep -q "^SCAN VIEW READBACK FAIL: chain 5: order differs from scan_flush's netlist at position 300" \
		$(VIEWS_WORK)/scan_readback_swap.txt
	cp $(BUILD_DIR)/views_scan_readback.log $@
