# ==============================================================================
# flow.mk: ofdm_evm implementation stages
# ==============================================================================

FLOW_DIR    ?= build/flow
DESIGN_JSON ?= design.json
NUM_CORES   ?= 8
SIGNOFF_CONFIG ?= signoff/ofdm_evm.toml
export FLOW_DIR NUM_CORES

export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk
include $(PLATFORM_DIR)/config.mk
# The platform appends its list to DONT_USE_CELLS, so a nested make, which
# inherits the exported list, would double it and change the synthesis
# stamp: the list is kept sorted and without repeats.
export DONT_USE_CELLS := $(sort $(DONT_USE_CELLS))

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

.PHONY: FORCE synth floorplan global-place place cts route eco final gds views early check-floorplan power-sources

# ------------------------------------------------------------------ content stamps
# A stamp is rewritten only when the hash of its input files and settings
# changes, so a stage reruns on a change of content and never on a date.
FLOW_VARS  = $(sort $(shell sed -n 's/^export \([A-Z_0-9]*\) .*/\1/p' flow/config.mk))
SYNTH_VARS = DESIGN_NAME VERILOG_FILES VERILOG_INCLUDE_DIRS VERILOG_DEFINES SYNTH_HDL_FRONTEND \
             LIB_FILES ABC_AREA ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL SYNTH_ARGS DONT_USE_CELLS

# stamp NAME, FILES, SETTINGS
define stamp
$(FLOW_DIR)/$(1).hash: FORCE | $(filter $(FLOW_DIR)/%,$(2))
	@mkdir -p $$(@D)/logs
	@(cat $(2); echo '$(foreach v,$(3),$(v)=$($(v)))') | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# stage NAME, SCRIPT, INPUTS: one openroad session that writes NAME.odb
define stage
$(call stamp,$(1),$(2) $(3) flow/libraries.tcl flow/rc.tcl flow/port_buffers.tcl $(FLOW_SDC),$(FLOW_VARS))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash
	$(OPENROAD) -log $(FLOW_DIR)/logs/$(1).log $(2)
endef

# ------------------------------------------------------------------ synthesis
RTL_FILES = $(call DESIGN_KEY,files)

$(eval $(call stamp,1_synth,$(DESIGN_JSON) $(RTL_FILES) constraints/ofdm_evm_func.sdc,$(SYNTH_VARS)))
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	  WORK_HOME=$(abspath $(FLOW_DIR))/orfs NUM_CORES=$(NUM_CORES) clean_synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	  WORK_HOME=$(abspath $(FLOW_DIR))/orfs NUM_CORES=$(NUM_CORES) $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW_DIR)/1_synth.v

# ------------------------------------------------------------------ floorplan and placement
$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(FLOW_DIR)/1_synth.v))
$(eval $(call stage,2_2_scan,flow/scan_replace.tcl,$(FLOW_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pdn,flow/pdn.tcl,$(FLOW_DIR)/2_2_scan.odb))
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,$(FLOW_DIR)/2_3_pdn.odb))
$(eval $(call stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/3_1_global_place.odb))
$(eval $(call stage,3_3_place,flow/detail_place.tcl,$(FLOW_DIR)/3_2_scan_stitch.odb))

floorplan: $(FLOW_DIR)/2_3_pdn.odb
global-place: $(FLOW_DIR)/3_2_scan_stitch.odb
place: $(FLOW_DIR)/3_3_place.odb

# ------------------------------------------------------------------ clock tree and routing
$(eval $(call stage,4_cts,flow/cts.tcl,$(FLOW_DIR)/3_3_place.odb))
$(eval $(call stage,5_1_global_route,flow/global_route.tcl,flow/pin_diodes.tcl $(FLOW_DIR)/4_cts.odb))
$(eval $(call stage,5_2_route,flow/detail_route.tcl,$(FLOW_DIR)/5_1_global_route.odb))
$(eval $(call stage,5_3_eco,flow/eco.tcl,flow/pin_diodes.tcl flow/extract.tcl $(FLOW_DIR)/5_2_route.odb))
$(eval $(call stage,5_4_hold,flow/eco_hold.tcl,flow/pin_diodes.tcl flow/extract.tcl $(FLOW_DIR)/5_3_eco.odb))
$(eval $(call stage,6_final,flow/final.tcl,flow/pin_diodes.tcl flow/extract.tcl $(FLOW_DIR)/5_4_hold.odb))

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_4_hold.odb
final: $(FLOW_DIR)/6_final.odb

# ------------------------------------------------------------------ GDS
# The layer technology is written beside the DEF, since its LEF paths count
# from the DEF's folder.
$(eval $(call stamp,6_gds,$(FLOW_DIR)/6_final.odb,$(FLOW_VARS)))
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(FLOW_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*.map)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES) $(ADDITIONAL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/6_gds.log 2>&1

gds: $(FLOW_DIR)/6_final.gds

# ------------------------------------------------------------------ hand-off views
# The final stage writes its three parasitics files beside the database.
# Each Liberty view is written in sessions of its own corner, the first of
# which measures the input edges, and each constraints view in one of its
# mode. The LEF comes last, so that it is newer than the stamp only when
# every view was written.
VIEW_INPUTS = flow/views.tcl flow/views_abstract.py flow/views_sdc.tcl flow/views_liberty.tcl \
              flow/libraries.tcl constraints/ofdm_evm_common.sdc constraints/ofdm_evm_func.sdc \
              constraints/ofdm_evm_shift.sdc $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef \
              $(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_fast.spef
VIEWS = $(FLOW_DIR)/views

$(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_fast.spef: $(FLOW_DIR)/6_final.odb

$(eval $(call stamp,7_views,$(VIEW_INPUTS),$(FLOW_VARS)))
$(VIEWS)/$(DESIGN_NAME).lef: $(FLOW_DIR)/7_views.hash
	$(OPENROAD) -log $(FLOW_DIR)/logs/7_views.log flow/views.tcl
	VIEW_MODE=func $(OPENROAD) -log $(FLOW_DIR)/logs/7_views_func.log flow/views_sdc.tcl
	VIEW_MODE=shift $(OPENROAD) -log $(FLOW_DIR)/logs/7_views_shift.log flow/views_sdc.tcl
	VIEW_CORNER=slow VIEW_STEP=edges $(OPENROAD) -log $(FLOW_DIR)/logs/7_views_slow_edges.log flow/views_liberty.tcl
	VIEW_CORNER=slow VIEW_STEP=model $(OPENROAD) -log $(FLOW_DIR)/logs/7_views_slow.log flow/views_liberty.tcl
	VIEW_CORNER=fast VIEW_STEP=edges $(OPENROAD) -log $(FLOW_DIR)/logs/7_views_fast_edges.log flow/views_liberty.tcl
	VIEW_CORNER=fast VIEW_STEP=model $(OPENROAD) -log $(FLOW_DIR)/logs/7_views_fast.log flow/views_liberty.tcl
	VIEW_CORNER=typ VIEW_STEP=edges $(OPENROAD) -log $(FLOW_DIR)/logs/7_views_typ_edges.log flow/views_liberty.tcl
	VIEW_CORNER=typ VIEW_STEP=model $(OPENROAD) -log $(FLOW_DIR)/logs/7_views_typ.log flow/views_liberty.tcl
	openroad -python -exit -log $(FLOW_DIR)/logs/7_views_abstract.log flow/views_abstract.py \
	  $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/7_views_abstract.lef $@

views: $(VIEWS)/$(DESIGN_NAME).lef $(FLOW_DIR)/6_final.gds

# ------------------------------------------------------------------ checks
early: $(FLOW_DIR)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $< --out $(FLOW_DIR)/early

check-floorplan: $(FLOW_DIR)/2_2_scan.odb $(FLOW_DIR)/3_3_place.odb
	openroad -exit -no_init -log $(FLOW_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# The committed feed points follow the outline and the TopMetal1 pins.
power-sources: $(FLOW_DIR)/2_3_pdn.odb
	openroad -exit -no_init -log $(FLOW_DIR)/logs/power_sources.log flow/power_sources.tcl
