# proofs that mutants of the reset logic and of the tile state change nothing the lanes use
FORMAL_WORK = build/formal
FORMAL_DIR = formal

# $(call sby_expect,FILE,TASK,CODE): run one task of formal/FILE.sby, which must end with exit code CODE (0 PASS, 2 FAIL)
sby_expect = status=0; (cd $(FORMAL_DIR) && sby -f -d $(abspath $(FORMAL_WORK))/$(1)_$(2) $(1).sby $(2)) > $(FORMAL_WORK)/$(1)_$(2).txt 2>&1 || status=$$?; \
	grep -h "summary: .*\(returned\|failed assertion\|reached\)\|DONE" $(FORMAL_WORK)/$(1)_$(2).txt | sed 's/^SBY [0-9:]* //'; \
	if [ $$status -ne $(3) ]; then echo "$(1) $(2) ended with exit $$status, not $(3); see $(FORMAL_WORK)/$(1)_$(2).txt"; exit 1; fi

.PHONY: formal formal-selftest

formal:
	@mkdir -p $(FORMAL_WORK)
	@echo "== lane_bank, write_m without its reset, reset of 9 and of 2 cycles"
	@$(call sby_expect,bank_write_reset,prove,0)
	@$(call sby_expect,bank_write_reset,two,0)
	@echo "== lane_spread, slot without its reset, reset of 9 and of 1 cycle"
	@$(call sby_expect,spread_slot_reset,prove,0)
	@$(call sby_expect,spread_slot_reset,short,0)
	@$(call sby_expect,spread_slot_reset,reach,0)
	@echo "== grd_lane, '!tile_closed' held at 1 in allow, under the lane's contract"
	@$(call sby_expect,lane_closed_tile,lemmas,0)
	@$(call sby_expect,lane_closed_tile,pair,0)
	@echo "== grd_lane, a closed tile reaches its grant under the contract (a trace must exist)"
	@$(call sby_expect,lane_closed_tile,reach,2)
	@echo "== grd_top, the block keeps the lane's contract at lane 0"
	@$(call sby_expect,top_closed_tile,contract,0)

# each proof must fail where the design does differ
formal-selftest:
	@mkdir -p $(FORMAL_WORK)
	@echo "== lane_bank, write_m without its reset, reset of 1 cycle"
	@$(call sby_expect,bank_write_reset,short,2)
	@echo "== lane_spread, slot without its reset, columns compared while invalid"
	@$(call sby_expect,spread_slot_reset,unqualified,2)
	@echo "== lane_spread, slot held at zero"
	@$(call sby_expect,spread_slot_reset,frozen,2)
	@echo "== grd_lane, a sample in the cycle after the one marked last"
	@$(call sby_expect,lane_closed_tile,pair_open,2)
	@$(call sby_expect,lane_closed_tile,lemmas_open,2)
	@echo "== grd_lane, a grant without a request"
	@$(call sby_expect,lane_closed_tile,lemmas_grant,2)
	@echo "== grd_top, tile_done from a lane without a closed tile"
	@$(call sby_expect,top_closed_tile,early_done,2)
	@echo "the proofs fail on every broken case, as they should"

# top mutant 29: bit 4 of the low half product forced to 1 in the odd columns' rounding
.PHONY: formal-product-low-byte formal-product-low-byte-selftest
formal: formal-product-low-byte
formal-selftest: formal-product-low-byte-selftest

formal-product-low-byte:
	@mkdir -p $(FORMAL_WORK)
	@echo "== lane_spread, odd_low2[4] forced to 1 in the rounding of odd_wxy3"
	@$(call sby_expect,product_low_byte,prove,0)
	@$(call sby_expect,product_low_byte,reach,0)

formal-product-low-byte-selftest:
	@mkdir -p $(FORMAL_WORK)
	@echo "== lane_spread, odd_low2[8] forced to 1 in the rounding of odd_wxy3"
	@$(call sby_expect,product_low_byte,carry,2)

# top mutant 93: valid2 of the weight lookup pipeline stuck at 1
.PHONY: formal-weight-valid2 formal-weight-valid2-selftest
formal: formal-weight-valid2
formal-selftest: formal-weight-valid2-selftest

formal-weight-valid2:
	@mkdir -p $(FORMAL_WORK)
	@echo "== lane_weight, valid2 stuck at 1, weights compared where the spread takes them"
	@$(call sby_expect,weight_valid2,prove,0)

formal-weight-valid2-selftest:
	@mkdir -p $(FORMAL_WORK)
	@echo "== lane_weight, valid2 stuck at 1, reset of 1 cycle"
	@$(call sby_expect,weight_valid2,short,2)
	@echo "== lane_weight, valid2 stuck at 1, every slot compared where the spread takes it"
	@$(call sby_expect,weight_valid2,all_slots,2)
	@echo "== lane_weight, valid2 stuck at 1, window size free to change"
	@$(call sby_expect,weight_valid2,free_size,2)
	@echo "== lane_weight, valid2 stuck at 1, kernel written during a lookup"
	@$(call sby_expect,weight_valid2,kernel,2)
