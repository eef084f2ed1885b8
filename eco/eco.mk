# Functional ECO of release 4.0 (release 4.1): the drain arbiter's credit echo. rtl/, tb/ and constraints/ stay
# as released; every RTL, model and test change is a patch in eco/, applied here to a copy of the tree.
ECO_TREE = build/eco/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell find rtl tb model formal -type f -not -name '*.pyc' | sort)

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/.applied

$(ECO_TREE)/.applied: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@cp -a rtl tb model formal $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_TREE) --no-backup-if-mismatch < $$patch \
			|| { echo "FAIL eco-tree: $$patch does not apply"; exit 1; }; \
		echo "applied $$patch"; done
	@touch $@

# the patched RTL, synthesized by the frozen script as the base top's RTL is
ECO_BUILD = build/grd_top_eco
RTL_grd_top_eco = $(addprefix $(ECO_TREE)/,$(RTL_grd_top))

$(ECO_BUILD)/.dirs:
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/hash
	@touch $@

$(ECO_BUILD)/hash/synth: FORCE $(ECO_TREE)/.applied | $(ECO_BUILD)/.dirs
	@$(PYTHON) flow/stage_hash.py $@ $(RTL_grd_top_eco) flow/synth.tcl $(SYNTH_LIB) $(SRAM_LIB_slow) $(ABC_SCRIPT) \
		--set "dont_use=$(DONT_USE)" "period=$(CLOCK_PERIOD_PS)" "blackboxes=$(grd_top_BLACKBOXES)"

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/hash/synth
	@echo "== grd_top ECO synthesis"
	@env LEVEL=grd_top OUT_DIR=$(ECO_BUILD) SYNTH_LIB=$(SYNTH_LIB) SRAM_LIBS="$(SRAM_LIB_slow)" RTL_FILES="$(RTL_grd_top_eco)" \
		BLACKBOXES="$(grd_top_BLACKBOXES)" DONT_USE="$(DONT_USE)" ABC_SCRIPT=$(ABC_SCRIPT) ADDER_MAP=$(ADDER_MAP) \
		LATCH_MAP=$(LATCH_MAP) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
		$(TIME) yosys -c flow/synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1)
	@tail -1 $(ECO_BUILD)/logs/1_synth.log

# The ECO on the base top's routed database. Its rules are patterns on build/%_eco, whose stem is the released level,
# so that the level's own settings apply ($* is grd_top); make prefers them to the level rules by their
# shorter stem.
ECO_START = build/grd_top/6_final.odb
eco_stage = $(call session,$(1)) OUT_DIR=build/$(1)_eco $(3) > build/$(1)_eco/logs/$(2).log 2>&1 \
	|| (tail -40 build/$(1)_eco/logs/$(2).log; exit 1); tail -1 build/$(1)_eco/logs/$(2).log
ECO_PATCH_SETTINGS = LAYER_ADJUSTMENTS="$($*_LAYER_ADJUSTMENTS)" ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
	ANTENNA_MARGIN=$($*_ANTENNA_MARGIN) ROUTE_ANTENNA_MARGIN=$(ROUTE_ANTENNA_MARGIN)

.PHONY: eco eco-route eco-final

eco: build/grd_top_eco/6_final.gds
eco-route: build/grd_top_eco/5_4_route.odb
eco-final: build/grd_top_eco/6_final.odb

# the patch of the netlist and its placement and routing, with every other cell held
build/%_eco/hash/patch: FORCE build/%_eco/1_synth.v build/%/6_final.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*_eco/1_synth.v build/$*/6_final.odb build/$*/1_synth.v \
		build/$*/scan_chains.json eco/netlist_patch.py eco/eco_route.tcl flow/common.tcl flow/route_opens.py \
		$(STAGE_VIEWS_$*) $($*_SDC_FILES) $(SYNTH_LIB) \
		--set "$(ECO_PATCH_SETTINGS)" "threads=$(call level_route_threads,$*)" "scan=$(SCAN_FLOPS)" \
		"dont_use=$(PLACE_DONT_USE)" "layers=$($*_ROUTING_LAYERS)"

build/%_eco/5_4_route.odb: build/%_eco/hash/patch
	@echo "== $* ECO: netlist patch, placement and routing"
	@$(OPENROAD_PYTHON) eco/netlist_patch.py build/$*/6_final.odb build/$*/1_synth.v build/$*_eco/1_synth.v \
		build/$*_eco/netlist_edits.tcl --report build/$*_eco/reports/netlist_patch.json \
		--scan-chains build/$*/scan_chains.json build/$*_eco/scan_chains.json --scan-map "$(SCAN_FLOPS)" \
		--liberty $(SYNTH_LIB) > build/$*_eco/logs/eco_patch.log 2>&1 \
		|| { tail -20 build/$*_eco/logs/eco_patch.log; exit 1; }; grep "^cells\|^changed" build/$*_eco/logs/eco_patch.log
	@$(call eco_stage,$*,eco_route,START_DB=build/$*/6_final.odb $(ECO_PATCH_SETTINGS) \
		$(TIME) openroad -no_init -no_splash -exit -threads $(call level_route_threads,$*) eco/eco_route.tcl)
	@$(OPENROAD_PYTHON) flow/route_opens.py $@ build/$*_eco/reports/eco_route_opens.txt > build/$*_eco/logs/eco_route_opens.log 2>&1 \
		|| { tail -22 build/$*_eco/logs/eco_route_opens.log; rm -f $@; exit 1; }; grep "^PASS" build/$*_eco/logs/eco_route_opens.log

build/%_eco/scan_chains.json: build/%_eco/5_4_route.odb ;

# the released flow's timing ECO and final stage, unchanged, on the patched database
build/%_eco/hash/eco: FORCE build/%_eco/5_4_route.odb
	@$(PYTHON) flow/stage_hash.py $@ build/$*_eco/5_4_route.odb flow/common.tcl flow/eco.tcl flow/route_opens.py flow/port_skew.tcl $(ECO_FILES_$*) flow/report.tcl $(STAGE_VIEWS_$*) \
		$($*_SDC_FILES) $(RCX_RULES) --set "$(ECO_SETTINGS)" "threads=$(ECO_THREADS)" "dont_use=$(PLACE_DONT_USE)" \
		"layers=$($*_ROUTING_LAYERS)"

build/%_eco/5_5_eco.odb: build/%_eco/hash/eco
	@echo "== $* ECO: timing check and repair"
	@$(call eco_stage,$*,5_5_eco_check,$(ECO_SETTINGS) ECO_STEP=check $(OPENROAD_ECO) flow/eco.tcl)
	@test -f $@ || { $(call eco_stage,$*,5_5_eco,$(ECO_SETTINGS) ECO_STEP=repair $(OPENROAD_ECO) flow/eco.tcl); }
	@$(OPENROAD_PYTHON) flow/route_opens.py $@ build/$*_eco/reports/5_5_eco_opens.txt > build/$*_eco/logs/5_5_eco_opens.log 2>&1 \
		|| { tail -22 build/$*_eco/logs/5_5_eco_opens.log; rm -f $@; exit 1; }; grep "^PASS" build/$*_eco/logs/5_5_eco_opens.log

build/%_eco/hash/final: FORCE build/%_eco/5_5_eco.odb $(FINAL_INPUTS_grd_top)
	@$(PYTHON) flow/stage_hash.py $@ build/$*_eco/5_5_eco.odb flow/common.tcl flow/final.tcl flow/report.tcl \
		$($*_SDC_FILES) $(RCX_RULES) $(FINAL_INPUTS_$*) --set "activity=$(POWER_ACTIVITY)"

build/%_eco/6_final.odb: build/%_eco/hash/final
	@echo "== $* ECO: final"
	@$(call eco_stage,$*,6_final,CORNERS="slow fast typ" RCX_RULES=$(RCX_RULES) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		LANE_POWER=$(FINAL_INPUTS_$*) $(OPENROAD) flow/final.tcl)
	@cat build/$*_eco/reports/6_final_summary.txt build/$*_eco/reports/6_final_power_summary.txt

build/%_eco/6_final.gds: build/%_eco/6_final.odb build/grd_lane/6_final.gds $(KLAYOUT_TECH) flow/stream.py
	@echo "== $* ECO: GDS"
	@$(KLAYOUT) -rd design_name=$* -rd technology=$(KLAYOUT_TECH) -rd in_def=build/$*_eco/6_final.def \
		-rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$*)" -rd gds_files="$(GDS_$*)" \
		-rd block_files="$(BLOCK_GDS_$*)" -rd allow_empty='$(EMPTY_CELLS)' -rd out_file=$@ \
		-r flow/stream.py > build/$*_eco/logs/6_gds.log 2>&1 || (tail -20 build/$*_eco/logs/6_gds.log; exit 1)
	@tail -2 build/$*_eco/logs/6_gds.log

include eco/faults.mk

# the proofs of release 4.0's mutant survivors and the lane contract, again on the patched copy
.PHONY: eco-formal
eco-formal: eco-tree
	@$(MAKE) --no-print-directory formal formal-selftest FORMAL_DIR=$(ECO_TREE)/formal FORMAL_WORK=build/eco/formal

# make checks and make handoff on the ECO'd top
ECO_TOP = TOP_BUILD=build/grd_top_eco TOP_SIGNOFF=build/signoff/grd_top_eco TOP_RTL="$(RTL_grd_top_eco)" \
	CHECK_WORK=build/eco_checks

# The frozen table of the ECO's sign-off lists by name every cell that the ECO removed or moved and every
# cell that it added to the clock tree. The list is committed, so the ECO's database must give it again;
# UPDATE=1 writes it from the database instead.
.PHONY: eco-frozen-list
eco-frozen-list: build/grd_top_eco/6_final.odb
	@$(OPENROAD_PYTHON) eco/frozen_list.py build/grd_top/6_final.odb build/grd_top_eco/6_final.odb \
		signoff/grd_top_eco.toml $(if $(UPDATE),--update) 2>&1 | grep -v ORD-0039

# the ECO'd top's floorplan, as release 4.0's (runs/grd_top_eco.png comes from the pattern rule of the pictures)
runs/grd_top_eco_floorplan.png: build/grd_top_eco/6_final.odb flow/floorplan_picture.py build/eco/tree/.applied
	@$(TIME) openroad -python -no_splash -exit -threads 1 flow/floorplan_picture.py $< $@ --pixels $(PICTURE_PIXELS) \
		--outline build/grd_top/outline.json --rtl build/eco/tree/rtl/grd_top.sv > build/grd_top_eco/logs/6_floorplan_picture.log 2>&1 \
		|| (tail -20 build/grd_top_eco/logs/6_floorplan_picture.log; exit 1)
