# CORNER LIBRARIES
# The SRAMs have a typical view only, so every corner reads it. The slow and fast lists are the flow's.
TYPICAL_LIBS ?= $(foreach flavour,LVT RVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
VIEW_CORNERS := slow typical fast
view_libs_slow = $(SLOW_LIBS)
view_libs_typical = $(TYPICAL_LIBS)
view_libs_fast = $(FAST_LIBS)

# FINAL SETTINGS
shift_sdc = constraints/$(1).shift.sdc
FINAL_SCRIPTS := $(STAGE_SCRIPTS)/final.tcl $(STAGE_SCRIPTS)/corners.tcl $(STAGE_SCRIPTS)/report.tcl \
  scripts/parasitics.tcl

# The quad times its partitions with their final views.
FINAL_PARTITION_SLOW_LIBS_quad := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_slow.lib)
FINAL_PARTITION_FAST_LIBS_quad := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_fast.lib)

# The final stage reads the routed database after its repair, which swaps cells to LVT on the paths that
# miss setup and leaves the wires as they are.
FINAL_FROM := 5_3_repair
# The quad's last stage repairs slew on its routed wires (5_5_slew, stages.mk), after the hold-buffer trim
quad_FINAL_FROM := 5_5_slew
final_from = $(or $($(1)_FINAL_FROM),$(FINAL_FROM))

final_inputs = build/$(1)/$(call final_from,$(1)).odb $(FINAL_SCRIPTS) $(call func_sdc,$(1)) $(call shift_sdc,$(1)) \
  $(FINAL_PARTITION_SLOW_LIBS_$(1)) $(FINAL_PARTITION_FAST_LIBS_$(1))
final_settings = FAST_LIBS='$(strip $(FAST_LIBS))' SHIFT_SDC=$(call shift_sdc,$(1)) \
  PARTITION_SLOW_LIBS='$(FINAL_PARTITION_SLOW_LIBS_$(1))' PARTITION_FAST_LIBS='$(FINAL_PARTITION_FAST_LIBS_$(1))' \
  INPUT_DB=$(BUILD)/$(1)/$(call final_from,$(1)).odb OUTPUT_DB=$(BUILD)/$(1)/6_final.odb

# GDS SETTINGS
KLAYOUT ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach flavour,L R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
FINAL_PARTITION_LEFS_quad := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
# The fakeram SRAMs come without layout
GDS_ALLOW_EMPTY := fakeram.*

# $(call run_step,LEVEL,SCRIPT,NAME,ENVIRONMENT) runs one OpenROAD session of the level, logged as NAME
define run_step
	@mkdir -p $(BUILD)/stages/$(1)
	@echo "$(3) of $(1)"
	@env $(platform_settings) $(call level_settings,$(1)) $(4) REPORT_DIR=$(BUILD)/stages/$(1) \
	  /usr/bin/time -f "$(3) of $(1): %e s, %M kB" \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPTS)/$(2).tcl \
	  > $(call stage_log,$(1),$(3)) 2>&1 \
	  || { tail -n 30 $(call stage_log,$(1),$(3)); exit 1; }
	@tail -n 1 $(call stage_log,$(1),$(3))
endef

# FINAL
# The func pass extracts and writes the hand-off files, and the shift pass times them in a session of its
# own, since OpenSTA cannot safely drop the func mode's port delays, which have reference pins.
$(BUILD)/stages/quad/6_final.stamp: $(addprefix $(CURDIR)/,$(FINAL_PARTITION_SLOW_LIBS_quad) $(FINAL_PARTITION_FAST_LIBS_quad))

$(BUILD)/stages/%/6_final.stamp: $(BUILD)/%/$$(call final_from,$$*).odb FORCE
	$(call content_stamp,$(call final_inputs,$*),echo "$(call level_settings,$*)")

# The shift pass reads the clock gates that pass the clock, as the shift-mode repairs do.
final_shift_libs = SLOW_LIBS='$(strip $(call open_gate_libs,$(SLOW_LIBS)))' FAST_LIBS='$(strip $(call open_gate_libs,$(FAST_LIBS)))'

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.v $(BUILD)/%/6_final.def $(BUILD)/%/6_final.sdc: \
    $(BUILD)/stages/%/6_final.stamp $(call open_gate_libs,$(SLOW_LIBS) $(FAST_LIBS))
	$(call run_step,$*,final,6_final,$(call final_settings,$*) FINAL_MODE=func)
	$(call run_step,$*,final,6_final_shift,$(call final_settings,$*) FINAL_MODE=shift $(final_shift_libs))
	@cp $(call func_sdc,$*) $(BUILD)/$*/6_final.sdc
	@grep -E "mode,| wns " $(BUILD)/stages/$*/6_final.rpt

# GDS
# def2stream exits with its count of errors, which wraps at 256, so its log is searched as well.
$(BUILD)/quad/6_final.gds: $(PARTITIONS:%=$(BUILD)/%/6_final.gds) $(addprefix $(CURDIR)/,$(FINAL_PARTITION_LEFS_quad))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $(KLAYOUT_TECH) $(FLOW_HOME)/util/def2stream.py \
    $(FLOW_HOME)/util/generate_klayout_tech.py
	@mkdir -p $(BUILD)/stages/$*
	@echo "6_final.gds of $*"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/stages/$*/6_final.lyt --reference-dir $(BUILD)/$* \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FINAL_PARTITION_LEFS_$*)
	@env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "6_final.gds of $*: %e s, %M kB" \
	  $(KLAYOUT) -zz -rd design_name=$* -rd in_def=$< -rd in_files='$(CELL_GDS) $(filter %.gds,$^)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/stages/$*/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(call stage_log,$*,6_final_gds) 2>&1 \
	  || { tail -n 30 $(call stage_log,$*,6_final_gds); exit 1; }
	@if grep ERROR $(call stage_log,$*,6_final_gds); then exit 1; fi
	@tail -n 1 $(call stage_log,$*,6_final_gds)

# VIEWS
# The three timing views are made and checked together, so that none is left behind when the check fails.
view_settings = INPUT_DB=$(BUILD)/$(1)/6_final.odb INPUT_SPEF=$(BUILD)/$(1)/6_final.spef VIEW_CORNER=$(2) \
  VIEW_LIBS='$(strip $(view_libs_$(2)))' OUTPUT_LIB=$(BUILD)/$(1)/views/$(1)_$(2).lib

# $(call view_rules,PARTITION)
define view_rules
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/6_final.odb $(STAGE_SCRIPTS)/views.tcl
	@mkdir -p $(BUILD)/$(1)/views
	$(call run_step,$(1),views,views_lef,INPUT_DB=$(BUILD)/$(1)/6_final.odb OUTPUT_LEF=$(BUILD)/$(1)/views/$(1).lef)

$(VIEW_CORNERS:%=$(BUILD)/$(1)/views/$(1)_%.lib) &: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
    $(STAGE_SCRIPTS)/views.tcl $(STAGE_SCRIPTS)/model_checks.tcl $(STAGE_SCRIPTS)/check_views.tcl $(call func_sdc,$(1))
	@mkdir -p $(BUILD)/$(1)/views
	$(call run_step,$(1),views,views_slow,$(call view_settings,$(1),slow))
	$(call run_step,$(1),views,views_typical,$(call view_settings,$(1),typical))
	$(call run_step,$(1),views,views_fast,$(call view_settings,$(1),fast))
	@env DESIGN=$(1) VIEW_DIR=$(BUILD)/$(1)/views REPORT_DIR=$(BUILD)/stages/$(1) \
	  $(STA) -no_init -exit $(STAGE_SCRIPTS)/check_views.tcl > $(call stage_log,$(1),views_check) 2>&1 \
	  || { tail -n 30 $(call stage_log,$(1),views_check); exit 1; }
	@cat $(BUILD)/stages/$(1)/views.rpt

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(VIEW_CORNERS:%=$(BUILD)/$(1)/views/$(1)_%.lib)
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

.NOTINTERMEDIATE: $(foreach level,$(LEVELS),$(BUILD)/stages/$(level)/6_final.stamp \
  $(foreach file,odb spef v def sdc gds,$(BUILD)/$(level)/6_final.$(file)))

.PHONY: $(LEVELS:%=final-%) $(LEVELS:%=gds-%)
$(LEVELS:%=final-%): final-%: $(BUILD)/%/6_final.odb
$(LEVELS:%=gds-%): gds-%: $(BUILD)/%/6_final.gds

# DROP MAP
# The quad's static drop with each partition drawing its measured power, drawn on the M1 rails of the
# strips and channels, where the quad's own cells stand and its drop is largest
IR_MAP_LAYER := M1

$(BUILD)/stages/quad/ir_map.png: $(BUILD)/quad/6_final.odb $(BUILD)/quad/6_final.spef $(STAGE_SCRIPTS)/ir_map.tcl \
    $(FINAL_PARTITION_SLOW_LIBS_quad)
	@env $(platform_settings) $(call level_settings,quad) INPUT_DB=$< INPUT_SPEF=$(BUILD)/quad/6_final.spef \
	  PICTURE=$@ PICTURE_WIDTH=$(quad_PICTURE_WIDTH) \
	  PARTITION_SLOW_LIBS='$(FINAL_PARTITION_SLOW_LIBS_quad)' IR_MAP_LAYER=$(IR_MAP_LAYER) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPTS)/ir_map.tcl > $(BUILD)/stages/quad/ir_map.log 2>&1 \
	  || { tail -n 20 $(BUILD)/stages/quad/ir_map.log; exit 1; }
	@grep -E "Net  |Total power|Worstcase IR drop|Percentage drop" $(BUILD)/stages/quad/ir_map.log

.PHONY: ir-map-quad
ir-map-quad: $(BUILD)/stages/quad/ir_map.png
