SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
THREADS ?= 4
PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include flow/settings.mk

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
RTL_grd_lane ?= $(call design_files,grd_lane)
RTL_grd_top ?= $(call design_files,grd_top)

MACRO_LEFS_grd_lane = $(SRAM_FLOW_LEF)
MACRO_LEFS_grd_top = $(grd_top_MACRO_LEF)
LIBS_grd_lane_slow = $(CELL_LIB_slow) $(SRAM_LIB_slow)
LIBS_grd_lane_typ = $(CELL_LIB_typ) $(SRAM_LIB_typ)
LIBS_grd_lane_fast = $(CELL_LIB_fast) $(SRAM_LIB_fast)
LIBS_grd_top_slow = $(CELL_LIB_slow) $(grd_top_MACRO_LIB_slow)
LIBS_grd_top_typ = $(CELL_LIB_typ) $(grd_top_MACRO_LIB_typ)
LIBS_grd_top_fast = $(CELL_LIB_fast) $(grd_top_MACRO_LIB_fast)
CORNERS ?= slow fast

TIME = /usr/bin/time -f "%e s elapsed, %M kB peak"
# a stage repeats exactly only at a fixed thread count, so flow/settings.mk pins each level's counts;
# THREADS and ROUTE_THREADS serve what has none
level_threads = $(or $($(1)_THREADS),$(THREADS))
level_route_threads = $(or $($(1)_ROUTE_THREADS),$(ROUTE_THREADS))
OPENROAD = $(TIME) openroad -no_init -no_splash -exit -threads $(call level_threads,$*)
OPENROAD_PYTHON = $(TIME) openroad -python -no_splash -exit -threads $(call level_threads,$*)
OPENROAD_ROUTE = $(TIME) openroad -no_init -no_splash -exit -threads $(call level_route_threads,$*)
KLAYOUT = $(TIME) klayout -zz

# session environment of a level
session = env LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$(call level_threads,$(1)) CORNERS="$(CORNERS)" \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	LIBS_slow="$(LIBS_$(1)_slow)" LIBS_typ="$(LIBS_$(1)_typ)" LIBS_fast="$(LIBS_$(1)_fast)" \
	SDC_func=$($(1)_SDC_func) SDC_scan_shift=$($(1)_SDC_scan_shift) RC_TCL=$(or $($(1)_RC_TCL),$(RC_TCL)) PLATFORM_RC=$(RC_TCL) \
	DONT_USE="$(PLACE_DONT_USE)" ROUTING_LAYERS="$($(1)_ROUTING_LAYERS)" $(FLOORPLAN_ENV_$(1)) $(BUDGET_ENV_$(1))

# $(call stage,LEVEL,LOG,COMMAND): run a tool with its output in the level's log, shown in part on failure
stage = $(call session,$(1)) $(3) > build/$(1)/logs/$(2).log 2>&1 \
	|| (tail -40 build/$(1)/logs/$(2).log; exit 1); tail -1 build/$(1)/logs/$(2).log

.PHONY: all lane top views lane-final top-final pictures cell-reports top-power-sources top-rc-fit ci ci-checks ci-flow ci-flow-selftest ci-early check-floorplan \
	check-floorplan-selftest bench-beat-loss bench-beat-loss-selftest check-bench-vectors check-bench-vectors-selftest \
	model signoff signoff-lane signoff-top signoff-eco release-check \
	clean FORCE
.NOTINTERMEDIATE:

all: lane-final top-final

lane: build/grd_lane/4_place.odb
top: build/grd_top/4_place.odb
views: $(grd_top_MACRO_LEF) $(grd_top_MACRO_LIB_slow) $(grd_top_MACRO_LIB_typ) $(grd_top_MACRO_LIB_fast)
lane-final: build/grd_lane/6_final.gds views
top-final: build/grd_top/6_final.gds
pictures: runs/grd_lane.png runs/grd_top.png runs/grd_top_floorplan.png runs/grd_top_eco.png runs/grd_top_eco_floorplan.png

# cells of each level by kind, as routed
cell-reports: build/grd_lane/6_final.odb build/grd_top/6_final.odb build/grd_top_eco/6_final.odb
	@for level in grd_lane grd_top grd_top_eco; do echo "== $$level"; \
		openroad -python -no_splash -exit flow/cell_kinds.py build/$$level/6_final.odb \
		build/$$level/reports/6_final_cells.txt 2>&1 | grep -v ORD-0039; done

# the top's feed points for the sign-off's static drop, to be pasted into the [power] table of
# signoff/grd_top.toml whenever the outline or the grid changes
top-power-sources: build/grd_top/3_pdn.odb
	@$(OPENROAD_PYTHON) flow/power_sources.py $< 2>&1 | grep -v ORD-0039

# the top's wire capacitance per layer, fitted to the extraction of its routed layout; written again whenever
# the outline or the routing layers change, and committed
top-rc-fit: build/grd_top/6_final.odb
	@$(OPENROAD_PYTHON) flow/rc_fit.py $< build/grd_top/6_final.spef $(RC_TCL) $(grd_top_RC_TCL) \
		"$(RC_FIT_SOURCE)" 2>&1 | grep -v ORD-0039

%-synth: build/%/1_synth.v ;
%-floorplan: build/%/2_floorplan.odb ;
%-pdn: build/%/3_pdn.odb ;
%-gplace: build/%/4_1_gplace.odb ;
%-place: build/%/4_place.odb ;
%-scan: build/%/5_1_scan.odb ;
%-cts: build/%/5_2_cts.odb ;
%-grt: build/%/5_3_grt.odb ;
%-route: build/%/5_4_route.odb ;
%-eco: build/%/5_5_eco.odb ;
%-gds: build/%/6_final.gds ;

build/%/.dirs:
	@mkdir -p build/$*/logs build/$*/reports build/$*/hash build/$*/views
	@touch $@

# each stage restarts when the hash of its inputs changes, and the hash file is rewritten only then

# synthesis
build/%/hash/synth: FORCE | build/%/.dirs
	@$(PYTHON) flow/stage_hash.py $@ $(RTL_$*) flow/synth.tcl $(SYNTH_LIB) $(SRAM_LIB_slow) $(ABC_SCRIPT) \
		--set "dont_use=$(DONT_USE)" "period=$(CLOCK_PERIOD_PS)" "blackboxes=$($*_BLACKBOXES)"

build/%/1_synth.v: build/%/hash/synth
	@echo "== $* synthesis"
	@env LEVEL=$* OUT_DIR=build/$* SYNTH_LIB=$(SYNTH_LIB) SRAM_LIBS="$(SRAM_LIB_slow)" RTL_FILES="$(RTL_$*)" \
		BLACKBOXES="$($*_BLACKBOXES)" DONT_USE="$(DONT_USE)" ABC_SCRIPT=$(ABC_SCRIPT) ADDER_MAP=$(ADDER_MAP) \
		LATCH_MAP=$(LATCH_MAP) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
		$(TIME) yosys -c flow/synth.tcl > build/$*/logs/1_synth.log 2>&1 || (tail -20 build/$*/logs/1_synth.log; exit 1)
	@tail -1 build/$*/logs/1_synth.log

# floorplan: outline, scan flops, macros, pins and keep-outs
FLOORPLAN_FILES = flow/common.tcl flow/outline.py flow/floorplan.tcl flow/scan_swap.py flow/floorplan_finish.tcl
build/grd_top/hash/floorplan: $(grd_top_MACRO_LEF) $(grd_top_MACRO_LIB_slow) $(grd_top_MACRO_LIB_fast)
build/grd_lane/hash/floorplan: $(SRAM_FLOW_LEF)
build/sram_lef/%.lef: $(SRAM_DIR)/lef/%.lef $(TECH_LEF) flow/sram_lef_antenna.py
	@$(PYTHON) flow/sram_lef_antenna.py $(TECH_LEF) $< $@

build/%/hash/floorplan: FORCE build/%/1_synth.v
	@$(PYTHON) flow/stage_hash.py $@ build/$*/1_synth.v $(FLOORPLAN_FILES) flow/floorplan_$*.py \
		$($*_SDC_FILES) $(MACRO_LEFS_$*) $(LIBS_$*_slow) $(LIBS_$*_fast) \
		--set "$(OUTLINE_ARGS_$*)" "$(FLOORPLAN_ENV_$*)" "$(SCAN_FLOPS)"

build/%/2_floorplan.odb: build/%/hash/floorplan
	@echo "== $* floorplan"
	@$(PYTHON) flow/outline.py --level $* --netlist build/$*/1_synth.v \
		--lef $(CELL_LEF) $(MACRO_LEFS_$*) --scan-map $(SCAN_FLOPS) $(OUTLINE_ARGS_$*) \
		--json build/$*/outline.json --tcl build/$*/outline.tcl | tee build/$*/reports/outline.txt
	@$(call stage,$*,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@$(call stage,$*,2_2_scan,SCAN_FLOPS="$(SCAN_FLOPS)" $(OPENROAD_PYTHON) flow/scan_swap.py \
		build/$*/2_1_floorplan.odb build/$*/2_2_scan.odb)
	@$(call stage,$*,2_3_macros,$(OPENROAD_PYTHON) flow/floorplan_$*.py build/$*/2_2_scan.odb build/$*/2_3_macros.odb)
	@$(call stage,$*,2_4_floorplan,$(OPENROAD) flow/floorplan_finish.tcl)

# power grid
# the top's timed stages also restart when the lane's views change; the lane's own libraries are the kit's.
# Its wire estimates are fitted to its extraction, the lane's are the platform's.
STAGE_VIEWS_grd_top = $(grd_top_MACRO_LIB_slow) $(grd_top_MACRO_LIB_fast) $(grd_top_RC_TCL) $(LANE_CLOCK_MEAN_slow) \
	$(LANE_CLOCK_MEAN_fast)
STAGE_VIEWS_grd_lane =

build/%/hash/pdn: FORCE build/%/2_floorplan.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/2_floorplan.odb flow/common.tcl flow/pdn_$*.tcl \
		--set "pitch=$($*_STRAP_PITCH)"

build/%/3_pdn.odb: build/%/hash/pdn
	@echo "== $* power grid"
	@$(call stage,$*,3_pdn,STRAP_PITCH=$($*_STRAP_PITCH) $(OPENROAD) flow/pdn_$*.tcl)

# placement
build/%/hash/gplace: FORCE build/%/3_pdn.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/3_pdn.odb flow/common.tcl flow/global_place.tcl $(STAGE_VIEWS_$*) $($*_SDC_FILES) \
		--set "density=$($*_PLACE_DENSITY)" "threads=$(call level_threads,$*)" "dont_use=$(PLACE_DONT_USE)" \
		"layers=$($*_ROUTING_LAYERS)"

build/%/4_1_gplace.odb: build/%/hash/gplace
	@echo "== $* global placement"
	@$(call stage,$*,4_1_gplace,PLACE_DENSITY=$($*_PLACE_DENSITY) $(OPENROAD) flow/global_place.tcl)

build/%/hash/place: FORCE build/%/4_1_gplace.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/4_1_gplace.odb flow/common.tcl flow/share_ties.py flow/place.tcl $(STAGE_VIEWS_$*) $($*_SDC_FILES) \
		--set "threads=$(call level_threads,$*)" "dont_use=$(PLACE_DONT_USE)" "layers=$($*_ROUTING_LAYERS)" \
		"ties=$($*_TIE_FANOUT) $($*_TIE_DISTANCE)"

build/%/4_place.odb: build/%/hash/place
	@echo "== $* placement"
	@$(call stage,$*,4_1_ties,$(OPENROAD_PYTHON) flow/share_ties.py build/$*/4_1_gplace.odb build/$*/4_1_ties.odb \
		$($*_TIE_FANOUT) $($*_TIE_DISTANCE))
	@$(call stage,$*,4_place,$(OPENROAD) flow/place.tcl)
	@cat build/$*/reports/4_place_summary.txt

# scan chains: full scan, by location, each chain in one clock; the top joins the lanes' chains
build/grd_top/hash/scan: build/grd_lane/scan_chains.json
build/%/hash/scan: FORCE build/%/4_place.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/4_place.odb flow/scan_stitch.py $(SCAN_INPUTS_$*) \
		--set "branch=$($*_SCAN_BRANCH_STEP)" "async=$($*_ASYNC_PORTS)"

build/%/5_1_scan.odb: build/%/hash/scan
	@echo "== $* scan chains"
	@$(call stage,$*,5_1_scan,SCAN_BRANCH_STEP=$($*_SCAN_BRANCH_STEP) ASYNC_PORTS="$($*_ASYNC_PORTS)" LANE_CHAINS=$(SCAN_INPUTS_$*) \
		$(OPENROAD_PYTHON) flow/scan_stitch.py build/$*/4_place.odb build/$*/5_1_scan.odb build/$*/scan_chains.json)

build/%/scan_chains.json: build/%/5_1_scan.odb ;

# clock tree, then setup and hold repair
CTS_SETTINGS = CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$($*_CTS_BUFFERS)" CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CLOCK_SINK_SLEW=$($*_CLOCK_SINK_SLEW) \
	CTS_CLUSTER_DIAMETER=$($*_CTS_CLUSTER_DIAMETER) CTS_BUFFER_DISTANCE=$($*_CTS_BUFFER_DISTANCE) \
	SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$($*_HOLD_MARGIN) SRAM_HOLD_CELL=$(SRAM_HOLD_CELL) \
	SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN) PORT_SKEW_LIMIT=$($*_PORT_SKEW_LIMIT) PORT_LEAF_DISTANCE=$(PORT_LEAF_DISTANCE) \
	CLOCK_WIRE_LENGTH=$($*_CLOCK_WIRE_LENGTH)
build/%/hash/cts: FORCE build/%/5_1_scan.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/5_1_scan.odb flow/common.tcl flow/cts.tcl flow/port_skew.tcl $(STAGE_VIEWS_$*) flow/sram_hold.tcl flow/report.tcl \
		$($*_SDC_FILES) \
		--set "$(CTS_SETTINGS)" "threads=$(call level_threads,$*)" "dont_use=$(PLACE_DONT_USE)" "layers=$($*_ROUTING_LAYERS)"

build/%/5_2_cts.odb: build/%/hash/cts
	@echo "== $* clock tree"
	@$(call stage,$*,5_2_cts,$(CTS_SETTINGS) $(OPENROAD) flow/cts.tcl)
	@cat build/$*/reports/5_2_cts_summary.txt

# global route, repair on its parasitics, antennas
GRT_SETTINGS = LAYER_ADJUSTMENTS="$($*_LAYER_ADJUSTMENTS)" ANTENNA_MARGIN=$($*_ANTENNA_MARGIN) PIN_DIODE_MASTERS="$($*_PIN_DIODE_MASTERS)" \
	REPAIR_CLOCK_NETS=$($*_REPAIR_CLOCK_NETS) \
	SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$($*_HOLD_MARGIN) SRAM_HOLD_CELL=$(SRAM_HOLD_CELL) \
	SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN) CLOCK_NDR=$($*_CLOCK_NDR) REPAIR_MARGIN=$($*_REPAIR_MARGIN) REPAIR_FANOUT=$($*_REPAIR_FANOUT)
build/%/hash/grt: FORCE build/%/5_2_cts.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/5_2_cts.odb flow/common.tcl flow/global_route.tcl $(STAGE_VIEWS_$*) flow/sram_hold.tcl flow/report.tcl \
		$($*_SDC_FILES) --set "$(GRT_SETTINGS)" "threads=$(call level_threads,$*)" "dont_use=$(PLACE_DONT_USE)" \
		"layers=$($*_ROUTING_LAYERS)"

build/%/5_3_grt.odb: build/%/hash/grt
	@echo "== $* global route"
	@$(call stage,$*,5_3_grt,$(GRT_SETTINGS) $(OPENROAD) flow/global_route.tcl)
	@cat build/$*/reports/5_3_grt_summary.txt

# detailed route and fill
build/%/hash/route: FORCE build/%/5_3_grt.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/5_3_grt.odb flow/common.tcl flow/route.tcl \
		--set "end=$(ROUTE_END_ITERATION)" "threads=$(call level_route_threads,$*)" "layers=$($*_ROUTING_LAYERS)" \
		"antenna_margin=$(ROUTE_ANTENNA_MARGIN)"

build/%/5_4_route.odb: build/%/hash/route
	@echo "== $* detailed route"
	@$(call stage,$*,5_4_route,ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) ROUTE_ANTENNA_MARGIN=$(ROUTE_ANTENNA_MARGIN) \
		$(OPENROAD_ROUTE) flow/route.tcl)

# ECO on the routed database: a check on extracted parasitics, then a repair session only if it finds
# misses; without any, the routed database is copied through
ECO_SETTINGS = RCX_RULES=$(RCX_RULES) REPAIR_MARGIN=$(ECO_REPAIR_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) \
	HOLD_MARGIN=$(ECO_HOLD_MARGIN) LAYER_ADJUSTMENTS="$($*_LAYER_ADJUSTMENTS)" ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
	PORT_HOLD_OFFSET=$($*_PORT_HOLD_OFFSET) ECO_PORT_SKEW_LIMIT=$($*_ECO_PORT_SKEW_LIMIT) \
	PORT_LEAF_DISTANCE=$(PORT_LEAF_DISTANCE) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) ANTENNA_MARGIN=$($*_ANTENNA_MARGIN) \
	ECO_ANTENNA_BUFFER=$($*_ECO_ANTENNA_BUFFER) PORT_CHAIN_BUFFER=$(PORT_CHAIN_BUFFER) PORT_CHAIN_STAGE=$(PORT_CHAIN_STAGE) \
	ROUTE_ANTENNA_MARGIN=$(ROUTE_ANTENNA_MARGIN)
OPENROAD_ECO = $(TIME) openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
build/%/hash/eco: FORCE build/%/5_4_route.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/5_4_route.odb flow/common.tcl flow/eco.tcl flow/route_opens.py flow/port_skew.tcl $(ECO_FILES_$*) flow/report.tcl $(STAGE_VIEWS_$*) \
		$($*_SDC_FILES) $(RCX_RULES) --set "$(ECO_SETTINGS)" "threads=$(ECO_THREADS)" "dont_use=$(PLACE_DONT_USE)" \
		"layers=$($*_ROUTING_LAYERS)"

build/%/5_5_eco.odb: build/%/hash/eco
	@echo "== $* ECO"
	@$(call stage,$*,5_5_eco_check,$(ECO_SETTINGS) ECO_STEP=check $(OPENROAD_ECO) flow/eco.tcl)
	@test -f $@ || { $(call stage,$*,5_5_eco,$(ECO_SETTINGS) ECO_STEP=repair $(OPENROAD_ECO) flow/eco.tcl); }
	@$(OPENROAD_PYTHON) flow/route_opens.py $@ build/$*/reports/5_5_eco_opens.txt > build/$*/logs/5_5_eco_opens.log 2>&1 \
		|| { tail -22 build/$*/logs/5_5_eco_opens.log; rm -f $@; exit 1; }; grep "^PASS" build/$*/logs/5_5_eco_opens.log

# final database, netlist, parasitics, power and IR drop
build/grd_top/hash/final: build/grd_lane/reports/6_final_power_summary.txt
build/%/hash/final: FORCE build/%/5_5_eco.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*/5_5_eco.odb flow/common.tcl flow/final.tcl flow/report.tcl \
		$($*_SDC_FILES) $(RCX_RULES) $(FINAL_INPUTS_$*) --set "activity=$(POWER_ACTIVITY)"

build/%/6_final.odb: build/%/hash/final
	@echo "== $* final"
	@$(call stage,$*,6_final,CORNERS="slow fast typ" RCX_RULES=$(RCX_RULES) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		LANE_POWER=$(FINAL_INPUTS_$*) $(OPENROAD) flow/final.tcl)
	@cat build/$*/reports/6_final_summary.txt build/$*/reports/6_final_power_summary.txt

build/%/reports/6_final_power_summary.txt: build/%/6_final.odb ;

# GDS, streamed from the final DEF with the kit's layer map
build/grd_top/6_final.gds: build/grd_lane/6_final.gds
build/%/6_final.gds: build/%/6_final.odb $(KLAYOUT_TECH) flow/stream.py
	@echo "== $* GDS"
	@$(KLAYOUT) -rd design_name=$* -rd technology=$(KLAYOUT_TECH) -rd in_def=build/$*/6_final.def \
		-rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$*)" -rd gds_files="$(GDS_$*)" \
		-rd block_files="$(BLOCK_GDS_$*)" -rd allow_empty='$(EMPTY_CELLS)' -rd out_file=$@ \
		-r flow/stream.py > build/$*/logs/6_gds.log 2>&1 || (tail -20 build/$*/logs/6_gds.log; exit 1)
	@tail -2 build/$*/logs/6_gds.log

runs/%.png: build/%/6_final.gds flow/picture.py
	@$(KLAYOUT) -rd gds=$< -rd png=$@ -rd lyp=$(KLAYOUT_PROPERTIES) -rd pixels=$(PICTURE_PIXELS) \
		-r flow/picture.py > build/$*/logs/6_picture.log 2>&1 || (tail -20 build/$*/logs/6_picture.log; exit 1)

# the top's floorplan from its database: the lanes, and every standard cell coloured by its unit
runs/grd_top_floorplan.png: build/grd_top/6_final.odb flow/floorplan_picture.py rtl/grd_top.sv
	@$(TIME) openroad -python -no_splash -exit -threads 1 flow/floorplan_picture.py $< $@ --pixels $(PICTURE_PIXELS) \
		--outline build/grd_top/outline.json --rtl rtl/grd_top.sv > build/grd_top/logs/6_floorplan_picture.log 2>&1 \
		|| (tail -20 build/grd_top/logs/6_floorplan_picture.log; exit 1)

# lane views for the top: abstract and one timing view a corner, each corner in a session of its own. They
# come from the routed lane with its extracted parasitics; CI takes them from the placed lane.
LANE_VIEW_STAGE ?= 6_final
build/grd_lane/hash/views: FORCE build/grd_lane/$(LANE_VIEW_STAGE).odb
	@$(PYTHON) flow/stage_hash.py $@ build/grd_lane/$(LANE_VIEW_STAGE).odb flow/common.tcl flow/abstract.tcl \
		$(grd_lane_SDC_FILES) --set "stage=$(LANE_VIEW_STAGE)"

$(LANE_VIEWS)/grd_lane_%.lib: build/grd_lane/hash/views
	@echo "== grd_lane $* view from $(LANE_VIEW_STAGE)"
	@$(call stage,grd_lane,6_view_$*,CORNERS=$* VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) flow/abstract.tcl)

$(LANE_VIEWS)/grd_lane_%.clock_mean: $(LANE_VIEWS)/grd_lane_%.lib ;

$(LANE_VIEWS)/grd_lane.lef: $(LANE_VIEWS)/grd_lane_typ.lib flow/lef_antenna.py flow/antenna_pieces.py flow/route_opens.py
	@$(call stage,grd_lane,6_view_antenna,$(OPENROAD_PYTHON) flow/lef_antenna.py build/grd_lane/$(LANE_VIEW_STAGE).odb $@ $@)

# checks
# CI stays within placement, so the top reads views of the placed lane
ci: eco-tree
	$(PYTHON) -m pytest -q model
	$(PYTHON) -m pytest -q $(ECO_TREE)/model
	signoff run signoff/grd_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-grd_top_eco
	signoff run signoff/grd_top.toml --only lock,design,bench --out build/signoff/ci-grd_top
	signoff run signoff/grd_lane.toml --only lock,design,bench --out build/signoff/ci-grd_lane
	$(MAKE) ci-checks LANE_VIEW_STAGE=4_place

ci-checks: ci-flow ci-flow-selftest ci-early check-floorplan check-floorplan-selftest check-pins-budgets formal formal-selftest \
	eco-formal bench-beat-loss bench-beat-loss-release40 bench-beat-loss-selftest check-bench-vectors \
	check-bench-vectors-selftest route-opens-selftest check-antenna-gds-selftest check-antenna-views-selftest

ci-flow: build/grd_lane/4_1_gplace.odb
	@echo "== grd_lane flow checks"
	@$(call stage,grd_lane,ci_func,MODE=func $(OPENROAD) flow/ci_check.tcl)
	@$(call stage,grd_lane,ci_scan_shift,MODE=scan_shift $(OPENROAD) flow/ci_check.tcl)
	@grep -h "^PASS\|^FAIL" build/grd_lane/logs/ci_func.log build/grd_lane/logs/ci_scan_shift.log

# the flow checks must reject an SDC that names nothing and one that leaves paths untimed
ci-flow-selftest: build/grd_lane/4_1_gplace.odb
	@for case in unmatched unconstrained; do \
		status=0; $(call session,grd_lane) MODE=func SDC_func=tests/cases/ci_$${case}_lane.sdc \
			$(OPENROAD) flow/ci_check.tcl > build/grd_lane/logs/ci_selftest_$$case.log 2>&1 || status=$$?; \
		grep -h "strict SDC\|^FAIL" build/grd_lane/logs/ci_selftest_$$case.log || true; \
		test $$status -eq 1 || { echo "flow checks passed the $$case case"; exit 1; }; \
	done
	@echo "the flow checks reject both bad cases, as they should"

ci-early: build/grd_lane/4_1_gplace.odb build/grd_top/1_synth.v build/grd_top_eco/1_synth.v views
	signoff run signoff/grd_lane.toml --early build/grd_lane/4_1_gplace.odb
	signoff run signoff/grd_top.toml --early build/grd_top/1_synth.v
	signoff run signoff/grd_top_eco.toml --early build/grd_top_eco/1_synth.v

check-floorplan: build/grd_lane/4_place.odb build/grd_top/4_place.odb
	@$(call session,grd_lane) $(OPENROAD_PYTHON) scripts/check_floorplan.py build/grd_lane/4_place.odb
	@$(call session,grd_top) $(OPENROAD_PYTHON) scripts/check_floorplan.py build/grd_top/4_place.odb

check-floorplan-selftest: $(SRAM_FLOW_LEF)
	@mkdir -p build/tests/grd_lane
	@$(call session,grd_lane) OUT_DIR=build/tests/grd_lane $(OPENROAD_PYTHON) tests/cases/floorplan_bad_lane.py
	@status=0; $(call session,grd_lane) OUT_DIR=build/tests/grd_lane ROUTING_LAYERS="Metal2 TopMetal1" \
		$(OPENROAD_PYTHON) scripts/check_floorplan.py build/tests/grd_lane/4_place.odb \
		> build/tests/floorplan_bad_lane.txt 2>&1 || status=$$?; \
		grep "^FAIL" build/tests/floorplan_bad_lane.txt; test $$status -eq 1
	@echo "check_floorplan rejects the bad lane, as it should"

# own bench cases, built with Verilator on the RTL as the sign-off builds its bench, with the kit's SRAM
# models and the project's model of the clock-gate cell
BENCH_MODELS = scripts/sg13g2_slgcp_1.sv $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the bench's product vectors, written again from the generator and compared with the committed copies
BENCH_VECTORS = products_kernel products_phases products_samples
VECTOR_DIR = build/vectors
GENERATE_PRODUCTS = import sys; from pathlib import Path; sys.path.insert(0, "tests/cases"); \
	import gen_products; gen_products.HERE = Path("$(VECTOR_DIR)"); gen_products.main()

# $(call compare_vectors,FOLDER): every vector file in FOLDER must equal the one just generated
compare_vectors = status=0; for name in $(BENCH_VECTORS); do \
		if ! cmp -s $(VECTOR_DIR)/$$name.hex $(1)/$$name.hex; then \
			echo "FAIL check-bench-vectors: $(1)/$$name.hex differs from a new run of tests/cases/gen_products.py"; \
			diff $(VECTOR_DIR)/$$name.hex $(1)/$$name.hex | head -4; status=1; fi; \
	done; exit $$status

$(foreach name,$(BENCH_VECTORS),$(VECTOR_DIR)/$(name).hex) &: tests/cases/gen_products.py model/grd_model.py
	@mkdir -p $(VECTOR_DIR)
	@$(PYTHON) -c '$(GENERATE_PRODUCTS)' > $(VECTOR_DIR)/gen_products.log 2>&1 \
		|| { tail -5 $(VECTOR_DIR)/gen_products.log; echo "FAIL check-bench-vectors: gen_products.py did not finish"; \
			rm -f $(foreach name,$(BENCH_VECTORS),$(VECTOR_DIR)/$(name).hex); exit 1; }

check-bench-vectors: $(foreach name,$(BENCH_VECTORS),$(VECTOR_DIR)/$(name).hex)
	@$(call compare_vectors,tests/cases)
	@echo "the product vectors in tests/cases are those that gen_products.py writes"

# the check must fail on a copy of the vectors with one sample changed
VECTOR_CASE = build/tests/vectors_changed
check-bench-vectors-selftest: $(foreach name,$(BENCH_VECTORS),$(VECTOR_DIR)/$(name).hex)
	@mkdir -p $(VECTOR_CASE)
	@cp $(foreach name,$(BENCH_VECTORS),tests/cases/$(name).hex) $(VECTOR_CASE)
	@sed -i '3s/^0/x/; 3s/^[^x]/0/; 3s/^x/1/' $(VECTOR_CASE)/products_samples.hex
	@! cmp -s tests/cases/products_samples.hex $(VECTOR_CASE)/products_samples.hex \
		|| { echo "the changed copy of products_samples.hex is unchanged"; exit 1; }
	@$(call reject,bench_vectors_changed,$(call compare_vectors,$(VECTOR_CASE)),$(VECTOR_CASE)/products_samples.hex differs)

model:
	$(MAKE) -C model/murphi

# the release run: both levels from a clean checkout to GDS, sign-off of each with --record (the lane first,
# since the top's LVS takes the lane as signed off), the project's own checks and the hand-off views. Every
# step runs, and the target fails at the end if any of them failed; build/release/status lists each.
SIGNOFF_JOBS ?= 7
signoff-lane: lane-final
	@mkdir -p build/release
	@echo "== sign-off, grd_lane"
	@status=0; signoff run signoff/grd_lane.toml -j $(SIGNOFF_JOBS) --record | tee build/release/grd_lane.txt \
		|| status=$$?; echo "grd_lane sign-off exit $$status" > build/release/grd_lane.status

signoff-top: top-final signoff-lane
	@echo "== sign-off, grd_top"
	@status=0; signoff run signoff/grd_top.toml -j $(SIGNOFF_JOBS) --record | tee build/release/grd_top.txt \
		|| status=$$?; echo "grd_top sign-off exit $$status" > build/release/grd_top.status

# the ECO'd top, signed off after the base top, which it starts from
signoff-eco: eco signoff-top
	@echo "== sign-off, grd_top_eco"
	@status=0; $(MAKE) --no-print-directory eco-frozen-list > build/release/grd_top_eco_frozen.txt 2>&1 || status=$$?; \
		cat build/release/grd_top_eco_frozen.txt; echo "grd_top_eco frozen list exit $$status" > build/release/grd_top_eco_frozen.status
	@status=0; signoff run signoff/grd_top_eco.toml -j $(SIGNOFF_JOBS) --record | tee build/release/grd_top_eco.txt \
		|| status=$$?; echo "grd_top_eco sign-off exit $$status" > build/release/grd_top_eco.status

# the own checks and the hand-off are made on the ECO'd top
signoff: signoff-eco
	@status=0; $(MAKE) checks $(ECO_TOP) > build/release/checks.txt 2>&1 || status=$$?; \
		echo "checks exit $$status" > build/release/checks.status; tail -40 build/release/checks.txt
	@status=0; $(MAKE) handoff $(ECO_TOP) > build/release/handoff.txt 2>&1 || status=$$?; \
		echo "handoff exit $$status" > build/release/handoff.status; tail -5 build/release/handoff.txt
	@cat build/release/*.status | tee build/release/status
	@grep -h "SIGNOFF" build/release/grd_lane.txt build/release/grd_top.txt build/release/grd_top_eco.txt
	@! grep -qv " exit 0$$" build/release/status

# the release bars at both levels, where nothing may stand open. Every level runs, each one's status stands in
# build/release/release_check/status, and the target fails at the end unless all three exited 0.
RELEASE_CHECK_DIR = build/release/release_check
RELEASE_LEVELS = grd_lane grd_top grd_top_eco
release-check: lane-final top-final eco
	@rm -rf $(RELEASE_CHECK_DIR) && mkdir -p $(RELEASE_CHECK_DIR)
	@for level in $(RELEASE_LEVELS); do \
		status=0; signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-$$level \
			| tee build/release/release-$$level.txt || status=$$?; \
		echo "$$level release exit $$status" | tee $(RELEASE_CHECK_DIR)/$$level.status; \
	done
	@cat $(addprefix $(RELEASE_CHECK_DIR)/,$(addsuffix .status,$(RELEASE_LEVELS))) > $(RELEASE_CHECK_DIR)/status
	@grep -h "SIGNOFF" $(addprefix build/release/release-,$(addsuffix .txt,$(RELEASE_LEVELS)))
	@test "$$(grep -c " release exit 0$$" $(RELEASE_CHECK_DIR)/status)" -eq $(words $(RELEASE_LEVELS)) \
		|| { echo "FAIL release-check: a level does not pass the release bars, see $(RELEASE_CHECK_DIR)/status"; exit 1; }

clean:
	rm -rf build/grd_lane build/grd_top build/tests

include scripts/checks.mk
include scripts/handoff.mk
include formal/formal.mk
include eco/eco.mk

# a script of one's own in a level's session, for probes of a stage's database: make grd_top-probe SCRIPT=...
%-probe: FORCE
	@$(call session,$*) $(GRT_SETTINGS) $(ECO_SETTINGS) openroad -no_init -no_splash -exit -threads 4 $(SCRIPT)
