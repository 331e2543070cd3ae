# PLATFORM
BUILD ?= $(CURDIR)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
NUM_CORES ?= 4
STAGE_SCRIPTS := flow/scripts
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SLOW_LIBS := $(foreach flavour,LVT RVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

FAST_LIBS := $(foreach flavour,LVT RVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_FF_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_FF_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

platform_settings = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' SLOW_LIBS='$(strip $(SLOW_LIBS))' FAST_LIBS='$(strip $(FAST_LIBS))' DONT_USE_CELLS='$(DONT_USE_CELLS)'

# SYNTHESIS HAND-OFF
synth_netlist = build/$(1)/1_synth.v
func_sdc = constraints/$(1).func.sdc

# FLOORPLAN
UTILIZATION := 0.46
# Lockup latches, the scan_en tree and repair buffers, over the cells that the floorplan counts
AREA_ALLOWANCE := 0.09
PARTITION_HEIGHT := 114.48
CORE_MARGIN := 1.08
MACRO_HALO := 1.08 0.54
HOLD_ROOM := 3.0
CHANNEL_LIMIT := 15.0
TAP_DISTANCE := 25
TAP_CELL := TAPCELL_ASAP7_75t_L
compute_tile_TOP_LAYER := M5
memory_tile_TOP_LAYER := M6
quad_TOP_LAYER := M7
SRAM_A := *_a[./]*
SRAM_B := *_b[./]*
PORT_ZONE := 16.0
QUAD_STRIP := 10.0
QUAD_CHANNEL := 10.0
QUAD_NORTH_STRIP := 5.0
# Memory bus lanes: the quad's M6 straps over a compute tile (first strap's lower edge from the partition's
# origin, pitch and pair height, um), the room kept from them, and the pitch of a lane group's pins
LANE_STRAP_START := 2.544
LANE_STRAP_PITCH := 5.376
LANE_STRAP_HEIGHT := 0.672
LANE_CLEARANCE := 0.1
LANE_PIN_PITCH := 0.096

# PDN
IR_DROP_BUDGET := 0.01
quad_IR_DROP_BUDGET := 0.02
POWER_ACTIVITY := 0.2
PDN_MARGIN := 2.0
# mW of each partition, logic and SRAMs, as their sign-off power checks measured them (route 2)
PARTITION_POWER := compute_tile 18.2 memory_tile 47.4

# SCAN
SCAN_CHAINS := 8
quad_SCAN_CHAINS := 4
SYNC_FIRST_STAGE := *first_stage*

# PLACE
PLACE_DENSITY := 0.60
# The memory tile's scan lockup latches drive their next chain member across the tile, and one such input
# read 255 ps at sign-off after repair to the 250 ps limit (route 3), so its repair aims 15% lower.
memory_tile_SLEW_MARGIN := 15
# A level may bound the repair's wire length in um (MAX_WIRE_LENGTH in its settings). The quad's trial at
# 80 um put the buffers of wires over the partitions into the strips (route 13), so no level sets it.

# CLOCK TREE
CTS_LIBRARY := asap7sc7p5t_INVBUF_LVT_SS_nldm_211120
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Clock pins must see 60 ps of slew at the typical corner, so leaves drive fewer sinks over a smaller area
CTS_CLUSTER_SIZE := 12
CTS_CLUSTER_DIAMETER := 25
# Own leaves for SRAM clock pins, fed from a tree net within reach (um), each micron of the way counted
# as so many ps, and at most a few on one net. Port registers outside the band around the registers'
# mean arrival (ps) move between leaves when that gains the tolerance (ps).
PORT_REGISTER_BAND := 4
LEAF_TOLERANCE := 3
LEAF_REACH := 120
LEAF_WIRE_COST := 0.2
LEAF_LOADS_PER_NET := 1
LEAF_BUFFER := BUFx4_ASAP7_75t_L
# The quad's trunk and its spacing (um), the taps at the partitions' clock pins and the register
# clusters, and the buffers that delay a branch
TRUNK_BUFFER := BUFx12f_ASAP7_75t_L
TRUNK_STEP := 50
TAP_BUFFER := BUFx8_ASAP7_75t_L
DELAY_BUFFER := BUFx2_ASAP7_75t_L
# The trunk's own buffer delays the quad's branches, so that they keep their ratio at the fast corner
quad_DELAY_BUFFER := BUFx12f_ASAP7_75t_L
SETUP_MARGIN := 0
# Two clean builds of one commit ended 3.6 ps apart in the compute tile's sign-off setup (plan, Timing
# margins), so its repairs aim that much above zero.
compute_tile_SETUP_MARGIN := 5
# A tile port's request input into a clock gate's enable missed by 3.1 ps after the memory tile's route 4, with every
# cell on it already LVT, so the memory tile repairs setup with margin before routing.
memory_tile_SETUP_MARGIN := 10
# Hold repaired at global route with 6 ps of margin ended 3.6 ps short after extraction (route 2), so
# 9.6 ps is lost to routing, and flat timing of the quad read hold inside a block 4 to 6 ps worse than
# the block alone.
HOLD_MARGIN := 15
# The quad's scan inputs between cfg_clk registers read -8.1 ps at the fast corner after routing, where
# the clock stage had left +14.9 ps (quad route 2), and its input ports -1.1 ps at 20 ps (quad route 3)
quad_HOLD_MARGIN := 25
# The quad's chains pass between core_clk and cfg_clk, which shift together only on scan_clk. Timed at
# core_clk with scan_en live, their scan inputs showed hold misses of a whole period that no buffer
# mends, so the quad repairs its functional paths alone.
HOLD_SCAN_PATHS := 1
quad_HOLD_SCAN_PATHS := 0
REPAIR_HOLD := 1
REPAIR_AT_GLOBAL_ROUTE := 1
quad_REPAIR_AT_GLOBAL_ROUTE := 0

# ROUTING
ROUTING_ADJUSTMENT := 0.25
# Share of the quad's nets, by slack, that its global route treats as critical (percent)
quad_CRITICAL_NETS := 10
# The quad's global router
quad_GLOBAL_ROUTER := cugr
UPPER_ROUTING_ADJUSTMENT := 0.05
ROUTE_ITERATIONS := 64
ALLOW_CONGESTION := 0
quad_ALLOW_CONGESTION := 1
# Rows take the implant of their cells, so each flavour needs its own fillers
FILL_CELLS := $(foreach flavour,L R,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
  DECAPx1_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) \
  DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))

# SETTINGS OF EACH LEVEL
# A level takes LEVEL_NAME where it exists, else NAME.
shared_settings := UTILIZATION AREA_ALLOWANCE PARTITION_HEIGHT CORE_MARGIN MACRO_HALO HOLD_ROOM CHANNEL_LIMIT \
  LANE_STRAP_START LANE_STRAP_PITCH LANE_STRAP_HEIGHT LANE_CLEARANCE LANE_PIN_PITCH \
  TAP_DISTANCE TAP_CELL TOP_LAYER IR_DROP_BUDGET POWER_ACTIVITY PDN_MARGIN SCAN_CHAINS SYNC_FIRST_STAGE PLACE_DENSITY
compute_tile_settings := SRAM_A SRAM_B
memory_tile_settings := PORT_ZONE SLEW_MARGIN
quad_settings := QUAD_STRIP QUAD_CHANNEL QUAD_NORTH_STRIP PARTITION_POWER

# Stages up to placement hash only the settings they read, so that a change of the clock tree or routing
# settings reruns the flow from the clock tree.
route_settings := CTS_LIBRARY CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN \
  PORT_REGISTER_BAND LEAF_TOLERANCE LEAF_REACH LEAF_WIRE_COST LEAF_LOADS_PER_NET LEAF_BUFFER \
  HOLD_SCAN_PATHS REPAIR_HOLD REPAIR_AT_GLOBAL_ROUTE TRUNK_BUFFER TAP_BUFFER DELAY_BUFFER \
  ROUTING_ADJUSTMENT UPPER_ROUTING_ADJUSTMENT ROUTE_ITERATIONS ALLOW_CONGESTION FILL_CELLS

# The quad's own clock stage settings
quad_route_settings := TRUNK_STEP CRITICAL_NETS GLOBAL_ROUTER

settings_of = $(foreach name,$(2),$(name)='$(or $($(1)_$(name)),$($(name)))')
early_settings = DESIGN=$(1) SYNTH_NETLIST=$(call synth_netlist,$(1)) FUNC_SDC=$(call func_sdc,$(1)) \
  $(call settings_of,$(1),$(shared_settings) $($(1)_settings))
level_settings = $(call early_settings,$(1)) $(call settings_of,$(1),$(route_settings) $($(1)_route_settings))

# STAGES
# Each stage reads the previous stage's database. Its stamp holds the checksums of its inputs and the
# level's settings, and changes only when they do, so a stage reruns on content and not on dates.
stage_log = $(BUILD)/stages/$(1)/$(2).log

# $(call run_stage,SCRIPT,INPUT_DB,ENVIRONMENT) runs one stage script of the level $*
define run_stage
	@mkdir -p $(@D) $(BUILD)/stages/$*
	@echo "$(basename $(@F)) of $*"
	@env $(platform_settings) $(call level_settings,$*) $(3) \
	  PARTITION_LEFS='$(PARTITION_LEFS_$*)' PARTITION_LIBS='$(PARTITION_LIBS_$*)' \
	  PARTITION_SLOW_LIBS='$(PARTITION_SLOW_LIBS_$*)' PARTITION_FAST_LIBS='$(PARTITION_FAST_LIBS_$*)' \
	  INPUT_DB=$(2) OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/stages/$* \
	  /usr/bin/time -f "$(basename $(@F)) of $*: %e s, %M kB" \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPTS)/$(1).tcl \
	  > $(call stage_log,$*,$(basename $(@F))) 2>&1 \
	  || { tail -n 30 $(call stage_log,$*,$(basename $(@F))); exit 1; }
	@tail -n 1 $(call stage_log,$*,$(basename $(@F)))
endef

# The quad floorplans and times its partitions from their hand-off views: the abstract of the routed
# block, and a Liberty model of each corner.
partition_view = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)$(1))
PARTITION_LEFS_quad := $(call partition_view,.lef)
PARTITION_LIBS_quad := $(call partition_view,_slow.lib)
PARTITION_SLOW_LIBS_quad := $(call partition_view,_slow.lib)
PARTITION_FAST_LIBS_quad := $(call partition_view,_fast.lib)

$(BUILD)/stages/quad/2_1_floorplan.stamp: $(PARTITION_LEFS_quad)
$(BUILD)/stages/quad/3_place.stamp: $(PARTITION_LIBS_quad)
$(BUILD)/stages/quad/4_cts.stamp $(BUILD)/stages/quad/5_1_grt.stamp $(BUILD)/stages/quad/5_2_fix.stamp \
  $(BUILD)/stages/quad/5_3_repair.stamp: \
  $(PARTITION_SLOW_LIBS_quad) $(PARTITION_FAST_LIBS_quad)

$(BUILD)/stages/%/2_1_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	$(call content_stamp,$(call synth_netlist,$*) $(STAGE_SCRIPTS)/floorplan.tcl $(PARTITION_LEFS_$*),echo "$(call early_settings,$*)")

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/stages/%/2_1_floorplan.stamp
	$(call run_stage,floorplan,)

$(BUILD)/stages/%/2_2_scan.stamp: $(BUILD)/%/2_1_floorplan.odb FORCE
	$(call content_stamp,build/$*/2_1_floorplan.odb $(STAGE_SCRIPTS)/scan.tcl,echo "$(call early_settings,$*)")

$(BUILD)/%/2_2_scan.odb: $(BUILD)/stages/%/2_2_scan.stamp
	$(call run_stage,scan,$(BUILD)/$*/2_1_floorplan.odb,SCAN_STEP=swap)

$(BUILD)/stages/%/2_3_pdn.stamp: $(BUILD)/%/2_2_scan.odb FORCE
	$(call content_stamp,build/$*/2_2_scan.odb $(STAGE_SCRIPTS)/pdn.tcl $(call func_sdc,$*),echo "$(call early_settings,$*)")

$(BUILD)/%/2_3_pdn.odb: $(BUILD)/stages/%/2_3_pdn.stamp
	$(call run_stage,pdn,$(BUILD)/$*/2_2_scan.odb)

# The quad's own placement steps are in a script of their own, so that changing them leaves the partitions'
# placement stamps as they are.
PLACE_SCRIPTS_quad := $(STAGE_SCRIPTS)/quad_place.tcl
$(BUILD)/stages/%/3_place.stamp: $(BUILD)/%/2_3_pdn.odb FORCE
	$(call content_stamp,build/$*/2_3_pdn.odb $(STAGE_SCRIPTS)/place.tcl $(STAGE_SCRIPTS)/scan.tcl $(PLACE_SCRIPTS_$*) $(call func_sdc,$*) $(PARTITION_LIBS_$*),echo "$(call early_settings,$*)")

$(BUILD)/%/3_place.odb $(BUILD)/%/scan_chains.txt: $(BUILD)/stages/%/3_place.stamp
	$(call run_stage,place,$(BUILD)/$*/2_3_pdn.odb,SCAN_STEP=stitch SCAN_CHAINS_FILE=$(BUILD)/$*/scan_chains.txt)

$(BUILD)/stages/%/4_cts.stamp: $(BUILD)/%/3_place.odb $$(call shift_hold_libs,$$*) FORCE
	$(call content_stamp,build/$*/3_place.odb $(STAGE_SCRIPTS)/cts.tcl $(STAGE_SCRIPTS)/clock_leaves.tcl $(STAGE_SCRIPTS)/quad_clock.tcl $(STAGE_SCRIPTS)/shift_hold.tcl $(STAGE_SCRIPTS)/corners.tcl $(STAGE_SCRIPTS)/report.tcl $(call func_sdc,$*) $(call shift_sdc,$*) $(PARTITION_SLOW_LIBS_$*) $(PARTITION_FAST_LIBS_$*) $(call shift_hold_libs,$*),echo "$(call level_settings,$*)")

# A level whose func-mode hold repair leaves the scan paths out repairs them in the shift mode after the
# tree, with clock gates that pass the clock (OPEN_GATE_LIBS below).
shift_hold_libs = $(if $(filter 0,$(or $($(1)_HOLD_SCAN_PATHS),$(HOLD_SCAN_PATHS))),$(call open_gate_libs,$(SLOW_LIBS) $(FAST_LIBS)))
$(BUILD)/%/4_cts.odb: $(BUILD)/stages/%/4_cts.stamp
	$(call run_stage,cts,$(BUILD)/$*/3_place.odb)
	$(if $(call shift_hold_libs,$*),$(call run_step,$*,shift_hold,4_cts_shift,\
	  INPUT_DB=$@ OUTPUT_DB=$@ SHIFT_SDC=$(call shift_sdc,$*) \
	  SLOW_LIBS='$(strip $(call open_gate_libs,$(SLOW_LIBS)))' FAST_LIBS='$(strip $(call open_gate_libs,$(FAST_LIBS)))' \
	  PARTITION_SLOW_LIBS='$(PARTITION_SLOW_LIBS_$*)' PARTITION_FAST_LIBS='$(PARTITION_FAST_LIBS_$*)'))

$(BUILD)/stages/%/5_1_grt.stamp: $(BUILD)/%/4_cts.odb FORCE
	$(call content_stamp,build/$*/4_cts.odb $(STAGE_SCRIPTS)/grt.tcl $(STAGE_SCRIPTS)/corners.tcl $(STAGE_SCRIPTS)/report.tcl $(call func_sdc,$*) $(PARTITION_SLOW_LIBS_$*) $(PARTITION_FAST_LIBS_$*),echo "$(call level_settings,$*)")

$(BUILD)/%/5_1_grt.odb: $(BUILD)/stages/%/5_1_grt.stamp
	$(call run_stage,grt,$(BUILD)/$*/4_cts.odb)

$(BUILD)/stages/%/5_2_route.stamp: $(BUILD)/%/5_1_grt.odb FORCE
	$(call content_stamp,build/$*/5_1_grt.odb $(STAGE_SCRIPTS)/route.tcl,echo "$(call level_settings,$*)")

$(BUILD)/%/5_2_route.odb: $(BUILD)/stages/%/5_2_route.stamp
	$(call run_stage,route,$(BUILD)/$*/5_1_grt.odb)

# POST-ROUTE FIX
# The levels in FIX_LEVELS fix their last misses on the routed database as an ECO (route_fix.tcl): stray
# clock sinks, slew and hold, in up to three passes of repair, route and extraction, with cells swapped to
# LVT for setup; the stage stops with FLW-0102 when the extracted setup or hold is negative after its last pass. The stage's settings are its own,
# outside level_settings, so that the other levels' stamps stay as they were. The quad repairs its scan
# inputs in the shift mode at the slow corner alone, where sign-off read -109.7 ps at one of them and
# the flow +32.7 ps, since the port budgets' reference register is chosen at the corners that a session
# loads (quad route 4).
FIX_LEVELS := compute_tile quad
FIX_MODE := func
quad_FIX_MODE := shift
FIX_CORNERS := slow fast
quad_FIX_CORNERS := slow
FIX_SLEW := 1
# The compute tile's last hold misses are repaired with the hold spread between two clean builds at
# sign-off (9.7 ps) and the difference between this stage's timing and sign-off's (1.0 ps, route 12),
# rounded up (plan, Timing margins); the quad's scan inputs with the margin of its other hold repairs.
FIX_HOLD_MARGIN := 11
quad_FIX_HOLD_MARGIN := 25
# A session that a pin without access point stops (DRT-1231) lists the pin's net for the next one
FIX_SESSIONS := 4
# Congestion iterations of the changed nets' incremental global route (eco_route.tcl)
ECO_CONGESTION_ITERATIONS := 3
fix_mode = $(or $($(1)_FIX_MODE),$(FIX_MODE))
fix_libs = $(if $(filter shift,$(call fix_mode,$(1))),$(call open_gate_libs,$(SLOW_LIBS) $(FAST_LIBS)))
fix_settings = $(call settings_of,$(1),FIX_MODE FIX_CORNERS FIX_SLEW FIX_HOLD_MARGIN) \
  SHIFT_SDC=$(call shift_sdc,$(1)) ECO_CUT_NETS=$(BUILD)/$(1)/5_2_fix_cut_nets.txt \
  ECO_CONGESTION_ITERATIONS=$(ECO_CONGESTION_ITERATIONS) \
  $(if $(filter shift,$(call fix_mode,$(1))),SLOW_LIBS='$(strip $(call open_gate_libs,$(SLOW_LIBS)))' \
    FAST_LIBS='$(strip $(call open_gate_libs,$(FAST_LIBS)))')

# The shift mode is repaired with copies of the sequential libraries whose clock gates pass the clock
# unconditionally. With the stock views OpenSTA passes no edge through a gate whose SE is held at 1, so
# every register behind a gate was untimed in the flow's shift mode (quad route 4: +32.7 ps in the flow
# against -109.7 ps in sign-off at scan_in[0], both at the slow corner).
OPEN_GATE_LIBS := $(BUILD)/libs
open_gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(OPEN_GATE_LIBS)/$(notdir $(lib)),$(lib)))

$(OPEN_GATE_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@
	@! grep -q 'when : "(ENA) + (!ENA' $@
repair_from = $(if $(filter $(1),$(FIX_LEVELS)),5_2_fix,5_2_route)

# $(call routed_sessions,SCRIPT,STAGE,ENVIRONMENT,CUT_FILE,SESSIONS) runs an ECO script of the level $* on a
# routed database until a session ends without FLW-0092 (a pin without access point stopped the router),
# at most SESSIONS times. The logs of the sessions that stopped are kept beside the last one.
define routed_sessions
	@mkdir -p $(@D) $(BUILD)/stages/$*
	@rm -f $(4) $(BUILD)/stages/$*/$(2)_session*.log
	@for session in $$(seq $(5)); do \
	  echo "$(2) of $*, session $$session"; \
	  env $(platform_settings) $(call level_settings,$*) $(3) REPORT_DIR=$(BUILD)/stages/$* \
	    /usr/bin/time -f "$(2) of $*: %e s, %M kB" \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPTS)/$(1).tcl \
	    > $(call stage_log,$*,$(2)) 2>&1 && break; \
	  cp $(call stage_log,$*,$(2)) $(BUILD)/stages/$*/$(2)_session$$session.log; \
	  if [ $$session = $(5) ] || ! grep -q "FLW-0092" $(call stage_log,$*,$(2)); then \
	    tail -n 30 $(call stage_log,$*,$(2)); exit 1; \
	  fi; \
	done
	@tail -n 1 $(call stage_log,$*,$(2))
	@cat $(BUILD)/stages/$*/$(2).rpt
endef

$(BUILD)/stages/%/5_2_fix.stamp: $(BUILD)/%/5_2_route.odb $$(call fix_libs,$$*) FORCE
	$(call content_stamp,build/$*/5_2_route.odb $(STAGE_SCRIPTS)/extract.tcl $(STAGE_SCRIPTS)/lvt_swap.tcl $(STAGE_SCRIPTS)/route_fix.tcl $(STAGE_SCRIPTS)/eco_route.tcl $(call func_sdc,$*) $(call shift_sdc,$*) $(PARTITION_SLOW_LIBS_$*) $(PARTITION_FAST_LIBS_$*) $(call fix_libs,$*),echo "$(call level_settings,$*) $(call fix_settings,$*)")

# The stage writes its database after each pass, so it writes under another name until it ends, and a
# stopped session leaves nothing that make would take for the stage's result.
$(BUILD)/%/5_2_fix.odb: $(BUILD)/stages/%/5_2_fix.stamp
	@rm -f $@ $(BUILD)/$*/5_2_fix_partial.odb
	$(call run_stage,extract,$(BUILD)/$*/5_2_route.odb,OUTPUT_SPEF=$(BUILD)/$*/5_2_route.spef)
	$(call routed_sessions,route_fix,5_2_fix,INPUT_DB=$(BUILD)/$*/5_2_route.odb INPUT_SPEF=$(BUILD)/$*/5_2_route.spef \
	  OUTPUT_DB=$(BUILD)/$*/5_2_fix_partial.odb PARTITION_SLOW_LIBS='$(PARTITION_SLOW_LIBS_$*)' PARTITION_FAST_LIBS='$(PARTITION_FAST_LIBS_$*)' \
	  $(call fix_settings,$*),$(BUILD)/$*/5_2_fix_cut_nets.txt,$(FIX_SESSIONS))
	mv $(BUILD)/$*/5_2_fix_partial.spef $(BUILD)/$*/5_2_fix.spef
	mv $(BUILD)/$*/5_2_fix_partial.odb $@

# The last setup misses are repaired on the routed database with its extracted parasitics.
$(BUILD)/stages/%/5_3_repair.stamp: $(BUILD)/%/$$(call repair_from,$$*).odb FORCE
	$(call content_stamp,build/$*/$(call repair_from,$*).odb $(STAGE_SCRIPTS)/extract.tcl $(STAGE_SCRIPTS)/lvt_swap.tcl $(STAGE_SCRIPTS)/repair.tcl $(STAGE_SCRIPTS)/corners.tcl $(STAGE_SCRIPTS)/report.tcl $(call func_sdc,$*) $(PARTITION_SLOW_LIBS_$*) $(PARTITION_FAST_LIBS_$*),echo "$(call level_settings,$*)")

$(BUILD)/%/5_3_repair.odb: $(BUILD)/stages/%/5_3_repair.stamp
	$(call run_stage,extract,$(BUILD)/$*/$(call repair_from,$*).odb,OUTPUT_SPEF=$(BUILD)/$*/$(call repair_from,$*).spef)
	$(call run_stage,repair,$(BUILD)/$*/$(call repair_from,$*).odb,INPUT_SPEF=$(BUILD)/$*/$(call repair_from,$*).spef)

# HOLD-BUFFER TRIM
# The levels in TRIM_LEVELS take hold buffers off the paths that miss setup after routing, and size the
# cells of those paths, where hold keeps its margin (trim_hold.tcl); only the changed nets are routed
# again. The tree stage's hold repair timed placement parasitics and left three to five hold buffers on
# the quad's link and stream inputs (quad route 6: -50.1 ps at u_tile3/east_peer_up in sign-off, with
# +43.6 ps of fast hold at the pin). The margins are the quad's setup spread between two clean builds
# (13.4 ps) and flat timing's hold spread (10.7 ps), rounded up (plan, Timing margins).
TRIM_LEVELS := quad
TRIM_SETUP_MARGIN := 14
TRIM_HOLD_MARGIN := 11
# Hold buffers by their leaf name, as the hold repair names them (a regular expression of the whole name)
TRIM_BUFFERS := hold[0-9]+
trim_settings = TRIM_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) TRIM_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) \
  TRIM_BUFFERS='$(TRIM_BUFFERS)' ECO_CUT_NETS=$(BUILD)/$(1)/5_4_trim_cut_nets.txt \
  ECO_CONGESTION_ITERATIONS=$(ECO_CONGESTION_ITERATIONS)

$(BUILD)/stages/%/5_4_trim.stamp: $(BUILD)/%/5_3_repair.odb FORCE
	$(call content_stamp,build/$*/5_3_repair.odb $(STAGE_SCRIPTS)/extract.tcl $(STAGE_SCRIPTS)/trim_hold.tcl $(STAGE_SCRIPTS)/eco_route.tcl $(STAGE_SCRIPTS)/corners.tcl $(call func_sdc,$*) $(PARTITION_SLOW_LIBS_$*) $(PARTITION_FAST_LIBS_$*),echo "$(call level_settings,$*) $(call trim_settings,$*)")

$(BUILD)/%/5_4_trim.odb: $(BUILD)/stages/%/5_4_trim.stamp
	$(call run_stage,extract,$(BUILD)/$*/5_3_repair.odb,OUTPUT_SPEF=$(BUILD)/$*/5_3_repair.spef)
	$(call routed_sessions,trim_hold,5_4_trim,INPUT_DB=$(BUILD)/$*/5_3_repair.odb INPUT_SPEF=$(BUILD)/$*/5_3_repair.spef \
	  OUTPUT_DB=$@ PARTITION_SLOW_LIBS='$(PARTITION_SLOW_LIBS_$*)' PARTITION_FAST_LIBS='$(PARTITION_FAST_LIBS_$*)' \
	  $(call trim_settings,$*),$(BUILD)/$*/5_4_trim_cut_nets.txt,$(FIX_SESSIONS))

# ROUTED SLEW REPAIR
# The levels in SLEW_LEVELS repair slew on the extraction of their last routed database (slew_fix.tcl). The
# post-route fix repairs slew on Steiner estimates, and a net routed far from its estimate passed it: quad
# route 19 kept 23 pins over the limit, 850 ps at a read-back net routed around the memory tile. A net
# over the limit takes a buffer at the middle of its wire's resistance, and a memory bus lane, whose net
# stays as placed, a larger driver where that brings it within the limit.
SLEW_LEVELS := quad
SLEW_BUFFER := BUFx12f_ASAP7_75t_L
SLEW_PASSES := 3
slew_settings = SLEW_BUFFER=$(SLEW_BUFFER) SLEW_PASSES=$(SLEW_PASSES) ECO_CUT_NETS=$(BUILD)/$(1)/5_5_slew_cut_nets.txt \
  ECO_CONGESTION_ITERATIONS=$(ECO_CONGESTION_ITERATIONS)

$(BUILD)/stages/%/5_5_slew.stamp: $(BUILD)/%/5_4_trim.odb FORCE
	$(call content_stamp,build/$*/5_4_trim.odb $(STAGE_SCRIPTS)/extract.tcl $(STAGE_SCRIPTS)/slew_fix.tcl $(STAGE_SCRIPTS)/eco_route.tcl $(STAGE_SCRIPTS)/corners.tcl $(call func_sdc,$*) $(PARTITION_SLOW_LIBS_$*) $(PARTITION_FAST_LIBS_$*),echo "$(call level_settings,$*) $(call slew_settings,$*)")

# As the post-route fix, the stage writes under another name until it ends.
$(BUILD)/%/5_5_slew.odb: $(BUILD)/stages/%/5_5_slew.stamp
	@rm -f $@ $(BUILD)/$*/5_5_slew_partial.odb $(BUILD)/$*/5_5_slew_partial.spef
	$(call run_stage,extract,$(BUILD)/$*/5_4_trim.odb,OUTPUT_SPEF=$(BUILD)/$*/5_4_trim.spef)
	$(call routed_sessions,slew_fix,5_5_slew,INPUT_DB=$(BUILD)/$*/5_4_trim.odb INPUT_SPEF=$(BUILD)/$*/5_4_trim.spef \
	  OUTPUT_DB=$(BUILD)/$*/5_5_slew_partial.odb PARTITION_SLOW_LIBS='$(PARTITION_SLOW_LIBS_$*)' PARTITION_FAST_LIBS='$(PARTITION_FAST_LIBS_$*)' \
	  $(call slew_settings,$*),$(BUILD)/$*/5_5_slew_cut_nets.txt,$(FIX_SESSIONS))
	mv $(BUILD)/$*/5_5_slew_partial.odb $@

STAGES := 2_1_floorplan 2_2_scan 2_3_pdn 3_place 4_cts 5_1_grt 5_2_route 5_2_fix 5_3_repair 5_4_trim 5_5_slew
# Databases and stamps are not intermediate files, since make rebuilds a chain of those from its start when
# one of them is missing, whatever the stamps hold.
.NOTINTERMEDIATE: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(BUILD)/$(level)/$(stage).odb $(BUILD)/stages/$(level)/$(stage).stamp) $(BUILD)/$(level)/scan_chains.txt)

.PHONY: $(foreach target,floorplan scan pdn place cts grt route fix repair trim slew,$(foreach level,$(LEVELS),$(target)-$(level)))
$(LEVELS:%=floorplan-%): floorplan-%: $(BUILD)/%/2_1_floorplan.odb
$(LEVELS:%=scan-%): scan-%: $(BUILD)/%/2_2_scan.odb
$(LEVELS:%=pdn-%): pdn-%: $(BUILD)/%/2_3_pdn.odb
$(LEVELS:%=place-%): place-%: $(BUILD)/%/3_place.odb
$(LEVELS:%=cts-%): cts-%: $(BUILD)/%/4_cts.odb
$(LEVELS:%=grt-%): grt-%: $(BUILD)/%/5_1_grt.odb
$(LEVELS:%=route-%): route-%: $(BUILD)/%/5_2_route.odb
$(LEVELS:%=fix-%): fix-%: $(BUILD)/%/5_2_fix.odb
$(LEVELS:%=repair-%): repair-%: $(BUILD)/%/5_3_repair.odb
$(TRIM_LEVELS:%=trim-%): trim-%: $(BUILD)/%/5_4_trim.odb
$(SLEW_LEVELS:%=slew-%): slew-%: $(BUILD)/%/5_5_slew.odb

# PICTURES
PICTURE_WIDTH := 640
quad_PICTURE_WIDTH := 1280

$(BUILD)/stages/%/3_place.png: $(BUILD)/%/3_place.odb $(STAGE_SCRIPTS)/picture.tcl
	@env INPUT_DB=$< PICTURE=$@ PICTURE_WIDTH=$(or $($*_PICTURE_WIDTH),$(PICTURE_WIDTH)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_init $(STAGE_SCRIPTS)/picture.tcl > $(BUILD)/stages/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/stages/$*/picture.log; exit 1; }
	@echo "picture of $*: $@"

$(BUILD)/stages/%/6_final.png: $(BUILD)/%/6_final.odb $(STAGE_SCRIPTS)/picture.tcl
	@env INPUT_DB=$< PICTURE=$@ PICTURE_WIDTH=$(or $($*_PICTURE_WIDTH),$(PICTURE_WIDTH)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_init $(STAGE_SCRIPTS)/picture.tcl > $(BUILD)/stages/$*/picture_final.log 2>&1 \
	  || { tail -n 20 $(BUILD)/stages/$*/picture_final.log; exit 1; }
	@echo "picture of $*: $@"

# The global router's congestion map of the routed level
$(BUILD)/stages/%/congestion.png: $(BUILD)/%/5_1_grt.odb $(STAGE_SCRIPTS)/congestion.tcl
	@env $(platform_settings) $(call level_settings,$*) INPUT_DB=$< PICTURE=$@ \
	  PICTURE_WIDTH=$(or $($*_PICTURE_WIDTH),$(PICTURE_WIDTH)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPTS)/congestion.tcl > $(BUILD)/stages/$*/congestion.log 2>&1 \
	  || { tail -n 20 $(BUILD)/stages/$*/congestion.log; exit 1; }
	@echo "congestion map of $*: $@"

# The quad's global route on each layer in its channels and strips, with a table of every gcell's usage
$(BUILD)/stages/quad/channel_map.png: $(BUILD)/quad/5_1_grt.odb $(STAGE_SCRIPTS)/channel_map.tcl $(STAGE_SCRIPTS)/channel_map.py \
    $(STAGE_SCRIPTS)/corners.tcl $(PARTITION_SLOW_LIBS_quad) $(PARTITION_FAST_LIBS_quad)
	@mkdir -p $(@D)
	@env $(platform_settings) $(call level_settings,quad) INPUT_DB=$< MAP_TABLE=$(@D)/channel_map.txt \
	  PARTITION_SLOW_LIBS='$(PARTITION_SLOW_LIBS_quad)' PARTITION_FAST_LIBS='$(PARTITION_FAST_LIBS_quad)' \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPTS)/channel_map.tcl > $(@D)/channel_map.log 2>&1 \
	  || { tail -n 20 $(@D)/channel_map.log; exit 1; }
	@$(KLAYOUT) -zz -rd table=$(@D)/channel_map.txt -rd picture=$@ -r $(STAGE_SCRIPTS)/channel_map.py >> $(@D)/channel_map.log 2>&1 \
	  || { tail -n 20 $(@D)/channel_map.log; exit 1; }
	@grep "^channel map" $(@D)/channel_map.log

.PHONY: channel-map-quad
channel-map-quad: $(BUILD)/stages/quad/channel_map.png

.PHONY: $(LEVELS:%=picture-%) $(LEVELS:%=final-picture-%) $(LEVELS:%=congestion-%)
$(LEVELS:%=picture-%): picture-%: $(BUILD)/stages/%/3_place.png
$(LEVELS:%=final-picture-%): final-picture-%: $(BUILD)/stages/%/6_final.png
$(LEVELS:%=congestion-%): congestion-%: $(BUILD)/stages/%/congestion.png

# FLOORPLAN AND SCAN CHECK
# $(call check_floorplan,LEVEL,OVERLAY) holds a placed level and the flow's settings to the targets
check_floorplan = env $(call level_settings,$(1)) CHECK_DB=$(BUILD)/$(1)/3_place.odb CHECK_OVERLAY=$(2) \
  $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl

.PHONY: $(LEVELS:%=check-floorplan-%) check-floorplan-test
$(LEVELS:%=check-floorplan-%): check-floorplan-%: $(BUILD)/%/3_place.odb
	@$(call logged,$(BUILD)/stages/$*/check_floorplan.log,$(call check_floorplan,$*,))
	@grep -E "^(FAIL|$*:)" $(BUILD)/stages/$*/check_floorplan.log

# The check must reject a compute tile whose north_tx_valid has a second pin on the south edge.
check-floorplan-test: $(BUILD)/compute_tile/3_place.odb
	@mkdir -p $(BUILD)/stages/compute_tile
	@if $(call check_floorplan,compute_tile,tests/cases/compute_tile_pin_side.def) \
	    > $(BUILD)/stages/compute_tile/check_floorplan_test.log 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong side"; exit 1; fi
	@grep -E "^FAIL  pins on their stated sides .*north_tx_valid \(south\)" $(BUILD)/stages/compute_tile/check_floorplan_test.log

# CONTINUOUS INTEGRATION
# CI places the compute tile, the main partition, and gives signoff --early its database.
PLACEMENT_CHECKS := place-compute_tile check-floorplan-compute_tile check-floorplan-test
EARLY_compute_tile := $(BUILD)/compute_tile/3_place.odb
