# Kielce-BDC: synthesis and layout by level and stage. See flow/README.rst.

THREADS ?= 4
BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
# the synthesis script reads the kit's folder from the environment
export PDK_ROOT FLOW_HOME
PYTHON_EXE ?= /opt/eda/bin/python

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
RCX_RULES := $(PLATFORM)/rcx_patterns.rules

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

# levels. The branch is synthesized against the first plan's fixed port
# split, the layout against the derived budgets (constraints/bdc_branch_synth.sdc).
SYNTH_SDC_bdc_branch := constraints/bdc_branch_synth.sdc
SYNTH_SDC_kielce_bdc := constraints/kielce_bdc_func.sdc
RTL_SOURCE_bdc_branch ?= designs/bdc_branch.json
RTL_SOURCE_kielce_bdc ?= designs/kielce_bdc.json
LEF_FILES_bdc_branch := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
LEF_FILES_kielce_bdc := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(BRANCH_LEF)

# Outline: empty takes the settings' outline, fixed at RTL freeze; a
# percentage derives the branch's height, or the top's north strip, from the
# cell area after scan, as at RTL freeze.
OUTLINE_UTILIZATION_bdc_branch ?=
OUTLINE_UTILIZATION_kielce_bdc ?=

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
	$(call run_synth,$(1),$(BUILD)/$(1)/rtl.f,$(SYNTH_SDC_$(1)),$(SYNTH_BOXES_$(1)),$(SYNTH_LIBS_$(1)),$(if $(SYNTH_LIBS_$(1)),$(BRANCH_LEF)),$(BUILD)/$(1))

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
	RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES) LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS) \
	/usr/bin/time -f "$(1) $(2): %e s, %M kB" -a -o $(BUILD)/$(1)/reports/run_times.txt \
	$(call run_layout,$(3),$(BUILD)/$(1)/logs/$(DB_$(2)).log)

$(2)-$(1): $(BUILD)/$(1)/$(DB_$(2)).odb
.PHONY: $(2)-$(1)
endef

# shared files of every branch stage
BRANCH_COMMON := flow/common/load.tcl flow/common/save.tcl flow/branch/settings.tcl \
  constraints/bdc_branch_func.sdc constraints/bdc_branch_ports.sdc constraints/bdc_branch_budgets.sdc \
  flow/branch/limits.tcl flow/common/limits.tcl

$(foreach level,bdc_branch kielce_bdc,$(eval $(call synth_level,$(level))))

$(eval $(call layout_stage,bdc_branch,floorplan,flow/branch/floorplan.tcl,$(BUILD)/bdc_branch/1_synth.v,$(BRANCH_COMMON) flow/common/tracks.tcl flow/common/released_pins.tcl flow/branch/pins_released.txt))
$(eval $(call layout_stage,bdc_branch,scan_swap,flow/branch/scan_swap.tcl,$(BUILD)/bdc_branch/2_1_floorplan.odb,$(BRANCH_COMMON) flow/common/scan_swap.tcl))
$(eval $(call layout_stage,bdc_branch,pdn,flow/branch/pdn.tcl,$(BUILD)/bdc_branch/2_2_scan_swap.odb,$(BRANCH_COMMON)))
$(eval $(call layout_stage,bdc_branch,global_place,flow/branch/global_place.tcl,$(BUILD)/bdc_branch/2_3_pdn.odb,$(BRANCH_COMMON)))
$(eval $(call layout_stage,bdc_branch,scan_stitch,flow/branch/scan_stitch.tcl,$(BUILD)/bdc_branch/3_1_global_place.odb,$(BRANCH_COMMON) flow/common/scan_stitch.tcl))
$(eval $(call layout_stage,bdc_branch,detail_place,flow/branch/detail_place.tcl,$(BUILD)/bdc_branch/3_2_scan_stitch.odb,$(BRANCH_COMMON) flow/common/timing_report.tcl))

# clock tree to the final database: both corners and both modes in each stage
BRANCH_LATE := $(BRANCH_COMMON) constraints/bdc_branch_shift.sdc flow/common/load_corners.tcl \
  flow/common/scene_report.tcl $(LAYOUT_HOOKS)
$(eval $(call layout_stage,bdc_branch,cts,flow/branch/cts.tcl,$(BUILD)/bdc_branch/3_3_detail_place.odb,$(BRANCH_LATE) flow/common/clock_report.tcl))
$(eval $(call layout_stage,bdc_branch,global_route,flow/branch/global_route.tcl,$(BUILD)/bdc_branch/4_1_cts.odb,$(BRANCH_LATE) flow/common/port_diodes.tcl))
$(eval $(call layout_stage,bdc_branch,detail_route,flow/branch/detail_route.tcl,$(BUILD)/bdc_branch/5_1_global_route.odb,$(BRANCH_LATE) flow/common/layout_checks.tcl))
$(eval $(call layout_stage,bdc_branch,final,flow/branch/final.tcl,$(BUILD)/bdc_branch/5_2_detail_route.odb,$(BRANCH_LATE) flow/common/layout_checks.tcl flow/common/clock_report.tcl $(RCX_RULES)))

# GDS of the final database, with the kit's own layouts of the cells and SRAMs
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
LAYER_MAP := $(PLATFORM)/sg13g2.map

$(BUILD)/bdc_branch/6_final.gds: $(BUILD)/bdc_branch/6_final.odb scripts/def2gds.py
	@echo "bdc_branch: gds"
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def2gds.py -rd def=$(BUILD)/bdc_branch/6_final.def -rd gds=$@ \
	  -rd top=bdc_branch -rd lefs='$(LEF_FILES_bdc_branch)' -rd layouts='$(CELL_GDS) $(SRAM_GDS)' -rd map=$(LAYER_MAP) \
	  > $(BUILD)/bdc_branch/logs/6_final_gds.log 2>&1 || { tail -5 $(BUILD)/bdc_branch/logs/6_final_gds.log; exit 1; }

gds-bdc_branch: $(BUILD)/bdc_branch/6_final.gds
.PHONY: gds-bdc_branch

bdc_branch: final-bdc_branch gds-bdc_branch
.PHONY: bdc_branch

# congestion of the placed branch by a global route; writes a report only
congestion-bdc_branch: $(BUILD)/bdc_branch/3_3_detail_place.odb
	LEVEL=bdc_branch STAGE_IN=$< REPORTS=$(BUILD)/bdc_branch/reports \
	LIB_FILES='$(LIB_FILES_slow)' LEF_FILES='$(LEF_FILES_bdc_branch)' RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	/usr/bin/time -f "bdc_branch congestion: %e s, %M kB" -a -o $(BUILD)/bdc_branch/reports/run_times.txt \
	$(call run_layout,flow/branch/congestion.tcl,$(BUILD)/bdc_branch/logs/congestion.log)
.PHONY: congestion-bdc_branch

# congestion of the top after the clock tree, pictured and with the wires across its north
# strip counted by bus (scripts/strip_crossings.py); writes reports only
BRANCH_SIZE = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1:\2/p' $(BRANCH_LEF) | head -1)
congestion-kielce_bdc: $(BUILD)/kielce_bdc/4_1_cts.odb
	LEVEL=kielce_bdc STAGE_IN=$< REPORTS=$(BUILD)/kielce_bdc/reports BRANCH_LIB_FILES=$(BRANCH_LIB_slow) \
	LIB_FILES='$(LIB_FILES_slow)' LEF_FILES='$(LEF_FILES_kielce_bdc)' RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	/usr/bin/time -f "kielce_bdc congestion: %e s, %M kB" -a -o $(BUILD)/kielce_bdc/reports/run_times.txt \
	$(call run_layout,flow/top/congestion.tcl,$(BUILD)/kielce_bdc/logs/congestion.log)
	$(PYTHON_EXE) scripts/congestion_picture.py --report $(BUILD)/kielce_bdc/reports/congestion_top.rpt \
	  --def $(BUILD)/kielce_bdc/4_1_cts.def --block bdc_branch:$(BRANCH_SIZE) --png $(BUILD)/kielce_bdc/reports/congestion_top.png
	python3 scripts/strip_crossings.py --reports $(BUILD)/kielce_bdc/reports \
	  > $(BUILD)/kielce_bdc/reports/strip_crossings.txt; status=$$?; cat $(BUILD)/kielce_bdc/reports/strip_crossings.txt; exit $$status
.PHONY: congestion-kielce_bdc

# Branch abstract and timing views, each corner in a session of its own, from
# the database of BRANCH_ABSTRACT_STAGE. The final database gives views with
# the routed tree and the extracted parasitics of each corner; detail_place
# lets work on the top start before the branch is routed.
BRANCH_ABSTRACT_STAGE ?= final
BRANCH_ABSTRACT_DB := $(BUILD)/bdc_branch/$(DB_$(BRANCH_ABSTRACT_STAGE)).odb
BRANCH_VIEW_TREE := $(if $(filter cts global_route detail_route final,$(BRANCH_ABSTRACT_STAGE)),1,0)
branch_view_spef = $(if $(filter final,$(BRANCH_ABSTRACT_STAGE)),$(BUILD)/bdc_branch/6_final_$(1).spef)

define timing_view
LEVEL=bdc_branch STAGE_IN=$(BRANCH_ABSTRACT_DB) SDC=constraints/bdc_branch_func.sdc \
	  CORNER=$(1) VIEW=$(BRANCH_LIB_$(1)) LIB_FILES='$(LIB_FILES_$(1))' LEF_FILES='$(LEF_FILES_bdc_branch)' \
	  RC_FILE=$(RC_FILE) THREADS=$(THREADS) CLOCK_TREE_BUILT=$(BRANCH_VIEW_TREE) SPEF=$(call branch_view_spef,$(1)) \
	  $(call run_layout,flow/branch/timing_view.tcl,$(BUILD)/bdc_branch/logs/timing_view_$(1).log)

endef

$(BUILD)/bdc_branch/stamps/abstract.sha: FORCE $(BRANCH_ABSTRACT_DB)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" --text "$(foreach corner,$(CORNERS),$(LIB_FILES_$(corner)))" \
	  --text "$(BRANCH_ABSTRACT_STAGE)" $(BRANCH_ABSTRACT_DB) $(foreach corner,$(CORNERS),$(call branch_view_spef,$(corner))) \
	  flow/branch/abstract.tcl flow/branch/timing_view.tcl $(BRANCH_COMMON)

$(BRANCH_LEF): $(BUILD)/bdc_branch/stamps/abstract.sha
	@echo "bdc_branch: abstract and timing views from $(BRANCH_ABSTRACT_STAGE)"
	@mkdir -p $(BRANCH_VIEWS) $(BUILD)/bdc_branch/logs
	LEVEL=bdc_branch STAGE_IN=$(BRANCH_ABSTRACT_DB) VIEW=$(BRANCH_LEF) \
	LIB_FILES='$(LIB_FILES_slow)' LEF_FILES='$(LEF_FILES_bdc_branch)' RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	$(call run_layout,flow/branch/abstract.tcl,$(BUILD)/bdc_branch/logs/abstract.log)
	$(foreach corner,$(CORNERS),$(call timing_view,$(corner)))

$(foreach corner,$(CORNERS),$(BRANCH_LIB_$(corner))): $(BRANCH_LEF)

abstract-bdc_branch: $(BRANCH_LEF) $(foreach corner,$(CORNERS),$(BRANCH_LIB_$(corner)))
.PHONY: abstract-bdc_branch

# Route gate of a level's final database: constraints, macros, supplies,
# routing and slack, from the reports of its detailed route and final stages
ROUTE_CHECK_ARGS_kielce_bdc := --spares
ROUTE_SPOIL_CASES_kielce_bdc := spare:spares

define route_check
check_route-$(1): $(BUILD)/$(1)/6_final.odb
	python3 scripts/check_route.py --level $(1) --reports $(BUILD)/$(1)/reports --pending signoff/pending $(ROUTE_CHECK_ARGS_$(1)) \
	  > $(BUILD)/$(1)/reports/check_route.txt; status=$$$$?; cat $(BUILD)/$(1)/reports/check_route.txt; exit $$$$status

# The gate must pass the reports with every fault cleared, fail each copy with
# one item broken on that item's line alone, and hold a listed miss open.
check_route_bad-$(1): $(BUILD)/$(1)/6_final.odb
	@for case in clean: unconstrained:constrained unmatched:"constraint matches" macro:macros supply:supplies \
	    unrouted:routed drc:"router violations" $(ROUTE_SPOIL_CASES_$(1)) slack:slack listed:; do \
	  spoil=$$$${case%%:*}; line=$$$${case#*:}; out=$(BUILD)/$(1)/check_route_bad/$$$$spoil; \
	  python3 scripts/spoil_route_reports.py $$$$spoil $(BUILD)/$(1)/reports signoff/pending $$$$out || exit 1; \
	  python3 scripts/check_route.py --level $(1) --reports $$$$out --pending $$$$out/pending $(ROUTE_CHECK_ARGS_$(1)) > $$$$out/check.txt; \
	  status=$$$$?; fails=$$$$(grep -c "^FAIL" $$$$out/check.txt); \
	  if [ -z "$$$$line" ]; then \
	    if [ $$$$status -ne 0 ] || { [ $$$$spoil = listed ] && ! grep -q "^OPEN slack:" $$$$out/check.txt; }; then \
	      cat $$$$out/check.txt; echo "check_route failed the $$$$spoil copy"; exit 1; fi; \
	  elif [ $$$$status -ne 1 ] || [ $$$$fails -ne 1 ] || ! grep -q "^FAIL $$$$line:" $$$$out/check.txt; then \
	    cat $$$$out/check.txt; echo "check_route missed the spoilt $$$$line ($$$$spoil)"; exit 1; fi; \
	  grep "^FAIL\|^OPEN" $$$$out/check.txt || echo "PASS all ($$$$spoil)"; \
	done

.PHONY: check_route-$(1) check_route_bad-$(1)
endef
$(foreach level,bdc_branch kielce_bdc,$(eval $(call route_check,$(level))))

# the top's floorplan and placement
-include flow/top.mk

# Continuous integration: the bench, coverage and mutants at both levels, the
# layout flow at full size through the final database and GDS, the floorplan
# and route checks with their self-tests, the early sign-off on each placed
# database, equivalence of each final netlist, the scan shift and reset
# simulations, the bench's clock gate model against the kit's latch, the
# measurements across the levels, each with its self-test, the hand-off
# views, and the proofs of the sign-off draw's survivors (survivor_proofs,
# survivor_proofs_open).
SIGNOFF := signoff
CI_OUT := $(BUILD)/ci
CI_BENCH_THREADS_bdc_branch ?= 8
CI_BENCH_THREADS_kielce_bdc ?= 8
CI_SIM_JOBS ?= 3

ci-bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_BENCH_THREADS_$*) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_$*

ci-early-%: detail_place-%
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/3_3_detail_place.def --out $(CI_OUT)/early_$*

# Four groups run side by side and share no output: the sign-off's bench,
# coverage and mutants of each level, the simulations that need no layout,
# and the layout with the checks on it and then the survivor proofs. In CI
# check ci15 the branch's bench group took 5,088 s at four threads and the
# top's 2,922 s at eight, so both now get eight, as in make signoff. A group
# runs its own steps one at a time (-j1) where a target and its check would
# otherwise race.
ci:
	$(MAKE) -j4 ci-bench-bdc_branch ci-bench-kielce_bdc ci-sim ci-built

# Every simulation that needs no layout, CI_SIM_JOBS at a time. The spoilt
# copies of the RTL and the spoilt inputs build apart, and a build of the
# bench takes about two minutes, so the longest lanes are bench_more's and
# bench_gate_check's, with 29 runs each. bench_late_bad runs on bench_more's
# build and follows it in its lane.
CI_SIM_GROUPS := ci-sim-more bench_gate_check bench_mend_spoilt bench_status_spoilt bench_mutant_spoilt \
  bench_depth_bad bench_sum_bad bench_gate_check_bad bench_order_bad ci-sim-xcheck

ci-sim:
	$(MAKE) -j$(CI_SIM_JOBS) $(CI_SIM_GROUPS)

ci-sim-more:
	$(MAKE) -j1 bench_more bench_late_bad

ci-sim-xcheck:
	$(MAKE) -j1 xcheck xcheck_bad

ci-proofs:
	$(MAKE) -j1 survivor_proofs survivor_proofs_open

# The layout, then the checks on it in groups side by side, then the
# survivor proofs. The proofs come last, when fewer groups share the
# machine, because each wants eight threads of its own and the checkers'
# budgets are wall time.
CI_BUILT_GROUPS := ci-checks-layout ci-checks-equiv ci-checks-netlist

ci-built:
	$(MAKE) ci-layout
	$(MAKE) -j$(words $(CI_BUILT_GROUPS)) $(CI_BUILT_GROUPS)
	$(MAKE) ci-proofs

ci-layout:
	$(MAKE) -j1 bdc_branch abstract-bdc_branch kielce_bdc

ci-checks-layout:
	$(MAKE) -j1 check_floorplan-bdc_branch check_floorplan-kielce_bdc
	$(MAKE) -j1 check_floorplan_bad-kielce_bdc
	$(MAKE) -j1 check_route-bdc_branch check_route_bad-bdc_branch check_route-kielce_bdc
	$(MAKE) -j1 ci-early-bdc_branch ci-early-kielce_bdc
	$(MAKE) -j1 handoff handoff_check

ci-checks-equiv:
	$(MAKE) -j1 equiv-bdc_branch equiv-kielce_bdc

ci-checks-netlist:
	$(MAKE) -j1 scan_sim scan_sim_bad
	$(MAKE) -j1 measure measure_bad

.PHONY: ci ci-sim ci-sim-more ci-sim-xcheck ci-proofs ci-built ci-layout ci-checks-layout ci-checks-equiv ci-checks-netlist

# Hand-off views of both levels in $(BUILD)/handoff/LEVEL: GDS, LEF, Liberty
# for each corner, netlist, SPEF for each corner and the SDC of each mode, and
# for the top the list of its spare cells. The
# branch's LEF and Liberty are the views that the top was built with. The
# top's are written from its final database (HANDOFF_TOP), one corner a
# session.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP ?= $(BUILD)/kielce_bdc
SCAN_NETLIST_bdc_branch = $(BUILD)/bdc_branch/6_final.v
SCAN_NETLIST_kielce_bdc = $(BUILD)/kielce_bdc/6_final.v

# $(call handoff_files,LEVEL,DIR)
define handoff_files
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	$(foreach corner,$(CORNERS),cp $(2)/6_final_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	cp $(wildcard constraints/$(1)_*.sdc) $(HANDOFF)/$(1)/
endef

define top_view
LEVEL=kielce_bdc STAGE_IN=$(HANDOFF_TOP)/6_final.odb SDC=constraints/kielce_bdc_func.sdc CORNER=$(1) \
	  VIEW=$(HANDOFF)/kielce_bdc/kielce_bdc_$(1).lib LIB_FILES='$(LIB_FILES_$(1))' EXTRA_LIB_FILES='$(BRANCH_LIB_$(1))' \
	  SPEF=$(HANDOFF_TOP)/6_final_$(1).spef RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	  $(call run_layout,flow/common/handoff_view.tcl,$(HANDOFF)/kielce_bdc/view_$(1).log)

endef

handoff-bdc_branch: $(BUILD)/bdc_branch/6_final.gds abstract-bdc_branch
	$(call handoff_files,bdc_branch,$(BUILD)/bdc_branch)
	cp $(BRANCH_LEF) $(foreach corner,$(CORNERS),$(BRANCH_LIB_$(corner))) $(HANDOFF)/bdc_branch/

handoff-kielce_bdc: $(HANDOFF_TOP)/6_final.gds
	$(call handoff_files,kielce_bdc,$(HANDOFF_TOP))
	cp $(HANDOFF_TOP)/reports/spare_cells.txt $(HANDOFF)/kielce_bdc/kielce_bdc_spares.txt
	LEVEL=kielce_bdc STAGE_IN=$(HANDOFF_TOP)/6_final.odb VIEW=$(HANDOFF)/kielce_bdc/kielce_bdc.lef \
	LIB_FILES='$(LIB_FILES_slow)' LEF_FILES='$(LEF_FILES_kielce_bdc)' RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	$(call run_layout,flow/branch/abstract.tcl,$(HANDOFF)/kielce_bdc/abstract.log)
	$(foreach corner,$(CORNERS),$(call top_view,$(corner)))

handoff: handoff-bdc_branch handoff-kielce_bdc

.PHONY: handoff handoff-bdc_branch handoff-kielce_bdc

# Sign-off: both levels to GDS from their sources, the sign-off command on the
# branch and then the top (which reads the branch's run), and the project's
# own checks across both levels. Its runs are recorded in runs/signoff.csv.
# Each level's output goes to $(BUILD)/signoff/LEVEL.log as well.
# The sign-off's cores only set how many of its jobs run at once, so a run
# may give it more than the layout, whose results repeat only at a fixed
# thread count.
SIGNOFF_JOBS ?= $(THREADS)
signoff_level = mkdir -p $(BUILD)/signoff && $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record \
	  --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1; status=$$?; cat $(BUILD)/signoff/$(1).log; exit $$status

signoff-%:
	$(call signoff_level,$*)

# The top's run reads the branch's.
signoff:
	$(MAKE) bdc_branch abstract-bdc_branch kielce_bdc
	$(MAKE) handoff handoff_check
	$(call signoff_level,bdc_branch)
	$(call signoff_level,kielce_bdc)
	$(MAKE) check_route-bdc_branch check_route-kielce_bdc scan_sim xcheck measure
	$(MAKE) survivor_proofs survivor_proofs_open

# Excerpts of the last sign-off's logs for runs/signoff/, with RUN naming the
# run that made them
RUN ?= make signoff THREADS=$(THREADS)
signoff_excerpts:
	$(foreach level,bdc_branch kielce_bdc,python3 scripts/signoff_excerpt.py --log $(BUILD)/signoff/$(level).log \
	  --build $$(realpath $(BUILD)) --build $(BUILD) --out runs/signoff/$(level).txt \
	  --header "Excerpt of signoff run signoff/$(level).toml -j $(THREADS) --record ($(RUN)): each check's line, its notes and the verdict, generated from its log by scripts/signoff_excerpt.py (make signoff_excerpts)." &&) true

.PHONY: signoff signoff-% signoff_excerpts

# equivalence of each placed level with its RTL
include tools/equiv.mk

# equivalence proofs of the surviving mutants
include tools/survivors.mk

# scan shift simulation and the four-state reset check
include tb/checks.mk

# survivor proofs with the open tools
include tb/proofs.mk

# the project's own measurements across both levels
include scripts/measure.mk

# Layout pictures for the documents, from each level's final database
picture-bdc_branch: $(BUILD)/bdc_branch/6_final.def
	DEF=$< PNG=doc/images/bdc_branch_routed.png RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/bdc_branch/logs/picture.log 2>&1

picture-kielce_bdc: $(BUILD)/kielce_bdc/6_final.def
	DEF=$< PNG=doc/images/kielce_bdc_routed.png RESOLUTION=6 EXTRA_LEFS=$(BRANCH_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/kielce_bdc/logs/picture.log 2>&1

# The README's picture: the whole block from its merged GDS, each branch's own
# SRAM column and channels drawn in
picture-block: $(BUILD)/kielce_bdc/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --png doc/images/kielce_bdc_layout.png --width 900

.PHONY: picture-bdc_branch picture-kielce_bdc picture-block
