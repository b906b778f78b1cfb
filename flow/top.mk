# Layout stages of the top, kielce_bdc, on the Makefile's stage rule

TOP_COMMON := flow/top/load.tcl flow/top/settings.tcl flow/common/load.tcl flow/common/limits.tcl flow/common/save.tcl \
  constraints/kielce_bdc_func.sdc constraints/kielce_bdc_ports.sdc $(BRANCH_LEF) $(BRANCH_LIB_slow)

# The stage rule passes the kit's Liberty alone. The top's stages also read the
# branch's slow view, and wait for the branch's abstract.
$(BUILD)/kielce_bdc/%.odb: export BRANCH_LIB_FILES = $(BRANCH_LIB_slow)
$(BUILD)/kielce_bdc/%.odb: export BRANCH_FAST_LIB_FILES = $(BRANCH_LIB_fast)
$(foreach stage,$(STAGES),$(BUILD)/kielce_bdc/stamps/$(stage).sha): $(BRANCH_LEF) $(BRANCH_LIB_slow) $(BRANCH_LIB_fast)

$(eval $(call layout_stage,kielce_bdc,floorplan,flow/top/floorplan.tcl,$(BUILD)/kielce_bdc/1_synth.v,$(TOP_COMMON) flow/common/tracks.tcl flow/common/released_pins.tcl flow/top/pins_released.txt))
$(eval $(call layout_stage,kielce_bdc,scan_swap,flow/top/scan_swap.tcl,$(BUILD)/kielce_bdc/2_1_floorplan.odb,$(TOP_COMMON) flow/common/scan_swap.tcl))
$(eval $(call layout_stage,kielce_bdc,pdn,flow/top/pdn.tcl,$(BUILD)/kielce_bdc/2_2_scan_swap.odb,$(TOP_COMMON)))
$(eval $(call layout_stage,kielce_bdc,global_place,flow/top/global_place.tcl,$(BUILD)/kielce_bdc/2_3_pdn.odb,$(TOP_COMMON) flow/top/port_registers.tcl flow/top/spares.tcl))
$(eval $(call layout_stage,kielce_bdc,scan_stitch,flow/top/scan_stitch.tcl,$(BUILD)/kielce_bdc/3_1_global_place.odb,$(TOP_COMMON) flow/common/scan_stitch.tcl))
$(eval $(call layout_stage,kielce_bdc,detail_place,flow/top/detail_place.tcl,$(BUILD)/kielce_bdc/3_2_scan_stitch.odb,$(TOP_COMMON) $(LAYOUT_HOOKS)))

# Clock tree to the final database, with both corners loaded in each stage
TOP_LATE := $(TOP_COMMON) flow/top/load_scenes.tcl flow/top/timing_report.tcl flow/common/save.tcl \
  constraints/kielce_bdc_shift.sdc $(BRANCH_LIB_fast) $(LAYOUT_HOOKS)
$(eval $(call layout_stage,kielce_bdc,cts,flow/top/cts.tcl,$(BUILD)/kielce_bdc/3_3_detail_place.odb,$(TOP_LATE)))
$(eval $(call layout_stage,kielce_bdc,global_route,flow/top/global_route.tcl,$(BUILD)/kielce_bdc/4_1_cts.odb,$(TOP_LATE)))
$(eval $(call layout_stage,kielce_bdc,detail_route,flow/top/detail_route.tcl,$(BUILD)/kielce_bdc/5_1_global_route.odb,$(TOP_LATE) flow/common/layout_checks.tcl))
$(eval $(call layout_stage,kielce_bdc,final,flow/top/final.tcl,$(BUILD)/kielce_bdc/5_2_detail_route.odb,$(TOP_LATE) flow/common/layout_checks.tcl flow/top/spares.tcl $(RCX_RULES)))

# floorplan and scan check of a placed level
CHECK_LEFS_bdc_branch := $(LEF_FILES_bdc_branch)
CHECK_LEFS_kielce_bdc := $(LEF_FILES_kielce_bdc)
CHECK_SETTINGS_bdc_branch := flow/branch/settings.tcl
CHECK_SETTINGS_kielce_bdc := flow/top/settings.tcl
FLOORPLAN_SPOIL_kielce_bdc := widen:channels

define floorplan_check
check_floorplan-$(1): $(BUILD)/$(1)/3_3_detail_place.odb
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/3_3_detail_place.def \
	  --lef $(CHECK_LEFS_$(1)) --settings $(CHECK_SETTINGS_$(1)) --limits signoff/$(1).limits.toml \
	  --pending signoff/pending > $(BUILD)/$(1)/reports/check_floorplan.txt; status=$$$$?; cat $(BUILD)/$(1)/reports/check_floorplan.txt; exit $$$$status

# The check must fail on copies of the placed DEF with a macro turned, a cell in
# a halo, a chain cut, a clock gate's test enable off scan_en or the easternmost
# macro moved east, each on the line that covers it.
check_floorplan_bad-$(1): $(BUILD)/$(1)/3_3_detail_place.odb
	@mkdir -p $(BUILD)/$(1)/check_bad
	@for case in turn:"macro orientation" intrude:keep-outs unchain:"scan chains" ungate:"scan chains" $(FLOORPLAN_SPOIL_$(1)); do \
	  spoil=$$$${case%%:*}; line=$$$${case#*:}; out=$(BUILD)/$(1)/check_bad/$$$$spoil; \
	  python3 tests/cases/floorplan_bad/spoil_def.py $$$$spoil $(BUILD)/$(1)/3_3_detail_place.def $$$$out.def || exit 1; \
	  python3 scripts/check_floorplan.py --level $(1) --def $$$$out.def \
	    --lef $(CHECK_LEFS_$(1)) --settings $(CHECK_SETTINGS_$(1)) --limits signoff/$(1).limits.toml > $$$$out.txt; \
	  status=$$$$?; cat $$$$out.txt; \
	  if [ $$$$status -ne 1 ] || ! grep -q "^FAIL $$$$line:" $$$$out.txt; then \
	    echo "check_floorplan missed the spoilt $$$$line ($$$$spoil)"; exit 1; fi; \
	done

.PHONY: check_floorplan-$(1) check_floorplan_bad-$(1)
endef
$(foreach level,bdc_branch kielce_bdc,$(eval $(call floorplan_check,$(level))))

# GDS of the top's final database with the kit's cell layouts and the branch's
# own GDS under each branch instance
BRANCH_GDS := $(BUILD)/bdc_branch/6_final.gds
$(BUILD)/kielce_bdc/6_final.gds: $(BUILD)/kielce_bdc/6_final.odb $(BRANCH_GDS) scripts/def_to_gds_top.py
	@echo "kielce_bdc: gds"
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds_top.py -rd def=$(BUILD)/kielce_bdc/6_final.def -rd gds=$@ \
	  -rd top=kielce_bdc -rd lefs='$(LEF_FILES_kielce_bdc)' -rd layouts='$(CELL_GDS)' -rd blocks=$(BRANCH_GDS) \
	  -rd map=$(LAYER_MAP) > $(BUILD)/kielce_bdc/logs/6_final_gds.log 2>&1 || { tail -5 $(BUILD)/kielce_bdc/logs/6_final_gds.log; exit 1; }

gds-kielce_bdc: $(BUILD)/kielce_bdc/6_final.gds
.PHONY: gds-kielce_bdc

kielce_bdc: final-kielce_bdc gds-kielce_bdc
.PHONY: kielce_bdc
