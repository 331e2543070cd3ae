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

platform_settings = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' SLOW_LIBS='$(strip $(SLOW_LIBS))' DONT_USE_CELLS='$(DONT_USE_CELLS)'

# SYNTHESIS HAND-OFF
synth_netlist = build/$(1)/1_synth.v
func_sdc = constraints/$(1).func.sdc

# FLOORPLAN
UTILIZATION := 0.46
# Lockup latches, the scan_en tree and repair buffers, over the cells that the floorplan counts
AREA_ALLOWANCE := 0.09
PARTITION_HEIGHT := 110.16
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

# PDN
IR_DROP_BUDGET := 0.01
quad_IR_DROP_BUDGET := 0.02
POWER_ACTIVITY := 0.2
PDN_MARGIN := 2.0
# mW of each partition, logic and SRAMs, as its own PDN stage estimates them
PARTITION_POWER := compute_tile 41 memory_tile 39

# SCAN
SCAN_CHAINS := 8
quad_SCAN_CHAINS := 4
SYNC_FIRST_STAGE := *first_stage*

# PLACE
PLACE_DENSITY := 0.60

# SETTINGS OF EACH LEVEL
# A level takes LEVEL_NAME where it exists, else NAME.
shared_settings := UTILIZATION AREA_ALLOWANCE PARTITION_HEIGHT CORE_MARGIN MACRO_HALO HOLD_ROOM CHANNEL_LIMIT \
  TAP_DISTANCE TAP_CELL TOP_LAYER IR_DROP_BUDGET POWER_ACTIVITY PDN_MARGIN SCAN_CHAINS SYNC_FIRST_STAGE PLACE_DENSITY
compute_tile_settings := SRAM_A SRAM_B
memory_tile_settings := PORT_ZONE
quad_settings := QUAD_STRIP QUAD_CHANNEL QUAD_NORTH_STRIP PARTITION_POWER

level_settings = DESIGN=$(1) SYNTH_NETLIST=$(call synth_netlist,$(1)) FUNC_SDC=$(call func_sdc,$(1)) \
  $(foreach name,$(shared_settings) $($(1)_settings),$(name)='$(or $($(1)_$(name)),$($(name)))')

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
	  INPUT_DB=$(2) OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/stages/$* \
	  /usr/bin/time -f "$(basename $(@F)) of $*: %e s, %M kB" \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPTS)/$(1).tcl \
	  > $(call stage_log,$*,$(basename $(@F))) 2>&1 \
	  || { tail -n 30 $(call stage_log,$*,$(basename $(@F))); exit 1; }
	@tail -n 1 $(call stage_log,$*,$(basename $(@F)))
endef

# The quad floorplans its partitions from abstracts of their power-grid databases, and times them with
# slow-corner views of their placed databases.
PARTITION_LEFS_quad := $(PARTITIONS:%=build/stages/abstract/%.lef)
PARTITION_LIBS_quad := $(PARTITIONS:%=build/stages/abstract/%.lib)

$(BUILD)/stages/abstract/%.lef: $(BUILD)/%/2_3_pdn.odb $(STAGE_SCRIPTS)/abstract.tcl
	@mkdir -p $(@D)
	@env INPUT_DB=$< OUTPUT_LEF=$@ $(OPENROAD) -exit -no_init $(STAGE_SCRIPTS)/abstract.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

$(BUILD)/stages/abstract/%.lib: $(BUILD)/%/3_place.odb $(STAGE_SCRIPTS)/abstract.tcl $(call func_sdc,%)
	@mkdir -p $(@D)
	@env $(platform_settings) $(call level_settings,$*) INPUT_DB=$< OUTPUT_LIB=$@ \
	  $(OPENROAD) -exit -no_init $(STAGE_SCRIPTS)/abstract.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

$(BUILD)/stages/quad/2_1_floorplan.stamp: $(PARTITIONS:%=$(BUILD)/stages/abstract/%.lef)
$(BUILD)/stages/quad/3_place.stamp: $(PARTITIONS:%=$(BUILD)/stages/abstract/%.lib)

$(BUILD)/stages/%/2_1_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	$(call content_stamp,$(call synth_netlist,$*) $(STAGE_SCRIPTS)/floorplan.tcl $(PARTITION_LEFS_$*),echo "$(call level_settings,$*)")

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/stages/%/2_1_floorplan.stamp
	$(call run_stage,floorplan,)

$(BUILD)/stages/%/2_2_scan.stamp: $(BUILD)/%/2_1_floorplan.odb FORCE
	$(call content_stamp,build/$*/2_1_floorplan.odb $(STAGE_SCRIPTS)/scan.tcl,echo "$(call level_settings,$*)")

$(BUILD)/%/2_2_scan.odb: $(BUILD)/stages/%/2_2_scan.stamp
	$(call run_stage,scan,$(BUILD)/$*/2_1_floorplan.odb,SCAN_STEP=swap)

$(BUILD)/stages/%/2_3_pdn.stamp: $(BUILD)/%/2_2_scan.odb FORCE
	$(call content_stamp,build/$*/2_2_scan.odb $(STAGE_SCRIPTS)/pdn.tcl $(call func_sdc,$*),echo "$(call level_settings,$*)")

$(BUILD)/%/2_3_pdn.odb: $(BUILD)/stages/%/2_3_pdn.stamp
	$(call run_stage,pdn,$(BUILD)/$*/2_2_scan.odb)

$(BUILD)/stages/%/3_place.stamp: $(BUILD)/%/2_3_pdn.odb FORCE
	$(call content_stamp,build/$*/2_3_pdn.odb $(STAGE_SCRIPTS)/place.tcl $(STAGE_SCRIPTS)/scan.tcl $(call func_sdc,$*) $(PARTITION_LIBS_$*),echo "$(call level_settings,$*)")

$(BUILD)/%/3_place.odb $(BUILD)/%/scan_chains.txt: $(BUILD)/stages/%/3_place.stamp
	$(call run_stage,place,$(BUILD)/$*/2_3_pdn.odb,SCAN_STEP=stitch SCAN_CHAINS_FILE=$(BUILD)/$*/scan_chains.txt)

STAGES := 2_1_floorplan 2_2_scan 2_3_pdn 3_place
.SECONDARY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(BUILD)/$(level)/$(stage).odb $(BUILD)/stages/$(level)/$(stage).stamp) $(BUILD)/$(level)/scan_chains.txt)

.PHONY: $(foreach target,floorplan scan pdn place,$(foreach level,$(LEVELS),$(target)-$(level)))
$(LEVELS:%=floorplan-%): floorplan-%: $(BUILD)/%/2_1_floorplan.odb
$(LEVELS:%=scan-%): scan-%: $(BUILD)/%/2_2_scan.odb
$(LEVELS:%=pdn-%): pdn-%: $(BUILD)/%/2_3_pdn.odb
$(LEVELS:%=place-%): place-%: $(BUILD)/%/3_place.odb

# PICTURES
PICTURE_WIDTH := 640
quad_PICTURE_WIDTH := 1280

$(BUILD)/stages/%/3_place.png: $(BUILD)/%/3_place.odb $(STAGE_SCRIPTS)/picture.tcl
	@env INPUT_DB=$< PICTURE=$@ PICTURE_WIDTH=$(or $($*_PICTURE_WIDTH),$(PICTURE_WIDTH)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_init $(STAGE_SCRIPTS)/picture.tcl > $(BUILD)/stages/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/stages/$*/picture.log; exit 1; }
	@echo "picture of $*: $@"

.PHONY: $(LEVELS:%=picture-%)
$(LEVELS:%=picture-%): picture-%: $(BUILD)/stages/%/3_place.png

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
