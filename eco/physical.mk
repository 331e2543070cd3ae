# ECO SYNTHESIS
# The second revision is synthesized with the base settings from its patched copy of the RTL. ECO A is
# also synthesized alone, from a copy of its own, so that the physical ECO can apply A and then B.
ECO_BUILD := $(BUILD)/eco/compute_tile
ECO_A_BUILD := $(ECO_BUILD)/eco_a
ECO_CONFIG := $(CURDIR)/eco/compute_tile_config.mk
eco_synth_inputs = flow/synth/sources.mk flow/compute_tile/config.mk eco/compute_tile_config.mk

.PHONY: eco-synth eco-compute_tile
eco-synth: $(ECO_BUILD)/1_synth.v

# $(call eco_synth,RTL_FOLDER) synthesizes the compute tile from RTL_FOLDER into the target's folder. The
# later DESIGN_CONFIG and WORK_HOME on make's command line take the place of the base call's.
define eco_synth
	@mkdir -p $(@D)
	@echo "synthesis of $(@D)"
	@$(call logged,$(@D)/synth.log,$(call orfs,compute_tile) DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(@D)/orfs \
	  ECO_RTL=$(1) do-yosys-canonicalize && \
	  $(call orfs,compute_tile) DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(@D)/orfs ECO_RTL=$(1) do-yosys)
	cp $(@D)/orfs/results/asap7/compute_tile/base/1_2_yosys.v $@
	@grep -E "^ +[0-9]+ +\S+ +cells$$" $(@D)/orfs/reports/asap7/compute_tile/base/synth_stat.txt | tail -n 1
endef

$(ECO_BUILD)/synth.stamp: $(BUILD)/eco/sources.done FORCE
	$(call content_stamp,$(call design_sources,compute_tile_eco) $(eco_synth_inputs),echo '$(DONT_USE_CELLS)'; yosys -V)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.stamp
	$(call eco_synth,$(BUILD)/eco/rtl)

$(ECO_A_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(call design_sources,compute_tile) eco/eco_a.patch $(eco_synth_inputs),echo '$(DONT_USE_CELLS)'; yosys -V)

$(ECO_A_BUILD)/1_synth.v: $(ECO_A_BUILD)/synth.stamp
	@rm -rf $(ECO_A_BUILD)/rtl $(ECO_A_BUILD)/tb $(ECO_A_BUILD)/doc
	@cp -r rtl tb doc $(ECO_A_BUILD)/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_A_BUILD) -i $(CURDIR)/eco/eco_a.patch
	$(call eco_synth,$(ECO_A_BUILD)/rtl)

# PHYSICAL ECO
# The routed base takes ECO A and then ECO B as netlist patches and is routed again where they touch it,
# then passes the base's final stage. Logs and reports go to $(BUILD)/eco/stages/compute_tile, since
# run_step and the final settings name their files after BUILD.
BASE_BUILD := $(BUILD)
ECO_BASE_DB ?= $(BASE_BUILD)/compute_tile/6_final.odb
ECO_BASE_CHAINS ?= $(BASE_BUILD)/compute_tile/scan_chains.txt
ECO_SCRIPTS := $(STAGE_SCRIPTS)/eco.tcl $(STAGE_SCRIPTS)/eco_route.tcl $(STAGE_SCRIPTS)/eco_patch.py \
  $(STAGE_SCRIPTS)/connectivity.tcl
ECO_VIEWS := $(ECO_BUILD)/views/compute_tile.lef $(VIEW_CORNERS:%=$(ECO_BUILD)/views/compute_tile_%.lib)
ECO_FINAL := $(foreach file,odb spef v def sdc,$(ECO_BUILD)/6_final.$(file))
ECO_TARGETS := $(ECO_BUILD)/eco_a/connectivity.txt $(ECO_BUILD)/connectivity.txt $(ECO_BUILD)/5_2_route.odb \
  $(ECO_FINAL) $(ECO_BUILD)/6_final.gds $(ECO_VIEWS)
$(ECO_TARGETS): private BUILD := $(CURDIR)/build/eco

eco-compute_tile: $(ECO_BUILD)/5_2_route.odb $(ECO_FINAL) $(ECO_BUILD)/6_final.gds $(ECO_VIEWS)

# Connectivity of each synthesized netlist, as the patch finder reads it
$(ECO_BUILD)/eco_a/connectivity.txt: $(ECO_A_BUILD)/1_synth.v $(STAGE_SCRIPTS)/eco_netlist.tcl $(STAGE_SCRIPTS)/connectivity.tcl
	$(call run_step,compute_tile,eco_netlist,eco_netlist_a,ECO_NETLIST=$< CONNECTIVITY=$@)

$(ECO_BUILD)/connectivity.txt: $(ECO_BUILD)/1_synth.v $(STAGE_SCRIPTS)/eco_netlist.tcl $(STAGE_SCRIPTS)/connectivity.tcl
	$(call run_step,compute_tile,eco_netlist,eco_netlist_b,ECO_NETLIST=$< CONNECTIVITY=$@)

# The base is order-only, so that a full build routes it first and a newer base is found by the checksum
# in the stamp.
$(ECO_BUILD)/eco.stamp: FORCE | $(ECO_BASE_DB) $(ECO_BASE_CHAINS)
	$(call content_stamp,$(ECO_BASE_DB) $(ECO_BASE_CHAINS) $(ECO_SCRIPTS),echo "$(call level_settings,compute_tile)")

# A session ends with FLW-0092 when a pin without access point stopped the router. It has then listed the
# pin's net in cut_nets.txt, and the next session strips that net's wires as well. The logs of the sessions
# that stopped are kept beside the last one.
ECO_SESSIONS := 4
ECO_LOG = $(call stage_log,compute_tile,5_2_eco)
eco_settings = INPUT_DB=$(ECO_BASE_DB) OUTPUT_DB=$@ ECO_CUT_NETS=$(ECO_BUILD)/cut_nets.txt \
  ECO_A_CONNECTIVITY=$(ECO_BUILD)/eco_a/connectivity.txt ECO_B_CONNECTIVITY=$(ECO_BUILD)/connectivity.txt \
  SCAN_CHAINS_IN=$(ECO_BASE_CHAINS) SCAN_CHAINS_FILE=$(ECO_BUILD)/scan_chains.txt \
  ECO_CONGESTION_ITERATIONS=$(ECO_CONGESTION_ITERATIONS)

$(ECO_BUILD)/5_2_route.odb: $(ECO_BUILD)/eco.stamp $(ECO_BUILD)/eco_a/connectivity.txt $(ECO_BUILD)/connectivity.txt
	@mkdir -p $(BUILD)/stages/compute_tile
	@rm -f $(ECO_BUILD)/cut_nets.txt $(BUILD)/stages/compute_tile/5_2_eco_session*.log
	@for session in $$(seq $(ECO_SESSIONS)); do \
	  echo "5_2_eco of compute_tile, session $$session"; \
	  env $(platform_settings) $(call level_settings,compute_tile) $(eco_settings) \
	    REPORT_DIR=$(BUILD)/stages/compute_tile /usr/bin/time -f "5_2_eco of compute_tile: %e s, %M kB" \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STAGE_SCRIPTS)/eco.tcl > $(ECO_LOG) 2>&1 && break; \
	  cp $(ECO_LOG) $(BUILD)/stages/compute_tile/5_2_eco_session$$session.log; \
	  if [ $$session = $(ECO_SESSIONS) ] || ! grep -q "FLW-0092" $(ECO_LOG); then \
	    tail -n 30 $(ECO_LOG); exit 1; \
	  fi; \
	done
	@tail -n 1 $(ECO_LOG)
	@cat $(BUILD)/stages/compute_tile/5_2_eco.rpt

# The ECO stage writes the chains beside its database
$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/5_2_route.odb ;

# REPAIR
# As in the base flow, the paths that miss setup on the extracted route move to LVT cells of the same
# footprint. ECO A's cells lengthened the path from the load-return queue's occupancy to the trigger unit
# by about 90 ps (-60.8 ps at the slow corner before this stage, route 6).
$(ECO_BUILD)/5_3_repair.odb: private BUILD := $(CURDIR)/build/eco
$(ECO_BUILD)/5_3_repair.odb: $(ECO_BUILD)/5_2_route.odb $(STAGE_SCRIPTS)/extract.tcl $(STAGE_SCRIPTS)/lvt_swap.tcl $(STAGE_SCRIPTS)/repair.tcl \
    $(STAGE_SCRIPTS)/corners.tcl $(STAGE_SCRIPTS)/report.tcl $(call func_sdc,compute_tile)
	$(call run_step,compute_tile,extract,5_2_eco_extract,INPUT_DB=$< OUTPUT_SPEF=$(ECO_BUILD)/5_2_route.spef)
	$(call run_step,compute_tile,repair,5_3_repair,INPUT_DB=$< INPUT_SPEF=$(ECO_BUILD)/5_2_route.spef OUTPUT_DB=$@ \
	  PARTITION_SLOW_LIBS= PARTITION_FAST_LIBS=)
	@cat $(BUILD)/stages/compute_tile/5_3_repair.rpt

# FINAL
$(ECO_FINAL) &: $(ECO_BUILD)/5_3_repair.odb $(FINAL_SCRIPTS) $(call func_sdc,compute_tile) $(call shift_sdc,compute_tile) \
    $(call open_gate_libs,$(SLOW_LIBS) $(FAST_LIBS))
	$(call run_step,compute_tile,final,6_final,$(call final_settings,compute_tile) INPUT_DB=$< FINAL_MODE=func)
	$(call run_step,compute_tile,final,6_final_shift,$(call final_settings,compute_tile) INPUT_DB=$< FINAL_MODE=shift \
	  $(final_shift_libs))
	@cp $(call func_sdc,compute_tile) $(ECO_BUILD)/6_final.sdc
	@grep -E "mode,| wns " $(BUILD)/stages/compute_tile/6_final.rpt

# GDS
# As the base's rule, for the level's own name
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(KLAYOUT_TECH) $(FLOW_HOME)/util/def2stream.py \
    $(FLOW_HOME)/util/generate_klayout_tech.py
	@mkdir -p $(BUILD)/stages/compute_tile
	@echo "6_final.gds of $(@D)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/stages/compute_tile/6_final.lyt --reference-dir $(@D) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	@env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "6_final.gds of $(@D): %e s, %M kB" \
	  $(KLAYOUT) -zz -rd design_name=compute_tile -rd in_def=$< -rd in_files='$(CELL_GDS)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/stages/compute_tile/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(call stage_log,compute_tile,6_final_gds) 2>&1 \
	  || { tail -n 30 $(call stage_log,compute_tile,6_final_gds); exit 1; }
	@if grep ERROR $(call stage_log,compute_tile,6_final_gds); then exit 1; fi
	@tail -n 1 $(call stage_log,compute_tile,6_final_gds)

# VIEWS
$(ECO_BUILD)/views/compute_tile.lef: $(ECO_BUILD)/6_final.odb $(STAGE_SCRIPTS)/views.tcl
	@mkdir -p $(@D)
	$(call run_step,compute_tile,views,views_lef,INPUT_DB=$< OUTPUT_LEF=$@)

$(filter %.lib,$(ECO_VIEWS)) &: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(STAGE_SCRIPTS)/views.tcl \
    $(STAGE_SCRIPTS)/check_views.tcl $(call func_sdc,compute_tile)
	@mkdir -p $(ECO_BUILD)/views
	$(call run_step,compute_tile,views,views_slow,$(call view_settings,compute_tile,slow))
	$(call run_step,compute_tile,views,views_typical,$(call view_settings,compute_tile,typical))
	$(call run_step,compute_tile,views,views_fast,$(call view_settings,compute_tile,fast))
	@env DESIGN=compute_tile VIEW_DIR=$(ECO_BUILD)/views REPORT_DIR=$(BUILD)/stages/compute_tile \
	  $(STA) -no_init -exit $(STAGE_SCRIPTS)/check_views.tcl > $(call stage_log,compute_tile,views_check) 2>&1 \
	  || { tail -n 30 $(call stage_log,compute_tile,views_check); exit 1; }
	@cat $(BUILD)/stages/compute_tile/views.rpt

# ECO OWN CHECKS
# The second revision runs the base's own checks on its files: the four-state reset check on the patched
# RTL, scan shift on the ECO tile's final netlist with its chain file, alone and inside the quad, and flat
# timing of the quad with the ECO tile's netlist and parasitics.
ECO_CHECK_LOGS := $(BUILD)/checks/eco_logs
eco_quad_chains = --include $(ECO_BUILD)/6_final.v --include $(BUILD)/memory_tile/6_final.v \
  --chains $(BUILD)/memory_tile/scan_chains.txt@4 $(foreach bit,12 20 28 36,--chains $(ECO_BUILD)/scan_chains.txt@$(bit))

.PHONY: eco-checks eco-reset-check eco-scan-shift eco-flat-timing
eco-checks: eco-reset-check eco-scan-shift eco-flat-timing

eco-reset-check: $(BUILD)/eco/sources.done
	scripts/reset_check compute_tile --files $(call design_sources,compute_tile_eco)

eco-scan-shift: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/5_2_route.odb $(BUILD)/quad/6_final.v $(BUILD)/memory_tile/6_final.v
	scripts/scan_shift compute_tile --netlist $(ECO_BUILD)/6_final.v --chains $(ECO_BUILD)/scan_chains.txt
	scripts/scan_shift quad --netlist $(BUILD)/quad/6_final.v --chains $(BUILD)/quad/scan_chains.txt $(eco_quad_chains)

# The ECO runs are rules of this make, so that one make builds each database once. A sub-make for them
# built the quad's stages a second time while this one was building them.
.PHONY: $(FLAT_RUNS:%=eco-flat-timing-%)
eco-flat-timing: $(FLAT_RUNS:%=eco-flat-timing-%)
	@echo "flat_timing: PASS, func and shift at the slow and fast corners, with the ECO tile"

$(FLAT_RUNS:%=eco-flat-timing-%): eco-flat-timing-%: $(call flat_inputs,$(ECO_BUILD)/6_final.v,$(ECO_BUILD)/6_final.spef)
	@mkdir -p $(ECO_CHECK_LOGS)
	$(call own_check,flat_timing $(subst -, ,$*),$(ECO_CHECK_LOGS)/flat_timing_$*.log,$(call flat_timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(ECO_BUILD)/6_final.v,$(ECO_BUILD)/6_final.spef))
