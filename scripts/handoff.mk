HANDOFF = build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON = openroad -python -no_splash -exit -threads $(HANDOFF_THREADS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
INTEGRATION_DB ?= $(TOP_BUILD)/6_final.odb

# the layouts are named by absolute path, so that make takes their dates without reaching the flow's rules for
# them. The hand-off packs what the flow has built and rebuilds nothing.
level_build = $(if $(filter grd_top,$(1)),$(TOP_BUILD),build/$(1))
built = $(abspath $(call level_build,$(1)))/$(2)

# the pattern rules name their layouts by the stem, so their prerequisites are expanded once more
.SECONDEXPANSION:

TOP_VIEWS = $(HANDOFF)/lef/grd_top.lef $(foreach corner,slow typ fast,$(HANDOFF)/lib/grd_top_$(corner).lib)
HANDOFF_FILES = $(HANDOFF)/gds/grd_top.gds $(HANDOFF)/gds/grd_lane.gds $(HANDOFF)/lef/grd_lane.lef \
	$(foreach corner,slow typ fast,$(HANDOFF)/lib/grd_lane_$(corner).lib) $(TOP_VIEWS) \
	$(foreach level,grd_top grd_lane,$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level)_physical.v \
		$(foreach corner,slow typ fast,$(HANDOFF)/spef/$(level)_$(corner).spef) $(HANDOFF)/sdc/$(level)_func.sdc $(HANDOFF)/sdc/$(level)_scan_shift.sdc)

# the lane's views must come from its routed database as it stands, which the views stage hashed
views_current = sum=$$(sha256sum build/grd_lane/6_final.odb | cut -d' ' -f1); \
	grep -qx "$$sum build/grd_lane/6_final.odb" build/grd_lane/hash/views \
	&& grep -qx "value stage=6_final" build/grd_lane/hash/views && test $(1) -nt build/grd_lane/hash/views \
	|| { echo "FAIL $(1) is not a view of build/grd_lane/6_final.odb as it stands"; exit 1; }

.PHONY: handoff flat-reports integration-doc lef-antenna-selftest top-views-check top-views-selftest

handoff: $(HANDOFF_FILES) flat-reports top-views-check
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)

# GDS: the top's merged lanes checked against the lane's own GDS and the top's DEF
$(HANDOFF)/gds/grd_top.gds: $(call built,grd_lane,6_final.gds) $(call built,grd_lane,6_final.def)
$(HANDOFF)/gds/%.gds: $$(call built,$$*,6_final.gds) $$(call built,$$*,6_final.def) scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	@$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $(call level_build,$*)/6_final.gds \
		--def $(call level_build,$*)/6_final.def \
		$(foreach block,$(BLOCK_GDS_$*),--block-gds $(block) --block-def $(block:.gds=.def)) \
		| tee $(HANDOFF)/logs/gds_$*.log
	@cp $(call level_build,$*)/6_final.gds $@

# LEF: the lane's abstract with the antenna figures of its pins
$(HANDOFF)/lef/grd_lane.lef: $(call built,grd_lane,views/grd_lane.lef) $(call built,grd_lane,6_final.odb) \
		$(call built,grd_lane,hash/views) flow/lef_antenna.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	@$(call views_current,$(LANE_VIEWS)/grd_lane.lef)
	@$(HANDOFF_PYTHON) flow/lef_antenna.py build/grd_lane/6_final.odb $(LANE_VIEWS)/grd_lane.lef $@ \
		> $(HANDOFF)/logs/lef_antenna.log 2>&1 || { grep -v ORD-0039 $(HANDOFF)/logs/lef_antenna.log; exit 1; }
	@grep -v ORD-00 $(HANDOFF)/logs/lef_antenna.log

# Liberty: the lane's views, one a corner
$(HANDOFF)/lib/grd_lane_%.lib: $(call built,grd_lane,views/grd_lane_%.lib) $(call built,grd_lane,hash/views)
	@mkdir -p $(@D)
	@$(call views_current,$(LANE_VIEWS)/grd_lane_$*.lib)
	@cp $(LANE_VIEWS)/grd_lane_$*.lib $@

# the top's timing views, each corner in a session of its own. A timing view reads the lanes' views of its
# corner and nothing of the others. top_views.tcl takes the parasitics from OUT_DIR, so the session's is
# replaced by the top's folder.
top_view = $(call session,grd_top) OUT_DIR=$(TOP_BUILD) CORNERS=$(2) ODB=$(TOP_BUILD)/6_final.odb VIEW_OUT=$@ \
	$(HANDOFF_OPENROAD) scripts/top_views.tcl > $(TOP_BUILD)/logs/handoff_$(1).log 2>&1 \
	|| { grep -v "^Warning" $(TOP_BUILD)/logs/handoff_$(1).log | tail -20; exit 1; }

# the top's abstract: every layer obstructed over the die but for an opening at each pin
$(HANDOFF)/lef/grd_top.lef: $(call built,grd_top,6_final.odb) scripts/top_abstract.py
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) scripts/top_abstract.py $(TOP_BUILD)/6_final.odb $@ > $(TOP_BUILD)/logs/handoff_abstract.log 2>&1 \
		|| { grep -v "ORD-00\|ODB-\|swig" $(TOP_BUILD)/logs/handoff_abstract.log | tail -20; exit 1; }

$(HANDOFF)/lib/grd_top_%.lib: $(call built,grd_top,6_final.odb) $(call built,grd_lane,views/grd_lane_%.lib) \
		$(foreach spef,6_final 6_final_slow 6_final_fast,$(call built,grd_top,$(spef).spef)) \
		$(call built,grd_lane,hash/views) constraints/grd_top_func.sdc constraints/grd_top_common.sdc scripts/top_views.tcl
	@mkdir -p $(@D)
	@$(call views_current,$(LANE_VIEWS)/grd_lane_$*.lib)
	@$(call top_view,view_$*,$*)

# the views must match the top's DEF, and every corner's clock-to-output delays must fall from slow to fast
top-views-check: $(TOP_VIEWS) $(call built,grd_top,6_final.def)
	@mkdir -p $(HANDOFF)/logs
	@$(PYTHON) scripts/check_top_views.py --lef $(HANDOFF)/lef/grd_top.lef --def $(TOP_BUILD)/6_final.def \
		--tech-lef $(TECH_LEF) --liberty $(foreach corner,slow typ fast,$(HANDOFF)/lib/grd_top_$(corner).lib) | tee $(HANDOFF)/logs/top_views.log

# netlists: functional, and with every cell and the supply pins
$(HANDOFF)/netlist/%.v $(HANDOFF)/netlist/%_physical.v: $$(call built,$$*,6_final.odb) scripts/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	@ODB=$(call level_build,$*)/6_final.odb NETLIST=$(HANDOFF)/netlist/$*.v PHYSICAL_NETLIST=$(HANDOFF)/netlist/$*_physical.v \
		$(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF)/logs/netlist_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/netlist_$*.log; exit 1; }
	@sed -n "s/^physical-only/$* physical-only/p" $(HANDOFF)/logs/netlist_$*.log

# parasitics: the final stage's extraction, one file a corner (typ is the extraction itself)
$(HANDOFF)/spef/grd_%.spef: FORCE
	@mkdir -p $(@D)
	@level=grd_$$(echo $* | sed 's/_[a-z]*$$//'); corner=$$(echo $* | sed 's/.*_//'); \
		folder=build/$$level; test $$level = grd_top && folder=$(TOP_BUILD); \
		file=$$folder/6_final_$$corner.spef; test $$corner = typ && file=$$folder/6_final.spef; \
		test $$file -nt $$folder/6_final.odb \
		|| { echo "FAIL $$file is missing or older than $$folder/6_final.odb"; exit 1; }; \
		cp $$file $@

# constraints as the timing tool reads them on the routed layout, one mode a session
handoff_sdc = mkdir -p $(@D) $(HANDOFF)/logs; \
	$(call session,$(1)) CORNERS="slow typ fast" ODB=$(call level_build,$(1))/6_final.odb \
	SPEF=$(call level_build,$(1))/6_final.spef \
	MODE=$(2) SDC_OUT=$@ $(HANDOFF_OPENROAD) scripts/sdc_as_read.tcl > $(HANDOFF)/logs/sdc_$(1)_$(2).log 2>&1 \
	|| { grep -v "^Warning" $(HANDOFF)/logs/sdc_$(1)_$(2).log | tail -20; exit 1; }; \
	echo "$(1) $(2): $$(grep -c "^set_\(in\|out\)put_delay" $@) port delays, $$(grep -c "^create_clock" $@) clocks"
$(HANDOFF)/sdc/%_func.sdc: $$(call built,$$*,6_final.odb) $$(call built,$$*,6_final.spef) constraints/%_func.sdc \
		constraints/%_common.sdc scripts/sdc_as_read.tcl
	@$(call handoff_sdc,$*,func)
$(HANDOFF)/sdc/%_scan_shift.sdc: $$(call built,$$*,6_final.odb) $$(call built,$$*,6_final.spef) \
		constraints/%_scan_shift.sdc \
		constraints/%_common.sdc scripts/sdc_as_read.tcl
	@$(call handoff_sdc,$*,scan_shift)

# flat path reports of the top with its lanes, on the inputs of the flat sessions, two sessions at a time
flat-reports:
	@echo "== flat timing paths"
	@scripts/flat_inputs.sh grd_lane $(CHECK_WORK)/flat build/grd_lane build/signoff/grd_lane
	@scripts/flat_inputs.sh grd_top $(CHECK_WORK)/flat $(TOP_BUILD) $(TOP_SIGNOFF)
	@$(FLAT_LIBS) $(FLAT_SDC) JOBS=2 scripts/flat_reports.sh $(CHECK_WORK)/flat $(HANDOFF)/timing

# layout figures of the integration guide
integration-doc:
	@$(HANDOFF_PYTHON) scripts/pin_table.py $(INTEGRATION_DB) doc/integration_pins.rst 2>&1 | grep -v ORD-00

# the antenna script must reject a LEF pin that the database lacks and an undriven output
lef-antenna-selftest:
	@mkdir -p build/tests/lef_antenna
	@TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) $(HANDOFF_PYTHON) tests/cases/lef_antenna_bad.py build/tests/lef_antenna \
		> build/tests/lef_antenna/cases.log 2>&1 || { tail build/tests/lef_antenna/cases.log; exit 1; }
	@$(HANDOFF_PYTHON) flow/lef_antenna.py build/tests/lef_antenna/lane.odb build/tests/lef_antenna/lane.lef \
		build/tests/lef_antenna/good.lef > build/tests/lef_antenna/good.log 2>&1
	@grep -qx "    ANTENNAGATEAREA 0.3146 ;" build/tests/lef_antenna/good.lef \
		&& grep -qx "    ANTENNADIFFAREA 1.4136 ;" build/tests/lef_antenna/good.lef \
		|| { echo "FAIL lef_antenna wrote other figures than sg13g2_buf_4's A and X"; exit 1; }
	@$(call reject,lef_antenna_ghost,$(HANDOFF_PYTHON) flow/lef_antenna.py build/tests/lef_antenna/lane.odb \
		build/tests/lef_antenna/ghost.lef build/tests/lef_antenna/ghost_out.lef,not in the database)
	@$(call reject,lef_antenna_undriven,$(HANDOFF_PYTHON) flow/lef_antenna.py build/tests/lef_antenna/undriven.odb \
		build/tests/lef_antenna/lane.lef build/tests/lef_antenna/undriven_out.lef,0 drivers)

# the views check must reject a fast view with the slow view's delays and an abstract unlike its DEF, one that
# leaves the core margins open and one that encloses its pins
TOP_VIEWS_CASE = --def build/tests/top_views/grd_top.def --tech-lef build/tests/top_views/tech.lef
top-views-selftest:
	@$(PYTHON) tests/cases/top_views_bad.py build/tests/top_views
	@$(PYTHON) scripts/check_top_views.py --lef build/tests/top_views/grd_top.lef $(TOP_VIEWS_CASE) \
		--liberty $(foreach corner,slow typ fast,build/tests/top_views/grd_top_$(corner).lib) > build/tests/top_views/good.log \
		|| { cat build/tests/top_views/good.log; echo "FAIL the views check rejects its good case"; exit 1; }
	@$(call reject,top_views_fast,$(PYTHON) scripts/check_top_views.py --liberty build/tests/top_views/grd_top_slow.lib \
		build/tests/top_views/grd_top_typ.lib build/tests/top_views/fast_as_slow.lib,in the fast view is not below)
	@$(call reject,top_views_pin,$(PYTHON) scripts/check_top_views.py --lef build/tests/top_views/pin_missing.lef \
		$(TOP_VIEWS_CASE),pins differ from the DEF)
	@$(call reject,top_views_size,$(PYTHON) scripts/check_top_views.py --lef build/tests/top_views/size.lef \
		$(TOP_VIEWS_CASE),the die is)
	@$(call reject,top_views_obstruction,$(PYTHON) scripts/check_top_views.py --lef build/tests/top_views/open_layer.lef \
		$(TOP_VIEWS_CASE),no obstruction on TopMetal2)
	@$(call reject,top_views_margins,$(PYTHON) scripts/check_top_views.py --lef build/tests/top_views/margins_open.lef \
		$(TOP_VIEWS_CASE),Metal1 is open beyond the pin openings)
	@$(call reject,top_views_enclosed,$(PYTHON) scripts/check_top_views.py --lef build/tests/top_views/pins_enclosed.lef \
		$(TOP_VIEWS_CASE),is enclosed by obstruction on Metal3)
