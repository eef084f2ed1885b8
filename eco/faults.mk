# drain fault cases of the credit echo
FAULT_CASES = lost_unmarked_south lost_unmarked_north lost_marked repeated_unmarked repeated_marked two_faults \
	before_reset lost_marked_idle replaced_in_slot
FAULT_CHECKS = labels overflow faults rate entries idle beat_fault run_clear progress
FAULTS_DIR = build/bench/faults
FAULTS_RELEASE40_DIR = build/bench/faults_release40
FAULTS_SELFTEST_DIR = build/bench/faults_selftest

# $(call fault_build,FOLDER,RTL FILES,DEFINES,TARGET): the bench of the patched tree on the given RTL
fault_build = mkdir -p $(1) && for tool in verilator timeout; do command -v $$tool > /dev/null \
		|| { echo "FAIL $(4): $$tool not found"; exit 1; }; done \
	&& { verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(3) \
		-j $(THREADS) --top-module grd_beat_loss_tb -I$(ECO_TREE)/tb --Mdir $(1)/obj $(BENCH_MODELS) $(2) \
		$(ECO_TREE)/tb/grd_beat_loss_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; \
		echo "FAIL $(4): Verilator did not build the cases, see $(1)/build.log"; exit 1; }; }

# $(call fault_run,FOLDER,PLUSARGS): run one case, named in $$name, and keep its exit status in $$status
fault_run = rm -f $(1)/$$name.txt; status=0; timeout 120 $(1)/obj/Vgrd_beat_loss_tb +case=$$name \
	+results=$(1)/$$name.txt $(2) > $(1)/$$name.log 2>&1 || status=$$?

# A case passes with exit 0, a verdict line of pass and a passing line for every check. A run that
# stops early (an assertion error, a crash or the time-out) leaves no verdict, and its last event is shown.
FAULT_JUDGE = \
	BEGIN { count = split(checks, needed, " ") } \
	$$1 == "event" { events++; last_event = substr($$0, 7); if (events <= 2) first_events[events] = last_event } \
	$$1 == "check" { line = $$0; sub(/^check [^ ]+ [^ ]+ */, "", line); result[$$2] = $$3; figures[$$2] = line; \
		if ($$3 != "pass") { print "FAIL " target ": " name ": " $$2 " check failed (" line ")"; failed = 1 } } \
	$$1 == "verdict" { verdict = $$2 } \
	END { if (verdict == "") { \
			print "FAIL " target ": " name ": the run ended without a verdict (" \
				(status == 124 ? "time-out" : "exit " status) ")" \
				(events ? " after the event " last_event : " before any event"); exit 1 } \
		for (i = 1; i <= count; i++) if (!(needed[i] in result)) { \
			print "FAIL " target ": " name ": no result for the " needed[i] " check"; failed = 1 } \
		if (!failed && (verdict != "pass" || status != 0)) { \
			print "FAIL " target ": " name ": verdict " verdict " with exit " status; failed = 1 } \
		if (failed) { for (i = 1; i <= events && i <= 2; i++) print "    " first_events[i] } \
		else print name " passes: " figures["labels"] ", " figures["faults"] ", " figures["rate"] ", " figures["idle"] \
			", " figures["beat_fault"]; \
		exit failed }

# checks of one case only, beside FAULT_CHECKS
fault_checks = case $$name in lost_marked_idle) checks="$(FAULT_CHECKS) realign";; *) checks="$(FAULT_CHECKS)";; esac

# $(call fault_suite,FOLDER,RTL FILES,TARGET): build and judge every case on the patched bench with fault counters
fault_suite = $(call fault_build,$(1),$(2),-DFAULT_INJECTION,$(3)) \
	&& failed=0; for name in $(FAULT_CASES); do $(call fault_run,$(1)); $(fault_checks); \
		if [ ! -s $(1)/$$name.txt ]; then \
			echo "FAIL $(3): $$name: no results file (exit $$status), see $(1)/$$name.log"; failed=1; \
		else awk -v name=$$name -v status=$$status -v checks="$$checks" -v target=$(3) \
			'$(FAULT_JUDGE)' $(1)/$$name.txt || failed=1; fi; \
	done; exit $$failed

.PHONY: bench-beat-loss-release40

bench-beat-loss: eco-tree
	@echo "== drain fault cases on the release 4.1 RTL"
	@$(call fault_suite,$(FAULTS_DIR),$(RTL_grd_top_eco),bench-beat-loss)
	@echo "PASS bench-beat-loss: every drain fault case passes on the release 4.1 RTL"

# Release 4.0 has no fault counters, and its assertions are plain errors, so its runs go on past them
# and are judged by the bench's own checks. A case must fail there on every check in its all list and
# on at least one in its any list, which are the checks whose outcome the credit echo changes. Release
# 4.0 reads BEAT_FAULT as 0, so every case with a lost or dropped beat fails beat_fault there. That is
# the only check that before_reset fails, because the core reset clears release 4.0's free count as
# well. replaced_in_slot must pass on both, because a copy in a due slot keeps release 4.0's count in
# line and the echo cannot tell it.
FAULT_OUTCOME = \
	$$1 == "tile" { tiles[++tile_count] = $$0 } \
	$$1 == "check" { line = $$0; sub(/^check [^ ]+ [^ ]+ */, "", line); \
		checks[++check_count] = sprintf("%-10s %-4s %s", $$2, $$3, line); \
		if ($$3 == "fail") { failing = failing " " $$2; failed[$$2] = 1 } } \
	$$1 == "verdict" { verdict = $$2 } \
	END { count = split(all, list, " "); met = 0; \
		for (i = 1; i <= count; i++) if (list[i] in failed) met++; \
		any_count = split(any, options, " "); any_met = 0; \
		for (i = 1; i <= any_count; i++) if (options[i] in failed) any_met++; \
		if (verdict == "") outcome = "no verdict (" (status == 124 ? "time-out" : "exit " status) ")"; \
		else if (failing == "") outcome = "passes"; \
		else outcome = "fails on" failing; \
		if (count + any_count == 0) { expected = "passes"; good = verdict == "pass" } \
		else { expected = "fails on " all (any_count ? " and one of " any : ""); \
			good = verdict != "" && met == count && (any_count == 0 || any_met > 0) } \
		needs = expected; sub(/^fails/, "to fail", needs); sub(/^passes/, "to pass", needs); \
		printf "%-20s %-64s %-54s %s\n", name, outcome, expected, good ? "as expected" : "NOT AS EXPECTED"; \
		for (i = 1; i <= check_count; i++) print "    " checks[i]; \
		for (i = 1; i <= tile_count; i++) print "    " tiles[i]; \
		if (!good) print "FAIL " target ": " name " " outcome ", but the ECO needs it " needs > "/dev/stderr"; \
		exit !good }

# $(call fault_outcome,FOLDER,RTL FILES,TARGET): the cases without fault counters, and their outcome table
fault_outcome = $(call fault_build,$(1),$(2),,$(3)) \
	&& ( failed=0; echo "Drain fault cases on the RTL in $(dir $(filter %/grd_top.sv,$(2))), written by make $(3)"; \
		printf "%-20s %-64s %-54s %s\n" case outcome "expected on release 4.0" judgement; \
		for name in $(FAULT_CASES); do $(call fault_run,$(1),+verilator+error+limit+1000000); \
			any=""; case $$name in \
				repeated_*) all="beat_fault"; any="overflow labels";; \
				before_reset) all="beat_fault";; \
				lost_marked_idle) all="realign labels rate idle run_clear beat_fault";; \
				replaced_in_slot) all="";; \
				*) all="rate idle run_clear beat_fault";; \
			esac; \
			if [ ! -s $(1)/$$name.txt ]; then \
				printf "%-20s %-64s\n" $$name "no results file (exit $$status)"; \
				echo "FAIL $(3): $$name left no results file (exit $$status)" >&2; failed=1; \
			else awk -v name=$$name -v status=$$status -v all="$$all" -v any="$$any" -v target=$(3) \
				'$(FAULT_OUTCOME)' $(1)/$$name.txt || failed=1; fi; \
		done; exit $$failed ) > $(1)/outcome.txt; status=$$?; grep -v "^    " $(1)/outcome.txt; exit $$status

bench-beat-loss-release40: eco-tree
	@echo "== drain fault cases on the release 4.0 RTL"
	@$(call fault_outcome,$(FAULTS_RELEASE40_DIR),$(RTL_grd_top),bench-beat-loss-release40)
	@echo "PASS bench-beat-loss-release40: every case that the ECO changes fails on release 4.0, see $(FAULTS_RELEASE40_DIR)/outcome.txt"

# The cases must fail on the patched arbiter with the echo one cycle early, without the rule that drops
# a beat that is not due, with labels from a free beat count instead of the markers, without the label
# realignment of an empty drain, with a second marked beat in a row taken as a tile end, with BEAT_FAULT
# set by lost beats only, and with markers set at beat 510 by the pair stations, each in a copy of the
# patched RTL. Only lost_marked_idle catches no_realign, only replaced_in_slot catches second_mark, and
# only the beat_fault check catches fault_lost_only. The outcome table of release 4.0 must fail on the
# patched RTL, where no case fails.
FAULT_MUTANTS = echo_early no_drop free_count no_realign second_mark fault_lost_only early_mark

# $(call fault_mutant,MUTANT,FILE,TEXT): the cases on the patched RTL with FILE taken from the mutant's copy
fault_mutant_rtl = $(subst $(ECO_TREE)/rtl/$(2),$(FAULTS_SELFTEST_DIR)/$(1)/$(2),$(RTL_grd_top_eco))
fault_mutant_suite = $(call fault_suite,$(FAULTS_SELFTEST_DIR)/$(1)/run,$(call fault_mutant_rtl,$(1),$(2)),bench-beat-loss)
fault_mutant = $(call reject,faults_$(1),$(call fault_mutant_suite,$(1),$(2)),$(3))

bench-beat-loss-selftest: eco-tree
	@for mutant in $(FAULT_MUTANTS); do mkdir -p $(FAULTS_SELFTEST_DIR)/$$mutant; done
	@sed "s/localparam int ECHO_DELAY = 8;/localparam int ECHO_DELAY = 7;/" $(ECO_TREE)/rtl/grd_drain_arb.sv \
		> $(FAULTS_SELFTEST_DIR)/echo_early/grd_drain_arb.sv
	@sed "s/assign write = beat_valid & due;/assign write = beat_valid;/" $(ECO_TREE)/rtl/grd_drain_arb.sv \
		> $(FAULTS_SELFTEST_DIR)/no_drop/grd_drain_arb.sv
	@sed "s/assign head_last = entry_last\[read_pointer\];/assign head_last = output_beat == 9'd510;/" \
		$(ECO_TREE)/rtl/grd_drain_arb.sv > $(FAULTS_SELFTEST_DIR)/free_count/grd_drain_arb.sv
	@sed "s/assign stale_tile = empty & ~output_last;/assign stale_tile = 1'b0;/" $(ECO_TREE)/rtl/grd_drain_arb.sv \
		> $(FAULTS_SELFTEST_DIR)/no_realign/grd_drain_arb.sv
	@sed "s/assign end_repeated = head_last & output_last;/assign end_repeated = 1'b0;/" \
		$(ECO_TREE)/rtl/grd_drain_arb.sv > $(FAULTS_SELFTEST_DIR)/second_mark/grd_drain_arb.sv
	@sed "s/end else if (beat_valid != due) begin/end else if (lost) begin/" $(ECO_TREE)/rtl/grd_drain_arb.sv \
		> $(FAULTS_SELFTEST_DIR)/fault_lost_only/grd_drain_arb.sv
	@sed "s/LAST_BEAT = 9'd511;/LAST_BEAT = 9'd510;/" $(ECO_TREE)/rtl/grd_pair_station.sv \
		> $(FAULTS_SELFTEST_DIR)/early_mark/grd_pair_station.sv
	@for copy in echo_early/grd_drain_arb no_drop/grd_drain_arb free_count/grd_drain_arb no_realign/grd_drain_arb \
		second_mark/grd_drain_arb fault_lost_only/grd_drain_arb early_mark/grd_pair_station; do \
		! cmp -s $(ECO_TREE)/rtl/$${copy#*/}.sv $(FAULTS_SELFTEST_DIR)/$$copy.sv \
			|| { echo "the $${copy%/*} copy of $${copy#*/}.sv is unchanged"; exit 1; }; done
	@$(call fault_mutant,echo_early,grd_drain_arb.sv,lost_unmarked_south: faults check failed)
	@$(call fault_mutant,no_drop,grd_drain_arb.sv,repeated_unmarked: the run ended without a verdict (exit 1) after the event repeated)
	@$(call fault_mutant,free_count,grd_drain_arb.sv,lost_unmarked_south: labels check failed)
	@$(call fault_mutant,no_realign,grd_drain_arb.sv,lost_marked_idle: labels check failed)
	@$(call fault_mutant,second_mark,grd_drain_arb.sv,replaced_in_slot: labels check failed)
	@$(call fault_mutant,fault_lost_only,grd_drain_arb.sv,repeated_unmarked: beat_fault check failed)
	@$(call fault_mutant,early_mark,grd_pair_station.sv,lost_unmarked_south: the run ended without a verdict (exit 1) before any event)
	@$(call reject,faults_release40_judge,$(call fault_outcome,$(FAULTS_SELFTEST_DIR)/release41,$(RTL_grd_top_eco),bench-beat-loss-release40),but the ECO needs it to fail on rate idle run_clear beat_fault)
