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

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: $(BUILD)/%/3_place.odb $(BUILD)/%/scan_chains.txt \
    $$(call final_netlist,$$*)
	scripts/scan_shift $* $(call scan_arguments,$*,placed_database)
	$(if $(call final_netlist,$*),scripts/scan_shift $* $(call scan_arguments,$*,final_netlist))

scan-shift-quad: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/3_place.odb $(BUILD)/$(partition)/scan_chains.txt \
  $(call final_netlist,$(partition)))

# SLVT SHARE
$(foreach level,$(LEVELS),slvt-share-$(level)): slvt-share-%: $(BUILD)/%/1_synth.v $$(call final_netlist,$$*)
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
	$(call expect_failure,flat_timing,$(flat_case),$(flat_case_line))
	$(call expect_failure,port_clocks,$(port_case),$(port_case_line))
	$(call expect_failure,pin_order,$(pin_case),$(pin_case_line))

# FINAL OUTPUTS
# FINAL_NETLIST_<level>, FINAL_SPEF_<level> and FINAL_DATABASE_<level> point the checks below elsewhere.
# SKIP_PARASITICS=1 lets them run on a placed design, which has no extracted parasitics; they then fail.
SKIP_PARASITICS ?= 0
CHECK_TIMEOUT := 7200
final_output = $(or $(FINAL_$(2)_$(1)),$(BUILD)/$(1)/6_final.$(3))
corner_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS))

# $(call own_check,LABEL,LOG,COMMAND) keeps a run's output in LOG and shows its result lines.
# A run that ends without its PASS line fails, whatever its exit status.
define own_check
	@mkdir -p $(CHECK_LOGS)
	@status=0; timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	  grep -E '^$(1)[ :]' $(2) || true; \
	  last="$$(tail -n 1 $(2))"; \
	  if [ $$status -ne 0 ] || [ "$${last#$(1): PASS}" = "$$last" ]; then \
	    if [ "$${last#$(1): FAIL}" = "$$last" ]; then \
	      tail -n 20 $(2); echo "$(1): FAIL, stopped with status $$status before its verdict (see $(2))"; fi; \
	    exit 1; fi
endef

# FLAT TIMING
# The quad is timed with its partitions' netlists linked below it and each partition instance annotated
# with its partition's parasitics, one mode and corner in each session.
FLAT_INSTANCES := quad:quad u_tile0:compute_tile u_tile1:compute_tile u_tile2:compute_tile u_tile3:compute_tile \
  u_memory:memory_tile
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)-$(corner)))
# $(call flat_file,LEVEL,KIND,SUFFIX,TILE_FILE) is a level's final file, or TILE_FILE for the compute tile
# where it is given (the ECO revision's)
flat_file = $(if $(and $(4),$(filter compute_tile,$(1))),$(4),$(call final_output,$(1),$(2),$(3)))
flat_parasitics = $(foreach pair,$(FLAT_INSTANCES),$(firstword $(subst :, ,$(pair))) \
  $(call flat_file,$(lastword $(subst :, ,$(pair))),SPEF,spef,$(1)))
flat_inputs = $(foreach level,$(LEVELS),$(call flat_file,$(level),NETLIST,v,$(1)) $(call flat_file,$(level),SPEF,spef,$(2)))

# $(call flat_timing,MODE,CORNER,TILE_NETLIST,TILE_SPEF)
flat_timing = env FLAT_TOP=quad FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/quad.$(1).sdc \
  FLAT_LIBS='$(strip $(call corner_libs,$(2)))' \
  FLAT_NETLISTS='$(foreach level,$(LEVELS),$(call flat_file,$(level),NETLIST,v,$(3)))' \
  FLAT_PARASITICS='$(strip $(call flat_parasitics,$(4)))' SKIP_PARASITICS=$(SKIP_PARASITICS) \
  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing $(FLAT_RUNS:%=flat-timing-%)
flat-timing: $(FLAT_RUNS:%=flat-timing-%)
	@echo "flat_timing: PASS, func and shift at the slow and fast corners"

$(FLAT_RUNS:%=flat-timing-%): flat-timing-%: $(call flat_inputs)
	$(call own_check,flat_timing $(subst -, ,$*),$(CHECK_LOGS)/flat_timing_$*.log,$(call flat_timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))))

# The tile's parasitics in the case leave out one of its nets.
flat_case := env FLAT_TOP=quad FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_timing_quad.sdc \
  FLAT_LIBS='$(strip $(SLOW_LIBS))' FLAT_NETLISTS='tests/cases/flat_timing_quad.v tests/cases/flat_timing_compute_tile.v' \
  FLAT_PARASITICS='quad tests/cases/flat_timing_quad.spef u_tile0 tests/cases/flat_timing_unannotated_compute_tile.spef' \
  SKIP_PARASITICS=0 $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl
flat_case_line := flat_timing func slow: FAIL, loaded nets without parasitics: 1 (u_tile0/stage_d)

# PORT CLOCKS
# Port registers stay within 15 ps of their level's mean clock arrival at both corners, and the memory
# tile's within 10 ps. The memory response row of the port budgets leaves 30 ps to a late launch and an
# early capture together, and the stream rows leave 10 ps to the memory tile's side alone.
PORT_CLOCK_LIMIT := 15
memory_tile_PORT_CLOCK_LIMIT := 10
PORT_CLOCK_RUNS := $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(level)-$(corner)))

# The quad reads its partitions' views, which PARTITION_VIEWS_<corner> points elsewhere.
partition_views = $(or $(PARTITION_VIEWS_$(1)),\
  $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_$(1).lib))

# $(call port_clocks,LEVEL,CORNER)
port_clocks = env LEVEL=$(1) CORNER=$(2) PORT_CLOCK_LIMIT=$(or $($(1)_PORT_CLOCK_LIMIT),$(PORT_CLOCK_LIMIT)) \
  CHECK_DATABASE=$(call final_output,$(1),DATABASE,odb) CHECK_PARASITICS=$(call final_output,$(1),SPEF,spef) \
  CHECK_LIBS='$(strip $(call corner_libs,$(2)) $(if $(filter quad,$(1)),$(call partition_views,$(2))))' \
  CHECK_SDC=constraints/$(1).func.sdc SKIP_PARASITICS=$(SKIP_PARASITICS) \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/port_clocks.tcl

.PHONY: $(LEVELS:%=port-clocks-%) $(PORT_CLOCK_RUNS:%=port-clocks-%)
$(LEVELS:%=port-clocks-%): port-clocks-%: port-clocks-%-slow port-clocks-%-fast
	@echo "port_clocks $*: PASS at the slow and fast corners"

port_clock_level = $(firstword $(subst -, ,$(1)))
$(PORT_CLOCK_RUNS:%=port-clocks-%): port-clocks-%: $$(call final_output,$$(call port_clock_level,$$*),DATABASE,odb) \
    $$(call final_output,$$(call port_clock_level,$$*),SPEF,spef) \
    $$(if $$(filter quad,$$(call port_clock_level,$$*)),$$(call partition_views,$$(lastword $$(subst -, ,$$*))))
	$(call own_check,port_clocks $(subst -, ,$*),$(CHECK_LOGS)/port_clocks_$*.log,\
	  $(call port_clocks,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))))

# The case has one port register four buffers further down the clock than the other.
port_case := env LEVEL=port_skew CORNER=slow PORT_CLOCK_LIMIT=$(PORT_CLOCK_LIMIT) \
  CHECK_DATABASE=tests/cases/port_clocks_skew.v CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS)' CHECK_LIBS='$(strip $(SLOW_LIBS))' \
  CHECK_SDC=tests/cases/port_clocks_skew.sdc CHECK_PARASITICS=tests/cases/port_clocks_skew.spef SKIP_PARASITICS=0 \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/port_clocks.tcl
port_case_line := port_clocks port_skew slow: FAIL, core_clk port registers -50.0 to +50.0 ps from the level mean (limit 15.0 ps)

# PIN ORDER
# Each level's pins by edge, from its final database, held to the pin rules of the floorplan and of
# abutment. The quad's run also writes its north and south orders as the quads above and below meet them.
# $(call pin_order,LEVEL,DATABASE,ORDER_FILE)
pin_order = env PIN_LEVEL=$(1) PIN_DATABASE=$(2) PIN_ORDER=$(3) \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/pin_order.tcl

.PHONY: $(LEVELS:%=pin-order-%)
$(LEVELS:%=pin-order-%): pin-order-%: $$(call final_output,$$*,DATABASE,odb) scripts/pin_order.tcl
	$(call own_check,pin_order $*,$(CHECK_LOGS)/pin_order_$*.log,$(call pin_order,$*,$<,$(CHECK_LOGS)/pin_order_$*.csv))

# The case's south_tx_valid[0] stands 0.5 um east of north_rx_valid[0], so neither meets its partner.
pin_case := env PIN_LEVEL=quad PIN_DATABASE=tests/cases/pin_order_quad.def \
  PIN_LEFS='$(TECH_LEF) tests/cases/pin_order_compute_tile.lef' PIN_ORDER=$(CHECK_LOGS)/pin_order_case.csv \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/pin_order.tcl
pin_case_line := pin_order quad: FAIL, north and south link pins in mirror pairs, 4 pins, 2 wrong: north_rx_valid[0] meets no south pin at M3 x 7.000, south_tx_valid[0] meets no north pin at M3 x 7.500
