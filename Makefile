BUILD_DIR ?= build/woad_tpr
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE ?= constraints/flow.sdc
THREADS := 8

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

# the flow SDC takes its port budgets from the sign-off's own procedures
SIGNOFF_SDC_TCL ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)

export FLOW_HOME SIGNOFF_SDC_TCL

# KLayout's Python module draws the placement picture
PYTHON_EXE ?= python3

export BUILD_DIR := $(abspath $(BUILD_DIR))
export SDC_FILE := $(abspath $(SDC_FILE))
# the flow SDC sources the sign-off modes' common file, so a stage redoes on either
SDC_DEPS := $(SDC_FILE) $(abspath constraints/common.sdc)

OPENROAD := openroad -no_init -exit -threads $(THREADS)
ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/woad_tpr/base
ORFS_REPORTS := $(BUILD_DIR)/orfs/reports/asap7/woad_tpr/base

# SDF* and ICG* are the platform's own; DFFHQx4 has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.DELETE_ON_ERROR:
# an hour of detailed routing, and each ECO round's database, outlive a
# failure of what follows them
.PRECIOUS: $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_eco.odb

.PHONY: all final synth count floorplan pdn scan_swap global_place scan_stitch spares place tree scan_order cts route vt_eco fill \
	eco route_timing gds check check_final clean FORCE
all: final check signoff views

final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/route_timing.rpt $(BUILD_DIR)/congestion.png $(BUILD_DIR)/scan_order_check.txt \
	$(BUILD_DIR)/eco_clock.rpt $(BUILD_DIR)/vt_eco_check.txt $(BUILD_DIR)/vt_clock.rpt \
	$(BUILD_DIR)/placement_view.png check_final

synth: $(BUILD_DIR)/1_synth.v
count: $(BUILD_DIR)/cells.rpt
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan_swap: $(BUILD_DIR)/4_scan.odb
global_place: $(BUILD_DIR)/5_1_global.odb
spares: $(BUILD_DIR)/5_1_spares.odb
scan_stitch: $(BUILD_DIR)/5_2_stitch.odb
place: $(BUILD_DIR)/5_place.odb
tree: $(BUILD_DIR)/6_1_tree.odb
scan_order: $(BUILD_DIR)/6_2_order.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_eco.odb
vt_eco: $(BUILD_DIR)/7_vt.odb
fill: $(BUILD_DIR)/final.odb
route_timing: $(BUILD_DIR)/route_timing.rpt
gds: $(BUILD_DIR)/final.gds

# a stage's stamp is rewritten only when its inputs' content changes, so a
# stage is redone on a change of content and never on a change of date
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs a stage, keeps its log and adds its run time to times.txt
define run
	@mkdir -p $(BUILD_DIR)
	@echo "$(1): log in $(BUILD_DIR)/$(1).log"
	@start=$$(date +%s); \
	( $(2) ) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/times.txt
endef

include flow/views.mk

$(BUILD_DIR)/stamp/synth: $(RTL_FILES) flow/config.mk $(SDC_DEPS) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamp/synth
	rm -rf $(BUILD_DIR)/orfs
	$(call run,synth,$(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(BUILD_DIR)/orfs \
		VERILOG_FILES="$(abspath $(RTL_FILES))" \
		SDC_FILE=$(SDC_FILE) \
		DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		NUM_CORES=$(THREADS) synth)
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/synth.rpt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD_DIR)/stamp/count: $(BUILD_DIR)/1_synth.v scripts/count_cells FORCE
	$(call stamp)

$(BUILD_DIR)/cells.rpt: $(BUILD_DIR)/stamp/count
	$(call run,count,scripts/count_cells $(BUILD_DIR)/1_synth.v $@)

$(BUILD_DIR)/stamp/floorplan: $(BUILD_DIR)/1_synth.v flow/settings.tcl flow/floorplan.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/stamp/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/stamp/pdn: $(BUILD_DIR)/2_floorplan.odb flow/settings.tcl flow/pdn.tcl FORCE
	$(call stamp)

# sign-off feeds the grid at the committed bump points, which must be this grid's
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/stamp/pdn
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)
	cmp $(BUILD_DIR)/feed_points.toml signoff/feed_points.toml

$(BUILD_DIR)/stamp/scan_swap: $(BUILD_DIR)/3_pdn.odb flow/settings.tcl flow/scan_swap.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/stamp/scan_swap
	$(call run,scan_swap,$(OPENROAD) flow/scan_swap.tcl)

$(BUILD_DIR)/stamp/global_place: $(BUILD_DIR)/4_scan.odb $(SDC_DEPS) flow/settings.tcl flow/global_place.tcl flow/region_join.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/5_1_global.odb: $(BUILD_DIR)/stamp/global_place
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

# spare cells for a metal-only ECO, made at the grid's points once the
# design's cells have their global places, and kept from moving
$(BUILD_DIR)/stamp/spares: $(BUILD_DIR)/5_1_global.odb flow/settings.tcl flow/spare_settings.tcl flow/spares.tcl flow/region_join.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/5_1_spares.odb: $(BUILD_DIR)/stamp/spares
	$(call run,spares,$(OPENROAD) flow/spares.tcl)

$(BUILD_DIR)/stamp/scan_stitch: $(BUILD_DIR)/5_1_spares.odb flow/settings.tcl flow/scan_stitch.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/5_2_stitch.odb: $(BUILD_DIR)/stamp/scan_stitch
	$(call run,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD_DIR)/stamp/place: $(BUILD_DIR)/5_2_stitch.odb $(SDC_DEPS) flow/settings.tcl flow/place.tcl flow/region_join.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/stamp/place
	$(call run,place,$(OPENROAD) flow/place.tcl)
	$(PYTHON_EXE) scripts/placement_image.py $(BUILD_DIR)/place_boxes.txt $(BUILD_DIR)/place.png

# the scripted trunk tree and its leaf balance; the scan chains ordered by
# clock leaf; then timing repair and each corner's clock arrivals
TREE_SCRIPTS := flow/cts_trunk.tcl flow/clock_trunk.tcl flow/clock_settings_trunk.tcl

$(BUILD_DIR)/stamp/tree: $(BUILD_DIR)/5_place.odb $(SDC_DEPS) flow/settings.tcl $(TREE_SCRIPTS) flow/region_join.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/6_1_tree.odb: $(BUILD_DIR)/stamp/tree
	$(call run,tree,$(OPENROAD) flow/cts_trunk.tcl)

$(BUILD_DIR)/stamp/scan_order: $(BUILD_DIR)/6_1_tree.odb flow/settings.tcl flow/scan_order.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/6_2_order.odb: $(BUILD_DIR)/stamp/scan_order
	$(call run,scan_order,$(OPENROAD) flow/scan_order.tcl)

# the scan order stage changes only scan connections: every functional pin of
# 6_2_order.odb keeps the driver it has in 6_1_tree.odb
$(BUILD_DIR)/scan_order_check.txt: $(BUILD_DIR)/6_1_tree.odb $(BUILD_DIR)/6_2_order.odb flow/check_scan_order.tcl
	$(call run,scan_order_check,BEFORE_DB=$(BUILD_DIR)/6_1_tree.odb AFTER_DB=$(BUILD_DIR)/6_2_order.odb \
		REPORT=$@ $(OPENROAD) flow/check_scan_order.tcl)

$(BUILD_DIR)/stamp/cts: $(BUILD_DIR)/6_2_order.odb $(SDC_DEPS) flow/settings.tcl flow/clock_settings_trunk.tcl \
		flow/cts_repair.tcl flow/region_join.tcl flow/clock_report.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/stamp/cts
	$(call run,cts,$(OPENROAD) flow/cts_repair.tcl)
	$(call run,cts_clock,$(call clock_report,6_cts.odb,,cts_clock))

# one corner's clock report a session: $(1) database, $(2) SPEF or empty, $(3) report name
define clock_report
	for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner CLOCK_DB=$(BUILD_DIR)/$(1) CLOCK_SPEF=$(2) \
		CLOCK_REPORT=$(BUILD_DIR)/$(3)_$$corner.rpt $(OPENROAD) flow/clock_report.tcl || exit 1; \
	done
endef

# global and detailed routing, signals on M2 to M7
$(BUILD_DIR)/stamp/route: $(BUILD_DIR)/6_cts.odb $(SDC_DEPS) flow/settings.tcl flow/route.tcl \
		flow/region_join.tcl flow/clock_settings_trunk.tcl flow/clock_route_rules.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/stamp/route
	$(call run,route,$(OPENROAD) flow/route.tcl)

# setup, slew and hold repair on the extracted routed database, and the
# changed nets routed again, in a session of its own: ECO_ROUTE=whole routes
# the whole block again in the first round, ECO_ROUTE=incremental only the
# changed nets with the clock nets held (doc/eco.rst, The ECO route)
ECO_ROUTE ?= whole
export ECO_ROUTE

$(BUILD_DIR)/stamp/eco: $(BUILD_DIR)/7_route.odb $(SDC_DEPS) flow/settings.tcl flow/eco.tcl \
		flow/slew_repair.tcl flow/region_join.tcl flow/clock_settings_trunk.tcl flow/clock_route_rules.tcl \
		flow/eco_extract.tcl flow/eco_hold.tcl FORCE
	$(call stamp,$(ECO_ROUTE))

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/stamp/eco
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

# the clock report after the ECO's route, on its extracted parasitics; a
# bound that it misses is a finding of the report and stops no stage, while a
# report that did not run to its verdict stops the build
$(BUILD_DIR)/eco_clock.rpt: $(BUILD_DIR)/7_eco.odb scripts/clock_report
	$(call run,eco_clock,scripts/clock_report $< $@ $(BUILD_DIR)/7_eco.spef || grep -q '^CLOCK REPORT FAIL: ' $@)

# the ECO session writes its SPEF beside its database
$(BUILD_DIR)/7_eco.spef: $(BUILD_DIR)/7_eco.odb ;

# flavour swaps on the ECO's database: clock cells slowed or sped up until the
# skew and insertion targets hold at SS, TT and FF, and the hold misses that
# the ECO left slowed, in the flow's SDC and in each sign-off mode; no cell is
# added, moved or resized and no wire changes, so the ECO's SPEF still holds
VT_MODE_SDCS := $(abspath constraints/func.sdc constraints/bist.sdc constraints/shift.sdc constraints/capture.sdc)

$(BUILD_DIR)/stamp/vt_eco: $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.spef $(SDC_DEPS) $(VT_MODE_SDCS) \
		flow/settings.tcl flow/clock_settings_trunk.tcl flow/eco_hold.tcl flow/vt_eco.tcl flow/vt_eco_mode.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/7_vt.odb: $(BUILD_DIR)/stamp/vt_eco
	$(call run,vt_eco,$(OPENROAD) flow/vt_eco.tcl)

# the swapped database differs from the ECO's only in flavours
$(BUILD_DIR)/vt_eco_check.txt: $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_vt.odb flow/check_vt_eco.tcl flow/eco_hold.tcl
	$(call run,vt_eco_check,BEFORE_DB=$(BUILD_DIR)/7_eco.odb AFTER_DB=$(BUILD_DIR)/7_vt.odb REPORT=$@ \
		$(OPENROAD) flow/check_vt_eco.tcl)

# the clock report after the swaps, on the ECO's parasitics; a missed bound is
# a finding of the report, as after the ECO, and a report that did not reach
# its verdict stops the build
$(BUILD_DIR)/vt_clock.rpt: $(BUILD_DIR)/7_vt.odb $(BUILD_DIR)/7_eco.spef scripts/clock_report
	$(call run,vt_clock,scripts/clock_report $< $@ $(BUILD_DIR)/7_eco.spef || grep -q '^CLOCK REPORT FAIL: ' $@)

# filler cells, final database, DEF and netlist
$(BUILD_DIR)/stamp/fill: $(BUILD_DIR)/7_vt.odb flow/settings.tcl flow/fill.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/stamp/fill
	$(call run,fill,$(OPENROAD) flow/fill.tcl)

# timing at both corners with extracted parasitics
$(BUILD_DIR)/stamp/route_timing: $(BUILD_DIR)/final.odb $(SDC_DEPS) flow/settings.tcl \
		flow/route_timing.tcl flow/clock_report.tcl FORCE
	$(call stamp)

$(BUILD_DIR)/route_timing.rpt: $(BUILD_DIR)/stamp/route_timing
	$(call run,route_timing,$(OPENROAD) flow/route_timing.tcl)
	$(call run,route_clock,$(call clock_report,final.odb,$(BUILD_DIR)/final.spef,route_clock))

# GDS streamed by KLayout from the final DEF, and a picture of it
$(BUILD_DIR)/stamp/gds: $(BUILD_DIR)/final.odb flow/stream_gds.py flow/layout_image.py FORCE
	$(call stamp)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/stamp/gds
	$(call run,gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD_DIR)/final.def $@)
	$(call run,layout_image,$(PYTHON_EXE) flow/layout_image.py $@ $(BUILD_DIR)/final.png)

# the final database's placement by unit, with the macros and the clock tree
# above its leaves, to read beside final.png
$(BUILD_DIR)/stamp/placement_view: $(BUILD_DIR)/final.odb flow/placement_view.tcl flow/placement_view.py FORCE
	$(call stamp)

$(BUILD_DIR)/placement_view.png: $(BUILD_DIR)/stamp/placement_view
	$(call run,placement_view,VIEW_DB=$(BUILD_DIR)/final.odb VIEW_ITEMS=$(BUILD_DIR)/placement_view.txt \
		$(OPENROAD) flow/placement_view.tcl && \
		$(PYTHON_EXE) flow/placement_view.py $(BUILD_DIR)/placement_view.txt $@)

# routing usage of the final wires, tile by tile
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(BUILD_DIR)/stamp/congestion: $(BUILD_DIR)/final.odb flow/congestion_map.py FORCE
	$(call stamp)

$(BUILD_DIR)/congestion.png: $(BUILD_DIR)/stamp/congestion
	$(call run,congestion,python3 flow/congestion_map.py $(BUILD_DIR)/final.def $(TECH_LEF) $@ $(BUILD_DIR)/congestion.txt)

check: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/cells.rpt $(BUILD_DIR)/scan_order_check.txt
	scripts/utilisation $(BUILD_DIR)/5_place.odb
	scripts/slvt_share $(BUILD_DIR)/5_place.odb
	scripts/check_floorplan $(BUILD_DIR)/5_place.odb
	# the floorplan check fails when a strip unit's flop lies outside the fence
	DATABASE=$(BUILD_DIR)/5_place.odb OUTPUT=$(BUILD_DIR)/bad_strip_cell.odb $(OPENROAD) tests/cases/floorplan/move_strip_cell.tcl
	! scripts/check_floorplan $(BUILD_DIR)/bad_strip_cell.odb > $(BUILD_DIR)/check_bad_strip.txt 2>&1
	grep -q "^FAIL  strip units' cells inside the region (1 outside" $(BUILD_DIR)/check_bad_strip.txt
	# cells that repair adds for the strip's units stay in its fence
	DATABASE=$(BUILD_DIR)/5_place.odb OUTPUT=$(BUILD_DIR)/join_test.odb $(OPENROAD) tests/cases/floorplan/join_buffers.tcl
	# the scan order check fails when a buffer that drives function takes the
	# last flop and the scan-out path (run 10's fault), and names its input pin
	DATABASE=$(BUILD_DIR)/6_2_order.odb OUTPUT=$(BUILD_DIR)/bad_scan_end.odb \
		$(OPENROAD) tests/cases/scan_order/move_chain_end_buffer.tcl > $(BUILD_DIR)/bad_scan_end.log 2>&1
	! BEFORE_DB=$(BUILD_DIR)/6_1_tree.odb AFTER_DB=$(BUILD_DIR)/bad_scan_end.odb REPORT=$(BUILD_DIR)/check_bad_scan_end.txt \
		$(OPENROAD) flow/check_scan_order.tcl > $(BUILD_DIR)/check_bad_scan_end.log 2>&1
	grep -q "^SCAN ORDER CHECK FAIL: [0-9]* differences" $(BUILD_DIR)/check_bad_scan_end.txt
	pin=$$(sed -n 's/^planted pin //p' $(BUILD_DIR)/bad_scan_end.log) && test -n "$$pin" && \
		grep -qF "  $$pin driver " $(BUILD_DIR)/check_bad_scan_end.txt
	# and when one scan flop's D pin takes another flop's output
	DATABASE=$(BUILD_DIR)/6_2_order.odb OUTPUT=$(BUILD_DIR)/bad_scan_d.odb \
		$(OPENROAD) tests/cases/scan_order/reconnect_d_pin.tcl > $(BUILD_DIR)/bad_scan_d.log 2>&1
	! BEFORE_DB=$(BUILD_DIR)/6_1_tree.odb AFTER_DB=$(BUILD_DIR)/bad_scan_d.odb REPORT=$(BUILD_DIR)/check_bad_scan_d.txt \
		$(OPENROAD) flow/check_scan_order.tcl > $(BUILD_DIR)/check_bad_scan_d.log 2>&1
	grep -q "^SCAN ORDER CHECK FAIL: 1 differences" $(BUILD_DIR)/check_bad_scan_d.txt
	pin=$$(sed -n 's/^planted pin //p' $(BUILD_DIR)/bad_scan_d.log) && test -n "$$pin" && \
		grep -qF "  $$pin driver " $(BUILD_DIR)/check_bad_scan_d.txt
	scripts/check_spares $(BUILD_DIR)/5_place.odb
	# the spare check fails when the cluster that the farthest registers lean
	# on is removed, when two spare inputs share a tie, and when a spare is
	# moved off its site
	DATABASE=$(BUILD_DIR)/5_place.odb OUTPUT=$(BUILD_DIR)/bad_spare_cluster.odb \
		$(OPENROAD) tests/cases/spares/remove_cluster.tcl > $(BUILD_DIR)/bad_spare_cluster.log 2>&1
	! scripts/check_spares $(BUILD_DIR)/bad_spare_cluster.odb > $(BUILD_DIR)/check_bad_spare_cluster.txt 2>&1
	grep -q "^FAIL  [0-9]* clusters, [0-9]* expected" $(BUILD_DIR)/check_bad_spare_cluster.txt
	grep -q "^FAIL  [0-9]* registers within" $(BUILD_DIR)/check_bad_spare_cluster.txt
	DATABASE=$(BUILD_DIR)/5_place.odb OUTPUT=$(BUILD_DIR)/bad_spare_tie.odb \
		$(OPENROAD) tests/cases/spares/share_tie.tcl > $(BUILD_DIR)/bad_spare_tie.log 2>&1
	! scripts/check_spares $(BUILD_DIR)/bad_spare_tie.odb > $(BUILD_DIR)/check_bad_spare_tie.txt 2>&1
	grep -q "^FAIL  [0-9]* spare inputs each on a TIELO net of its own" $(BUILD_DIR)/check_bad_spare_tie.txt
	grep -qF "spare_c000_nand2_1/B on net spare_c000_nand2_1_tie_A_net with 3 pins" $(BUILD_DIR)/check_bad_spare_tie.txt
	DATABASE=$(BUILD_DIR)/5_place.odb OUTPUT=$(BUILD_DIR)/bad_spare_site.odb \
		$(OPENROAD) tests/cases/spares/move_spare.tcl > $(BUILD_DIR)/bad_spare_site.log 2>&1
	! scripts/check_spares $(BUILD_DIR)/bad_spare_site.odb > $(BUILD_DIR)/check_bad_spare_site.txt 2>&1
	grep -q "^FAIL  [0-9]* spare cells and ties FIRM on legal sites (0 not FIRM, 1 off a site" $(BUILD_DIR)/check_bad_spare_site.txt

check_final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/7_vt.odb
	scripts/utilisation $(BUILD_DIR)/final.odb
	scripts/slvt_share $(BUILD_DIR)/final.odb
	scripts/check_floorplan $(BUILD_DIR)/final.odb
	scripts/check_spares $(BUILD_DIR)/final.odb
	# the flavour check fails on a resized cell and on a moved one, and names it
	for case in resize_cell move_cell; do \
		DATABASE=$(BUILD_DIR)/7_vt.odb OUTPUT=$(BUILD_DIR)/bad_vt_$$case.odb \
			$(OPENROAD) tests/cases/vt_eco/$$case.tcl > $(BUILD_DIR)/bad_vt_$$case.log 2>&1 || exit 1; \
		! BEFORE_DB=$(BUILD_DIR)/7_vt.odb AFTER_DB=$(BUILD_DIR)/bad_vt_$$case.odb REPORT=$(BUILD_DIR)/check_bad_vt_$$case.txt \
			$(OPENROAD) flow/check_vt_eco.tcl > /dev/null 2>&1 || exit 1; \
		grep -q "^VT ECO CHECK FAIL: 1 differences" $(BUILD_DIR)/check_bad_vt_$$case.txt || exit 1; \
		inst=$$(sed -n 's/^planted instance //p' $(BUILD_DIR)/bad_vt_$$case.log) && test -n "$$inst" && \
			grep -qF "instance $$inst:" $(BUILD_DIR)/check_bad_vt_$$case.txt || exit 1; \
	done

clean:
	rm -rf build/woad_tpr

FORCE:

# further draws of the sign-off's DRC windows on the final GDS, and the
# distinct windows that all draws, the whole sign-off's too, judged together
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_THREADS ?= 4

.PHONY: drc_draws
drc_draws: $(BUILD_DIR)/final.gds
	for seed in $(DRC_SEEDS); do \
		test -f build/signoff/drc_$$seed/report.json || \
			signoff run signoff/woad_tpr.toml --only drc --seed $$seed -j $(DRC_THREADS) --out build/signoff/drc_$$seed \
			> build/signoff/drc_$$seed.log 2>&1 || true; \
	done; \
	scripts/drc_windows $(BUILD_DIR)/final.gds build/signoff/full $(DRC_SEEDS:%=build/signoff/drc_%) | tee $(BUILD_DIR)/drc_windows.txt
	# the count fails on a draw with one window twice
	tests/cases/drc_windows/duplicate_window.sh build/signoff/drc_$(word 1,$(DRC_SEEDS)) $(BUILD_DIR)/drc_duplicate
	! scripts/drc_windows $(BUILD_DIR)/final.gds $(BUILD_DIR)/drc_duplicate > $(BUILD_DIR)/drc_windows_bad.txt
	grep -q "^DRC WINDOWS FAIL: .*squares hold two windows of one draw" $(BUILD_DIR)/drc_windows_bad.txt

# the metal-only trial of release 1.2 on a copy of the final database: spare
# cells joined by metal alone, and only the edited nets routed, with the clock
# nets held (flow/eco_trial.tcl, doc/eco.rst); extraction, GDS, clock report
# and the spare and floorplan checks on its result
TRIAL_DIR := $(BUILD_DIR)/trial
TRIAL_SIGNOFF_CHECKS := frozen,equiv,rtl,gatesim,bench,slack,routing,drc,lvs

.PHONY: trial trial_signoff
trial: $(TRIAL_DIR)/eco_trial.gds $(TRIAL_DIR)/eco_trial_clock.rpt
	scripts/check_spares $(TRIAL_DIR)/eco_trial.odb
	scripts/check_floorplan $(TRIAL_DIR)/eco_trial.odb

# final.spef comes with route_timing.rpt
$(TRIAL_DIR)/eco_trial.odb: $(BUILD_DIR)/final.odb $(BUILD_DIR)/route_timing.rpt $(SDC_DEPS) flow/settings.tcl \
		flow/eco_trial.tcl flow/eco_hold.tcl flow/eco_extract.tcl flow/clock_settings_trunk.tcl flow/clock_route_rules.tcl
	@mkdir -p $(TRIAL_DIR)
	$(call run,trial,TRIAL_DIR=$(TRIAL_DIR) TRIAL_START=$(BUILD_DIR)/final.odb TRIAL_SPEF=$(BUILD_DIR)/final.spef \
		$(OPENROAD) flow/eco_trial.tcl)

$(TRIAL_DIR)/eco_trial.gds: $(TRIAL_DIR)/eco_trial.odb flow/stream_gds.py
	$(call run,trial_gds,$(PYTHON_EXE) flow/stream_gds.py $(TRIAL_DIR)/eco_trial.def $@)

# the held clock keeps the release's figures; a bound that the release
# misses is recorded here and stops nothing, a report without its verdict does
$(TRIAL_DIR)/eco_trial_clock.rpt: $(TRIAL_DIR)/eco_trial.odb scripts/clock_report
	$(call run,trial_clock,scripts/clock_report $< $@ $(TRIAL_DIR)/eco_trial.spef || grep -q '^CLOCK REPORT FAIL: ' $@)

# the trial's sign-off against the release's final database; first the
# frozen check must fail on a trial with a taken spare moved one site, and on
# one with a cell added (design review DR-16)
trial_signoff: trial
	mkdir -p $(TRIAL_DIR)/bad_move $(TRIAL_DIR)/bad_add
	DATABASE=$(TRIAL_DIR)/eco_trial.odb OUTPUT=$(TRIAL_DIR)/bad_move/eco_trial.odb \
		$(OPENROAD) tests/cases/eco_trial/move_spare.tcl > $(TRIAL_DIR)/bad_move.log 2>&1
	! signoff run signoff/eco_trial.toml --only frozen -D layout=$(BUILD_DIR) -D trial=$(TRIAL_DIR)/bad_move \
		--out build/signoff/eco_trial_bad_move > $(TRIAL_DIR)/bad_move_signoff.log 2>&1
	grep -q '^SIGNOFF FAIL' $(TRIAL_DIR)/bad_move_signoff.log
	grep -A1 '"name": "placement"' build/signoff/eco_trial_bad_move/report.json | grep -q '"status": "fail"'
	grep -A1 '"name": "base_layers"' build/signoff/eco_trial_bad_move/report.json | grep -q '"status": "fail"'
	DATABASE=$(TRIAL_DIR)/eco_trial.odb OUTPUT=$(TRIAL_DIR)/bad_add/eco_trial.odb \
		$(OPENROAD) tests/cases/eco_trial/add_cell.tcl > $(TRIAL_DIR)/bad_add.log 2>&1
	! signoff run signoff/eco_trial.toml --only frozen -D layout=$(BUILD_DIR) -D trial=$(TRIAL_DIR)/bad_add \
		--out build/signoff/eco_trial_bad_add > $(TRIAL_DIR)/bad_add_signoff.log 2>&1
	grep -q '^SIGNOFF FAIL' $(TRIAL_DIR)/bad_add_signoff.log
	grep -A1 '"name": "base_layers"' build/signoff/eco_trial_bad_add/report.json | grep -q '"status": "fail"'
	signoff run signoff/eco_trial.toml --only $(TRIAL_SIGNOFF_CHECKS) -D layout=$(BUILD_DIR) -D trial=$(TRIAL_DIR) \
		-j $(THREADS) --out build/signoff/eco_trial

# the test that CI runs on every landing
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants,faults

.PHONY: ci
ci:
	python3 -m pytest -q -p no:cacheprovider model
	python3 model/gen_cases.py --check
	scripts/xcheck
	scripts/bench_lanes -j $(THREADS)
	scripts/bist_fault -d build/bist_fault
	! scripts/bist_fault -d build/bist_fault_bad tests/cases/bist_fault/bad_row.case
	python3 flow/congestion_map.py tests/cases/congestion/good.def $(TECH_LEF) build/congestion_case.png build/congestion_case.txt
	! python3 flow/congestion_map.py tests/cases/congestion/bad_no_nets.def $(TECH_LEF) build/congestion_bad.png build/congestion_bad.txt
	$(PYTHON_EXE) flow/placement_view.py tests/cases/placement_view/good.txt build/placement_view_case.png
	for case in tests/cases/placement_view/bad_*.txt; do \
		! $(PYTHON_EXE) flow/placement_view.py $$case build/placement_view_bad.png || exit 1; \
	done
	signoff run signoff/woad_tpr.toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out build/signoff/ci
	$(MAKE) place check
	signoff run signoff/woad_tpr.toml --early $(BUILD_DIR)/5_place.odb -j $(THREADS) --out build/signoff/early

# the whole sign-off on the final layout and the project's own checks; each
# runs whatever the others gave, and any failure fails the target
.PHONY: signoff
signoff: final
	status=0; \
	scripts/xcheck || status=1; \
	scripts/bench_lanes -j $(THREADS) || status=1; \
	scripts/scan_flush $(BUILD_DIR)/final.odb || status=1; \
	scripts/clock_report $(BUILD_DIR)/final.odb $(BUILD_DIR)/final_clock.rpt $(BUILD_DIR)/final.spef || status=1; \
	signoff run signoff/woad_tpr.toml -j $(THREADS) --record --out build/signoff/full || status=1; \
	exit $$status
