# design checks that the sign-off command does not make

# the top under check, the base top by default, and the folder of the checks' outputs
TOP_BUILD ?= build/grd_top
TOP_SIGNOFF ?= build/signoff/grd_top
TOP_RTL ?= $(RTL_grd_top)
CHECK_WORK ?= build

CHECK_SCAN = $(PYTHON) scripts/check_scan.py --liberty $(CELL_LIB_typ) --macro-liberty $(SRAM_LIB_typ)
FLAT_LIBS = LIBS_slow="$(LIBS_grd_lane_slow)" LIBS_fast="$(LIBS_grd_lane_fast)"
FLAT_SDC = TOP_SDC_func=$(grd_top_SDC_func) TOP_SDC_scan_shift=$(grd_top_SDC_scan_shift) \
	LANE_SDC_func=$(grd_lane_SDC_func) LANE_SDC_scan_shift=$(grd_lane_SDC_scan_shift)
CHECK_OPENROAD_PYTHON = openroad -python -no_splash -exit

# $(call reject,NAME,COMMAND,TEXT): the check must stop with exit 1 and a FAIL line that contains TEXT
reject = mkdir -p build/tests; status=0; ( $(2) ) > build/tests/$(1).txt 2>&1 || status=$$?; \
	grep "^FAIL" build/tests/$(1).txt | head -6; \
	if [ $$status -ne 1 ] || ! grep "^FAIL" build/tests/$(1).txt | grep -q "$(3)"; then \
		echo "$(1) did not reject its bad case (exit $$status), see build/tests/$(1).txt"; exit 1; fi; \
	echo "$(1) rejects its bad case, as it should"

.PHONY: checks checks-selftest flat-sessions
.PHONY: check-xprop check-scan check-flat-timing check-clock-boundary check-tm2-spacing check-em
.PHONY: check-xprop-selftest check-scan-selftest check-flat-timing-selftest check-clock-boundary-selftest
.PHONY: check-tm2-spacing-selftest check-em-selftest check-antenna-gds check-antenna-gds-selftest
.PHONY: check-antenna-views check-antenna-views-selftest
.PHONY: check-pins-budgets check-pins-budgets-flat check-pins-budgets-selftest route-opens-selftest

checks: check-xprop check-scan check-flat-timing check-clock-boundary check-tm2-spacing check-em \
	check-pins-budgets-flat bench-beat-loss check-antenna-gds check-antenna-views

checks-selftest: check-xprop-selftest check-scan-selftest check-flat-timing-selftest check-clock-boundary-selftest \
	check-tm2-spacing-selftest check-em-selftest check-pins-budgets-selftest lef-antenna-selftest \
	top-views-selftest bench-beat-loss-selftest route-opens-selftest check-antenna-gds-selftest \
	check-antenna-views-selftest

# the route opens check of the ECO stage must pass a block whose wires join every pin, and reject a wire that
# stops short of its pin and a net without a wire
route-opens-selftest:
	@mkdir -p build/tests/route_opens
	@TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) $(CHECK_OPENROAD_PYTHON) tests/cases/route_opens_bad.py \
		build/tests/route_opens > build/tests/route_opens/cases.log 2>&1 || { tail build/tests/route_opens/cases.log; exit 1; }
	@$(CHECK_OPENROAD_PYTHON) flow/route_opens.py build/tests/route_opens/good.odb build/tests/route_opens/good.txt \
		> build/tests/route_opens/good.log 2>&1 || { tail -3 build/tests/route_opens/good.log; \
		echo "FAIL route_opens rejects a block whose wires join every pin"; exit 1; }
	@$(call reject,route_opens_short,$(CHECK_OPENROAD_PYTHON) flow/route_opens.py build/tests/route_opens/short.odb \
		build/tests/route_opens/short.txt,data_in: 2 pieces)
	@$(call reject,route_opens_unwired,$(CHECK_OPENROAD_PYTHON) flow/route_opens.py build/tests/route_opens/unwired.odb \
		build/tests/route_opens/unwired.txt,data_out: no wire)

# four-state simulation of the RTL through both resets
check-xprop:
	@echo "== four-state run of the RTL after reset"
	@scripts/check_xprop.sh $(CHECK_WORK)/xprop $(TOP_RTL)

check-xprop-selftest:
	@$(call reject,xprop,scripts/check_xprop.sh build/tests/xprop_work tests/cases/xprop_bad_top.sv,smp_ready=x)

# scan shift through every chain of both levels
check-scan:
	@echo "== scan shift, grd_lane"
	@$(CHECK_SCAN) --level grd_lane --work $(CHECK_WORK)/scan/grd_lane
	@echo "== scan shift, grd_top with four lanes"
	@$(CHECK_SCAN) --level grd_top --build $(TOP_BUILD) --work $(CHECK_WORK)/scan/grd_top

check-scan-selftest:
	@$(call reject,scan,$(CHECK_SCAN) --level grd_lane --netlist tests/cases/scan_bad_lane.v \
		--chains tests/cases/scan_bad_chains.json --work build/tests/scan_work,changed)

# flat timing of the top with its four lanes, one corner a session
flat-sessions:
	@echo "== flat timing sessions"
	@scripts/flat_inputs.sh grd_lane $(CHECK_WORK)/flat build/grd_lane build/signoff/grd_lane
	@scripts/flat_inputs.sh grd_top $(CHECK_WORK)/flat $(TOP_BUILD) $(TOP_SIGNOFF)
	@$(FLAT_LIBS) $(FLAT_SDC) scripts/flat_sessions.sh $(CHECK_WORK)/flat

check-flat-timing: flat-sessions
	@$(PYTHON) scripts/check_flat_timing.py $(CHECK_WORK)/flat/reports

check-flat-timing-selftest:
	@$(call reject,flat_timing,rm -rf build/tests/flat && $(PYTHON) tests/cases/flat_bad.py build/tests/flat \
		&& LIBS_slow=$(CELL_LIB_slow) LIBS_fast=$(CELL_LIB_fast) TOP_SDC_func=build/tests/flat/top.sdc \
		TOP_SDC_scan_shift=build/tests/flat/top.sdc LANE_SDC_func=build/tests/flat/lane.sdc \
		LANE_SDC_scan_shift=build/tests/flat/lane.sdc \
		scripts/flat_sessions.sh build/tests/flat \
		&& $(PYTHON) scripts/check_flat_timing.py build/tests/flat/reports,setup at slow)

# clock arrival across the lane boundary, and utilization
check-clock-boundary: flat-sessions
	@$(CHECK_OPENROAD_PYTHON) scripts/check_clock_boundary.py $(CHECK_WORK)/flat/reports build/grd_lane/6_final.odb \
		$(TOP_BUILD)/6_final.odb

check-clock-boundary-selftest:
	@$(call reject,clock_boundary,mkdir -p build/tests/clock \
		&& cp tests/cases/clock_boundary_report.txt build/tests/clock/top_func_slow.txt \
		&& cp tests/cases/clock_boundary_report.txt build/tests/clock/top_func_fast.txt \
		&& $(CHECK_OPENROAD_PYTHON) scripts/check_clock_boundary.py build/tests/clock build/grd_lane/6_final.odb \
		build/grd_top/6_final.odb,no clock figures)

# TopMetal2 spacing beside lines wider than 5 um (TM2.bR)
check-tm2-spacing:
	@echo "== TopMetal2 spacing of the top"
	@if [ -f $(TOP_BUILD)/6_final.gds ]; then \
		$(PYTHON) scripts/check_tm2_spacing.py --gds $(TOP_BUILD)/6_final.gds; \
	else \
		echo "note: the top has no GDS yet, so TopMetal2 is read from its routed database"; mkdir -p $(CHECK_WORK)/tm2; \
		$(CHECK_OPENROAD_PYTHON) scripts/tm2_boxes.py $(TOP_BUILD)/6_final.odb $(CHECK_WORK)/tm2/boxes.txt \
		&& $(PYTHON) scripts/check_tm2_spacing.py --boxes $(CHECK_WORK)/tm2/boxes.txt; \
	fi

check-tm2-spacing-selftest:
	@$(call reject,tm2_spacing,mkdir -p build/tests/tm2 && $(PYTHON) tests/cases/tm2_bad.py build/tests/tm2/bad.gds \
		&& $(PYTHON) scripts/check_tm2_spacing.py --gds build/tests/tm2/bad.gds,apart over)

# antenna ratios of the top's merged GDS, with the lanes' and SRAMs' metal and gates, by a stricter copy of the
# kit's deck in which a diode or driver counts only from the metal that joins it (over half an hour)
ANTENNA_THREADS ?= 4
check-antenna-gds:
	@echo "== antenna ratios of the merged GDS, $(TOP_BUILD)"
	@$(PYTHON) scripts/check_antenna_gds.py --gds $(TOP_BUILD)/6_final.gds --top grd_top \
		--work $(CHECK_WORK)/antenna_gds/$(notdir $(TOP_BUILD)) --threads $(ANTENNA_THREADS)

# the check must reject a gate under a long Metal3 line with no diode, and with a diode that only Metal4 joins,
# and pass the same gate with a diode joined on Metal1
ANTENNA_CASES = build/tests/antenna_gds
check-antenna-gds-selftest:
	@mkdir -p $(ANTENNA_CASES) && $(PYTHON) tests/cases/antenna_bad.py $(ANTENNA_CASES)
	@$(call reject,antenna_gds_no_diode,$(PYTHON) scripts/check_antenna_gds.py --gds $(ANTENNA_CASES)/no_diode.gds \
		--top grd_top --work $(ANTENNA_CASES)/no_diode --threads 1,1 gates over the antenna ratio)
	@$(call reject,antenna_gds_late_diode,$(PYTHON) scripts/check_antenna_gds.py --gds $(ANTENNA_CASES)/late_diode.gds \
		--top grd_top --work $(ANTENNA_CASES)/late_diode --threads 1,1 gates over the antenna ratio)
	@$(PYTHON) scripts/check_antenna_gds.py --gds $(ANTENNA_CASES)/diode.gds --top grd_top \
		--work $(ANTENNA_CASES)/diode --threads 1 > build/tests/antenna_gds_diode.txt 2>&1 \
		|| { cat build/tests/antenna_gds_diode.txt; echo "FAIL check-antenna-gds rejects a gate whose diode Metal1 joins"; exit 1; }
	@echo "check-antenna-gds passes the gate whose diode Metal1 joins, as it should"

# antenna figures of the blocks' abstracts as the flows read them. check_antennas counts no metal inside a block,
# so the lane's LEF must state the gate areas net of the lane's own wire that flow/lef_antenna.py writes from the
# routed lane, and each SRAM LEF that the lane flow reads must be the kit's with the SRAM's own wire counted
# (flow/sram_lef_antenna.py). A flow that reads the kit's SRAM LEFs or an abstract with whole gate areas fails.
check-antenna-views:
	@echo "== antenna figures of the lane's abstract and of the SRAM LEFs that the lane flow reads"
	@$(CHECK_OPENROAD_PYTHON) flow/lef_antenna.py --check build/grd_lane/6_final.odb $(grd_top_MACRO_LEF) 2>&1 | grep -v ORD-0039
	@$(foreach m,$(SRAMS),$(PYTHON) flow/sram_lef_antenna.py --check $(TECH_LEF) $(SRAM_DIR)/lef/$(m).lef \
		$(or $(filter %/$(m).lef,$(MACRO_LEFS_grd_lane)),missing-$(m).lef) &&) true

# the check must pass an abstract written from a routed two-pin block and reject the same block's abstract with
# the whole gate area (as an unrouted database gives it), and reject the kit's SRAM LEF read as it is
ANTENNA_VIEW_CASES = build/tests/antenna_views
check-antenna-views-selftest:
	@mkdir -p $(ANTENNA_VIEW_CASES)
	@TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) $(CHECK_OPENROAD_PYTHON) tests/cases/lef_antenna_bad.py $(ANTENNA_VIEW_CASES) \
		> $(ANTENNA_VIEW_CASES)/cases.log 2>&1 || { tail $(ANTENNA_VIEW_CASES)/cases.log; exit 1; }
	@TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) $(CHECK_OPENROAD_PYTHON) tests/cases/route_opens_bad.py $(ANTENNA_VIEW_CASES) \
		>> $(ANTENNA_VIEW_CASES)/cases.log 2>&1 || { tail $(ANTENNA_VIEW_CASES)/cases.log; exit 1; }
	@$(CHECK_OPENROAD_PYTHON) flow/lef_antenna.py $(ANTENNA_VIEW_CASES)/lane.odb $(ANTENNA_VIEW_CASES)/lane.lef \
		$(ANTENNA_VIEW_CASES)/whole.lef >> $(ANTENNA_VIEW_CASES)/cases.log 2>&1
	@sed 's/grd_lane/opens_case/' $(ANTENNA_VIEW_CASES)/lane.lef > $(ANTENNA_VIEW_CASES)/opens_case.lef
	@$(CHECK_OPENROAD_PYTHON) flow/lef_antenna.py $(ANTENNA_VIEW_CASES)/good.odb $(ANTENNA_VIEW_CASES)/opens_case.lef \
		$(ANTENNA_VIEW_CASES)/counted.lef >> $(ANTENNA_VIEW_CASES)/cases.log 2>&1
	@$(CHECK_OPENROAD_PYTHON) flow/lef_antenna.py --check $(ANTENNA_VIEW_CASES)/good.odb $(ANTENNA_VIEW_CASES)/counted.lef \
		> $(ANTENNA_VIEW_CASES)/counted.txt 2>&1 || { cat $(ANTENNA_VIEW_CASES)/counted.txt; \
		echo "FAIL check-antenna-views rejects the abstract written from its own database"; exit 1; }
	@$(call reject,antenna_view_whole,$(CHECK_OPENROAD_PYTHON) flow/lef_antenna.py --check $(ANTENNA_VIEW_CASES)/good.odb \
		$(ANTENNA_VIEW_CASES)/whole.lef,do not count the lane's wire)
	@$(call reject,antenna_view_kit_sram,$(PYTHON) flow/sram_lef_antenna.py --check $(TECH_LEF) \
		$(SRAM_DIR)/lef/$(word 1,$(SRAMS)).lef $(SRAM_DIR)/lef/$(word 1,$(SRAMS)).lef,with the SRAM's own wire counted)
	@echo "check-antenna-views passes the abstract with the block's wire counted, as it should"

# DC current density of every supply segment from the sign-off run's static IR analysis
check-em:
	@$(call current_density,grd_lane,build/grd_lane,build/signoff/grd_lane)
	@$(call current_density,grd_top,$(TOP_BUILD),$(TOP_SIGNOFF))

# $(call current_density,LEVEL,LAYOUT FOLDER,SIGN-OFF FOLDER)
current_density = echo "== current density, $(1)"; \
	currents=$$(ls $(3)/ir/*.current.csv 2> /dev/null || true); \
	if [ -z "$$currents" ]; then \
		echo "FAIL no $(3)/ir/*.current.csv from a full sign-off run"; exit 1; \
	fi; \
	$(CHECK_OPENROAD_PYTHON) scripts/check_em.py --lef $(TECH_LEF) --odb $(2)/6_final.odb $$currents

check-em-selftest:
	@$(call reject,em,TECH_LEF=$(TECH_LEF) $(CHECK_OPENROAD_PYTHON) tests/cases/em_bad.py build/tests/em \
		&& $(CHECK_OPENROAD_PYTHON) scripts/check_em.py --lef $(TECH_LEF) --odb build/tests/em/grid.odb \
		build/tests/em/VDD.current.csv,over the limit)

# north pin order, west pins and both levels' port budgets against the integration guide, on the databases of
# PINS_STAGE as they stand: CI's placed ones, which check-floorplan has built by then, or the routed ones
PINS_STAGE ?= 4_place
pins_sdc = $(call session,$(2)) ODB=$(4)/$(PINS_STAGE).odb SPEF= MODE=$(3) SDC_OUT=$(1)/$(2)_$(3).sdc \
	openroad -no_init -no_splash -exit scripts/sdc_as_read.tcl > $(1)/$(2)_$(3).log 2>&1 \
	|| { grep -v "^Warning" $(1)/$(2)_$(3).log | tail -20; echo "FAIL the $(3) constraints of $(2) were not read"; exit 1; }
# $(call pins_budgets,GUIDE,FOLDER,OPTIONS,TOP FOLDER), on build/grd_top when no top is named, as in the self-tests
pins_budgets = mkdir -p $(2) && $(call pins_sdc,$(2),grd_lane,func,build/grd_lane) \
	&& $(call pins_sdc,$(2),grd_lane,scan_shift,build/grd_lane) \
	&& $(call pins_sdc,$(2),grd_top,func,$(or $(4),build/grd_top)) \
	&& $(call pins_sdc,$(2),grd_top,scan_shift,$(or $(4),build/grd_top)) \
	&& $(CHECK_OPENROAD_PYTHON) scripts/check_pins_budgets.py --doc $(1) --top-db $(or $(4),build/grd_top)/$(PINS_STAGE).odb \
	--lane-db build/grd_lane/$(PINS_STAGE).odb --sdc $(2) $(3) 2>&1 | grep -v ORD-0039

check-pins-budgets:
	@echo "== pin order and port budgets, $(PINS_STAGE)"
	@$(call pins_budgets,doc/integration.rst,$(CHECK_WORK)/pins_budgets/$(PINS_STAGE),,$(TOP_BUILD))

# the same on the routed layouts, and each lane's boundary in the flat timing against the lane alone
check-pins-budgets-flat: PINS_STAGE = 6_final
check-pins-budgets-flat: flat-sessions
	@echo "== pin order and port budgets, $(PINS_STAGE), and the lanes' boundary in the flat timing"
	@$(call pins_budgets,doc/integration.rst,$(CHECK_WORK)/pins_budgets/$(PINS_STAGE),--flat $(CHECK_WORK)/flat/reports,$(TOP_BUILD))

PINS_CASES = build/tests/pins_budgets
check-pins-budgets-selftest:
	@mkdir -p $(PINS_CASES)
	@$(PYTHON) tests/cases/pins_budgets_bad.py doc/integration.rst $(PINS_CASES)
	@$(call reject,pins_order,$(call pins_budgets,$(PINS_CASES)/swapped.rst,$(PINS_CASES)/sdc),the hub's order puts)
	@$(call reject,pins_layers,$(call pins_budgets,$(PINS_CASES)/layers.rst,$(PINS_CASES)/sdc),west pin apb_psel is on)
	@$(call reject,pins_budget,$(call pins_budgets,$(PINS_CASES)/budget.rst,$(PINS_CASES)/sdc),(55%))
	@$(call reject,pins_flat,$(call pins_budgets,doc/integration.rst,$(PINS_CASES)/sdc,\
		--flat $(PINS_CASES)/flat),u_lane2 func setup out)
	@$(call reject,pins_flat_scan,$(call pins_budgets,doc/integration.rst,$(PINS_CASES)/sdc,\
		--flat $(PINS_CASES)/flat_scan),u_lane1 scan_shift hold out)
