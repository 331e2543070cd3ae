# NETLISTS
# Scan shift runs on the placed database, and also on the final netlist once FINAL_NETLIST_<level> names it.
# The SLVT share is taken of the synthesized netlist and of the same final netlist.
CHECK_LOGS := $(BUILD)/checks/logs
placed_database = $(BUILD)/$(1)/3_place.odb
final_netlist = $(FINAL_NETLIST_$(1))

.PHONY: reset-check check-selftest $(foreach level,$(LEVELS),scan-shift-$(level) slvt-share-$(level))

# RESET
reset-check:
	scripts/reset_check $(LEVELS)

# SCAN SHIFT
# The quad's scan_in bits 11:4 enter the memory tile's chains and bits 19:12 to 43:36 those of tiles 0 to 3,
# so its run takes in both partitions.
# $(call scan_arguments,LEVEL,NETLIST_FUNCTION)
scan_arguments = --netlist $(call $(2),$(1)) --chains $(BUILD)/$(1)/scan_chains.txt \
  $(if $(filter quad,$(1)),$(quad_partitions))
quad_partitions = $(foreach partition,$(PARTITIONS),--include $(call $(2),$(partition))) \
  --chains $(BUILD)/memory_tile/scan_chains.txt@4 \
  $(foreach bit,12 20 28 36,--chains $(BUILD)/compute_tile/scan_chains.txt@$(bit))

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: $(BUILD)/%/3_place.odb $(BUILD)/%/scan_chains.txt
	scripts/scan_shift $* $(call scan_arguments,$*,placed_database)
	$(if $(call final_netlist,$*),scripts/scan_shift $* $(call scan_arguments,$*,final_netlist))

scan-shift-quad: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/3_place.odb $(BUILD)/$(partition)/scan_chains.txt)

# SLVT SHARE
$(foreach level,$(LEVELS),slvt-share-$(level)): slvt-share-%: $(BUILD)/%/1_synth.v
	scripts/slvt_share $* --netlist $(BUILD)/$*/1_synth.v
	$(if $(call final_netlist,$*),scripts/slvt_share $* --netlist $(call final_netlist,$*))

# SELF-TEST
# Each check must reject its bad input in tests/cases with exactly the line given here.
reset_case := scripts/reset_check memory_tile --files tests/cases/reset_check_memory_tile.sv
reset_case_line := reset_check memory_tile: FAIL, unknown control outputs: tile2_req_credit = x (cycle 6 of reset)
scan_case := scripts/scan_shift short_chain --netlist tests/cases/scan_shift_short_chain.v --chains tests/cases/scan_shift_short_chain.txt
scan_case_line := chain 1: 3 flops, shifts in 2 cycles, with the opposite polarity, the chain file says 3
slvt_case := scripts/slvt_share slvt_excess --netlist tests/cases/slvt_share_excess.v
slvt_case_line := slvt_share slvt_excess: FAIL, SLVT 2 of 6 standard cells = 33.3% (limit 32%) in tests/cases/slvt_share_excess.v

# $(call expect_failure,NAME,COMMAND,LINE)
define expect_failure
	@mkdir -p $(CHECK_LOGS)
	@if $(2) > $(CHECK_LOGS)/$(1).log 2>&1; then echo "$(1): the bad input passed"; exit 1; fi
	@grep -q -x -F '$(3)' $(CHECK_LOGS)/$(1).log || { cat $(CHECK_LOGS)/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1) rejects its bad input: $(3)"
endef

check-selftest:
	$(call expect_failure,reset_check,$(reset_case),$(reset_case_line))
	$(call expect_failure,scan_shift,$(scan_case),$(scan_case_line))
	$(call expect_failure,slvt_share,$(slvt_case),$(slvt_case_line))
