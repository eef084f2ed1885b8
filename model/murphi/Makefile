RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIMEOUT ?= timeout 300
THREADS := 2
BUILD ?= $(abspath ../../build/murphi)

# $(1) run, $(2) model, $(3) sed script that selects a variant
define generate
	@mkdir -p $(BUILD)
	sed -e '$(3)' $(2).m > $(BUILD)/$(1).m
	@test -z '$(3)' || ! cmp -s $(2).m $(BUILD)/$(1).m || { echo "$(1): variant script changed nothing"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	$(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; echo $$? > $(BUILD)/$(1).rc
endef

define expect_pass
	@test "$$(cat $(BUILD)/$(1).rc)" = 0 && grep -q "No error found" $(BUILD)/$(1).log \
	  || { echo "$(1): FAIL (exit $$(cat $(BUILD)/$(1).rc), 124 is the time limit), see $(BUILD)/$(1).log"; exit 1; }
	@echo "$(1): pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$(1).log)"
endef

# a seeded fault must be caught with its own message, and not by the time limit
define expect_error
	@rc=$$(cat $(BUILD)/$(1).rc); test "$$rc" != 0 -a "$$rc" != 124 && grep -q '$(2)' $(BUILD)/$(1).log \
	  || { echo "$(1): expected error '$(2)' not reported, see $(BUILD)/$(1).log"; exit 1; }
	@echo "$(1): error reported as expected ($(2))"
endef

.PHONY: all tile_protocol lane_pipeline tools clean

all: tile_protocol lane_pipeline

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

tile_protocol: tools
	$(call generate,tile_protocol,tile_protocol,)
	$(call expect_pass,tile_protocol)
	$(call generate,tile_protocol_late_count,tile_protocol,s/^  HubMode: 0;/  HubMode: 1;/)
	$(call expect_pass,tile_protocol_late_count)
	$(call generate,tile_protocol_drain_end_done,tile_protocol,s/^  DrainEnd: 1;/  DrainEnd: 0;/)
	$(call expect_error,tile_protocol_drain_end_done,beat carries the tag of another tile)
	$(call generate,tile_protocol_north_direct,tile_protocol,s/^  NorthLate: 1;/  NorthLate: 0;/)
	$(call expect_error,tile_protocol_north_direct,beats of two lanes meet in the north station merge)
	$(call generate,tile_protocol_open_limit,tile_protocol,s/^  HubMode: 0;/  HubMode: 2;/)
	$(call expect_error,tile_protocol_open_limit,deadlock)

lane_pipeline: tools
	$(call generate,lane_pipeline,lane_pipeline,)
	$(call expect_pass,lane_pipeline)
	$(call generate,lane_pipeline_stale_entries,lane_pipeline,s/^  Fault: 0;/  Fault: 1;/)
	$(call expect_error,lane_pipeline_stale_entries,no value from another tile in memory)
	$(call generate,lane_pipeline_masked_write,lane_pipeline,s/^  Fault: 0;/  Fault: 2;/)
	$(call expect_error,lane_pipeline_masked_write,drained word differs from the sum of its updates)
	$(call generate,lane_pipeline_one_entry,lane_pipeline,s/^  Fault: 0;/  Fault: 3;/)
	$(call expect_error,lane_pipeline_one_entry,undefined read of a word used in a sum)

clean:
	rm -rf $(BUILD)
