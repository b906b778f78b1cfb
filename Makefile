# Kielce-BDC: synthesis and layout by level and stage. See flow/README.rst.

THREADS ?= 4
BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := bdc_branch
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

# Kit views. Layout takes the flow platform's LEF files, which the sign-off
# reads the layout with: its technology LEF names the TopMetal vias otherwise
# than the kit's.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)
RC_FILE := $(PLATFORM)/setRC.tcl

# Liberty by corner role; the kit's fast SRAM view is characterized at -55 C
LIB_FILES_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LIB_FILES_typical := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
LIB_FILES_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
CORNERS := slow typical fast

# branch views for the top
BRANCH_VIEWS := $(BUILD)/bdc_branch/views
BRANCH_LEF := $(BRANCH_VIEWS)/bdc_branch.lef
BRANCH_LIB_slow := $(BRANCH_VIEWS)/bdc_branch_slow.lib
BRANCH_LIB_typical := $(BRANCH_VIEWS)/bdc_branch_typical.lib
BRANCH_LIB_fast := $(BRANCH_VIEWS)/bdc_branch_fast.lib

# levels
RTL_SOURCE_bdc_branch ?= designs/bdc_branch.json
RTL_SOURCE_kielce_bdc ?= designs/kielce_bdc.json
LEF_FILES_bdc_branch := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
LEF_FILES_kielce_bdc := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(BRANCH_LEF)

# Outline: empty takes the settings' outline; a percentage derives the
# branch's height from the cell area after scan, as at RTL freeze.
OUTLINE_UTILIZATION_bdc_branch ?=

# The top is synthesized against the branch's slow timing view. With
# BRANCH_VIEW=box it takes the branch as a box without timing, for work on the
# top before the branch is placed.
BRANCH_VIEW ?= views
SYNTH_BOXES_bdc_branch :=
SYNTH_LIBS_bdc_branch :=
SYNTH_BOXES_kielce_bdc := bdc_branch
SYNTH_LIBS_kielce_bdc := $(if $(filter box,$(BRANCH_VIEW)),,$(BRANCH_LIB_slow))

# stages and their databases
STAGES := floorplan scan_swap pdn global_place scan_stitch detail_place \
  cts global_route detail_route final
DB_floorplan := 2_1_floorplan
DB_scan_swap := 2_2_scan_swap
DB_pdn := 2_3_pdn
DB_global_place := 3_1_global_place
DB_scan_stitch := 3_2_scan_stitch
DB_detail_place := 3_3_detail_place
DB_cts := 4_1_cts
DB_global_route := 5_1_global_route
DB_detail_route := 5_2_detail_route
DB_final := 6_final

STAMP := python3 flow/common/stamp.py

# synthesis of one level: $(call synth_level,LEVEL)
define synth_level
$(BUILD)/$(1)/rtl.f: FORCE
	@python3 flow/common/file_list.py $(RTL_SOURCE_$(1)) $$@

$(BUILD)/$(1)/stamps/synth.sha: FORCE $(BUILD)/$(1)/rtl.f $(SYNTH_LIBS_$(1))
	@$(STAMP) $$@ --text "$(TOOL_VERSIONS)" --text "$(SYNTH_BOXES_$(1))" --list $(BUILD)/$(1)/rtl.f \
	  tools/synth.tcl $(wildcard constraints/$(1)_*.sdc) $(SYNTH_LIBS_$(1)) $(if $(SYNTH_LIBS_$(1)),$(BRANCH_LEF))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@echo "$(1): synthesis"
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	/usr/bin/time -f "$(1) synth: %e s, %M kB" -a -o $(BUILD)/$(1)/reports/run_times.txt \
	$(call run_synth,$(1),$(BUILD)/$(1)/rtl.f,constraints/$(1)_func.sdc,$(SYNTH_BOXES_$(1)),$(SYNTH_LIBS_$(1)),$(if $(SYNTH_LIBS_$(1)),$(BRANCH_LEF)),$(BUILD)/$(1))

synth-$(1): $(BUILD)/$(1)/1_synth.v
.PHONY: synth-$(1)
endef

# One layout stage: $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT,OTHER_FILES)
# The stage reads INPUT and writes build/LEVEL/$(DB_STAGE).odb and .def. It
# reruns when the content of its input, script or OTHER_FILES changes.
define layout_stage
$(BUILD)/$(1)/stamps/$(2).sha: FORCE $(4)
	@$(STAMP) $$@ --text "$(TOOL_VERSIONS)" --text "$(LIB_FILES_slow) $(LIB_FILES_fast) $(LEF_FILES_$(1)) $(RC_FILE)" \
	  --text "outline $(OUTLINE_UTILIZATION_$(1))" $(4) $(3) $(5)

$(BUILD)/$(1)/$(DB_$(2)).odb: $(BUILD)/$(1)/stamps/$(2).sha
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	LEVEL=$(1) STAGE=$(2) STAGE_IN=$(4) STAGE_OUT=$(BUILD)/$(1)/$(DB_$(2)) \
	REPORTS=$(BUILD)/$(1)/reports SDC=constraints/$(1)_func.sdc SHIFT_SDC=constraints/$(1)_shift.sdc \
	OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION_$(1)) \
	LIB_FILES='$(LIB_FILES_slow)' FAST_LIB_FILES='$(LIB_FILES_fast)' LEF_FILES='$(LEF_FILES_$(1))' \
	RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	/usr/bin/time -f "$(1) $(2): %e s, %M kB" -a -o $(BUILD)/$(1)/reports/run_times.txt \
	$(call run_layout,$(3),$(BUILD)/$(1)/logs/$(DB_$(2)).log)

$(2)-$(1): $(BUILD)/$(1)/$(DB_$(2)).odb
.PHONY: $(2)-$(1)
endef

# shared files of every branch stage
BRANCH_COMMON := flow/common/load.tcl flow/common/save.tcl flow/branch/settings.tcl \
  constraints/bdc_branch_func.sdc constraints/bdc_branch_ports.sdc

$(foreach level,bdc_branch kielce_bdc,$(eval $(call synth_level,$(level))))

$(eval $(call layout_stage,bdc_branch,floorplan,flow/branch/floorplan.tcl,$(BUILD)/bdc_branch/1_synth.v,$(BRANCH_COMMON) flow/common/tracks.tcl))
$(eval $(call layout_stage,bdc_branch,scan_swap,flow/branch/scan_swap.tcl,$(BUILD)/bdc_branch/2_1_floorplan.odb,$(BRANCH_COMMON) flow/common/scan_swap.tcl))
$(eval $(call layout_stage,bdc_branch,pdn,flow/branch/pdn.tcl,$(BUILD)/bdc_branch/2_2_scan_swap.odb,$(BRANCH_COMMON)))
$(eval $(call layout_stage,bdc_branch,global_place,flow/branch/global_place.tcl,$(BUILD)/bdc_branch/2_3_pdn.odb,$(BRANCH_COMMON)))
$(eval $(call layout_stage,bdc_branch,scan_stitch,flow/branch/scan_stitch.tcl,$(BUILD)/bdc_branch/3_1_global_place.odb,$(BRANCH_COMMON) flow/common/scan_stitch.tcl))
$(eval $(call layout_stage,bdc_branch,detail_place,flow/branch/detail_place.tcl,$(BUILD)/bdc_branch/3_2_scan_stitch.odb,$(BRANCH_COMMON) flow/common/timing_report.tcl))

bdc_branch: detail_place-bdc_branch
.PHONY: bdc_branch

# congestion of the placed branch by a global route; writes a report only
congestion-bdc_branch: $(BUILD)/bdc_branch/3_3_detail_place.odb
	LEVEL=bdc_branch STAGE_IN=$< REPORTS=$(BUILD)/bdc_branch/reports \
	LIB_FILES='$(LIB_FILES_slow)' LEF_FILES='$(LEF_FILES_bdc_branch)' RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	/usr/bin/time -f "bdc_branch congestion: %e s, %M kB" -a -o $(BUILD)/bdc_branch/reports/run_times.txt \
	$(call run_layout,flow/branch/congestion.tcl,$(BUILD)/bdc_branch/logs/congestion.log)
.PHONY: congestion-bdc_branch

# branch abstract and timing views, each corner in a session of its own
define timing_view
LEVEL=bdc_branch STAGE_IN=$(BUILD)/bdc_branch/3_3_detail_place.odb SDC=constraints/bdc_branch_func.sdc \
	  CORNER=$(1) VIEW=$(BRANCH_LIB_$(1)) LIB_FILES='$(LIB_FILES_$(1))' LEF_FILES='$(LEF_FILES_bdc_branch)' \
	  RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	  $(call run_layout,flow/branch/timing_view.tcl,$(BUILD)/bdc_branch/logs/timing_view_$(1).log)

endef

$(BUILD)/bdc_branch/stamps/abstract.sha: FORCE $(BUILD)/bdc_branch/3_3_detail_place.odb
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" --text "$(foreach corner,$(CORNERS),$(LIB_FILES_$(corner)))" \
	  $(BUILD)/bdc_branch/3_3_detail_place.odb flow/branch/abstract.tcl flow/branch/timing_view.tcl $(BRANCH_COMMON)

$(BRANCH_LEF): $(BUILD)/bdc_branch/stamps/abstract.sha
	@echo "bdc_branch: abstract and timing views"
	@mkdir -p $(BRANCH_VIEWS) $(BUILD)/bdc_branch/logs
	LEVEL=bdc_branch STAGE_IN=$(BUILD)/bdc_branch/3_3_detail_place.odb VIEW=$(BRANCH_LEF) \
	LIB_FILES='$(LIB_FILES_slow)' LEF_FILES='$(LEF_FILES_bdc_branch)' RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	$(call run_layout,flow/branch/abstract.tcl,$(BUILD)/bdc_branch/logs/abstract.log)
	$(foreach corner,$(CORNERS),$(call timing_view,$(corner)))

$(foreach corner,$(CORNERS),$(BRANCH_LIB_$(corner))): $(BRANCH_LEF)

abstract-bdc_branch: $(BRANCH_LEF) $(foreach corner,$(CORNERS),$(BRANCH_LIB_$(corner)))
.PHONY: abstract-bdc_branch

# the top's floorplan and placement
-include flow/top.mk

# Continuous integration: the bench and mutants at both levels, the layout
# flow at full size as far as it goes, the floorplan check with its self-test,
# the early sign-off on each placed database, and equivalence.
SIGNOFF := signoff
CI_OUT := $(BUILD)/ci

ci-bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CI_OUT)/bench_$*

ci-early-%: detail_place-%
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/3_3_detail_place.def --out $(CI_OUT)/early_$*

ci: ci-bench-bdc_branch ci-bench-kielce_bdc
	$(MAKE) bdc_branch abstract-bdc_branch kielce_bdc
	$(MAKE) check_floorplan-bdc_branch check_floorplan-kielce_bdc
	$(MAKE) check_floorplan_bad-kielce_bdc
	$(MAKE) ci-early-bdc_branch ci-early-kielce_bdc
	$(MAKE) equiv-bdc_branch equiv-kielce_bdc

.PHONY: ci

# equivalence of each placed level with its RTL
include tools/equiv.mk

# Layout pictures for the documents, from a level's last placed database
picture-bdc_branch: $(BUILD)/bdc_branch/3_3_detail_place.def
	DEF=$< PNG=doc/images/bdc_branch_placed.png RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/bdc_branch/logs/picture.log 2>&1

picture-kielce_bdc: $(BUILD)/kielce_bdc/3_3_detail_place.def
	DEF=$< PNG=doc/images/kielce_bdc_placed.png RESOLUTION=6 EXTRA_LEFS=$(BRANCH_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/kielce_bdc/logs/picture.log 2>&1

.PHONY: picture-bdc_branch picture-kielce_bdc
