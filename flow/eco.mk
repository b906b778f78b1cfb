# Functional ECO of the top: the team's stage for a metal-and-cells change of
# a routed top. The patches in eco/ (rtl.patch, and bench.patch where the
# bench changes) are applied to copies in $(ECO), whose synthesis gives the new
# cones, and flow/eco/eco.tcl brings them into the final database of the start
# (ECO_START: a routed top's build folder with 6_final.odb, 1_synth.v and
# reports/scan_chains.txt). The branches do not change. ECO_SCOPE names the
# instances that the patch changes. Release 1.2's ECO (review case T3) is in the
# RTL since release 2.0, so eco/ holds no patch until the next change:
#   make kielce_bdc_eco ECO_START=path/to/top ECO_SCOPE='u_slice*'

ECO := $(BUILD)/kielce_bdc_eco
ECO_START ?= $(BUILD)/kielce_bdc
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_SCOPE ?=

# the stage stops at once without a patch or a scope
eco_inputs:
	@test -s $(ECO_RTL_PATCH) || { echo "ECO: no patch in $(ECO_RTL_PATCH)"; exit 1; }
	@test -n "$(ECO_SCOPE)" || { echo "ECO: ECO_SCOPE names no instances"; exit 1; }
	@test -f $(ECO_START)/6_final.odb -a -f $(ECO_START)/1_synth.v -a -f $(ECO_START)/reports/scan_chains.txt \
	  || { echo "ECO: $(ECO_START) holds no routed top (6_final.odb, 1_synth.v, reports/scan_chains.txt)"; exit 1; }
.PHONY: eco_inputs

# patched sources: the RTL, and the bench with the cases that only the ECO passes
$(ECO)/stamps/sources.sha: FORCE eco_inputs
	@mkdir -p $(ECO)/stamps
	@$(STAMP) $@ $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(RTL_SOURCE_kielce_bdc)

$(ECO)/rtl.f: $(ECO)/stamps/sources.sha
	@echo "kielce_bdc_eco: patched sources"
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)/rtl $(ECO)/tb
	cp rtl/*.sv $(ECO)/rtl/
	cp tb/*.sv $(ECO)/tb/
	patch -s -p1 -d $(ECO) < $(ECO_RTL_PATCH)
	if [ -s "$(wildcard $(ECO_BENCH_PATCH))" ]; then patch -s -p1 -d $(ECO) < $(ECO_BENCH_PATCH); fi
	python3 flow/common/file_list.py $(RTL_SOURCE_kielce_bdc) $(ECO)/rtl_release.f
	sed 's#^rtl/#$(ECO)/rtl/#' $(ECO)/rtl_release.f > $@

eco_sources: $(ECO)/rtl.f
.PHONY: eco_sources

# synthesis of the patched top, as the release's
$(ECO)/stamps/synth.sha: FORCE $(ECO)/rtl.f $(BRANCH_LIB_slow)
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" --text "bdc_branch" --list $(ECO)/rtl.f \
	  tools/synth.tcl $(wildcard constraints/kielce_bdc_*.sdc) $(BRANCH_LIB_slow) $(BRANCH_LEF)

$(ECO)/1_synth.v: $(ECO)/stamps/synth.sha
	@echo "kielce_bdc_eco: synthesis"
	@mkdir -p $(ECO)/reports $(ECO)/logs
	/usr/bin/time -f "kielce_bdc_eco synth: %e s, %M kB" -a -o $(ECO)/reports/run_times.txt \
	$(call run_synth,kielce_bdc,$(ECO)/rtl.f,$(SYNTH_SDC_kielce_bdc),bdc_branch,$(BRANCH_LIB_slow),$(BRANCH_LEF),$(ECO))

# the functional patch: added registers, changed cones and their gates
$(ECO)/eco_patch.tcl: $(ECO)/1_synth.v $(ECO_START)/1_synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(ECO_START)/1_synth.v --new $(ECO)/1_synth.v \
	  --liberty $(word 1,$(LIB_FILES_slow)) $(BRANCH_LIB_slow) --macro bdc_branch --scope '$(ECO_SCOPE)' \
	  --tcl $@ --report $(ECO)/reports/eco_cones.rpt

# The ECO stage on the release's final database, then the top's final stage
ECO_ENV = LEVEL=kielce_bdc REPORTS=$(ECO)/reports START_REPORTS=$(ECO_START)/reports \
	  SDC=constraints/kielce_bdc_func.sdc SHIFT_SDC=constraints/kielce_bdc_shift.sdc \
	  LIB_FILES='$(LIB_FILES_slow)' FAST_LIB_FILES='$(LIB_FILES_fast)' LEF_FILES='$(LEF_FILES_kielce_bdc)' \
	  BRANCH_LIB_FILES=$(BRANCH_LIB_slow) BRANCH_FAST_LIB_FILES=$(BRANCH_LIB_fast) \
	  RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES) LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS)
ECO_COMMON := flow/eco/settings.tcl $(TOP_LATE) flow/common/layout_checks.tcl $(BRANCH_LIB_fast)

$(ECO)/stamps/eco.sha: FORCE $(ECO)/eco_patch.tcl $(ECO_START)/6_final.odb
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" --text "$(LIB_FILES_slow) $(LIB_FILES_fast) $(LEF_FILES_kielce_bdc) $(RC_FILE)" \
	  $(ECO)/eco_patch.tcl $(ECO_START)/6_final.odb $(ECO_START)/reports/scan_chains.txt flow/eco/eco.tcl $(ECO_COMMON)

$(ECO)/5_3_eco.odb: $(ECO)/stamps/eco.sha
	@echo "kielce_bdc_eco: eco"
	@mkdir -p $(ECO)/reports $(ECO)/logs
	$(ECO_ENV) STAGE=eco STAGE_IN=$(ECO_START)/6_final.odb STAGE_OUT=$(ECO)/5_3_eco ECO_PATCH=$(ECO)/eco_patch.tcl \
	/usr/bin/time -f "kielce_bdc_eco eco: %e s, %M kB" -a -o $(ECO)/reports/run_times.txt \
	$(call run_layout,flow/eco/eco.tcl,$(ECO)/logs/5_3_eco.log)

$(ECO)/stamps/final.sha: FORCE $(ECO)/5_3_eco.odb
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" --text "$(LIB_FILES_slow) $(LIB_FILES_fast) $(LEF_FILES_kielce_bdc) $(RC_FILE)" \
	  $(ECO)/5_3_eco.odb flow/top/final.tcl $(ECO_COMMON) $(RCX_RULES)

$(ECO)/6_final.odb: $(ECO)/stamps/final.sha
	@echo "kielce_bdc_eco: final"
	$(ECO_ENV) STAGE=final STAGE_IN=$(ECO)/5_3_eco.odb STAGE_OUT=$(ECO)/6_final \
	/usr/bin/time -f "kielce_bdc_eco final: %e s, %M kB" -a -o $(ECO)/reports/run_times.txt \
	$(call run_layout,flow/top/final.tcl,$(ECO)/logs/6_final.log)

$(ECO)/6_final.v $(ECO)/6_final.def $(foreach corner,$(CORNERS),$(ECO)/6_final_$(corner).spef): $(ECO)/6_final.odb ;

$(ECO)/6_final.gds: $(ECO)/6_final.odb $(BRANCH_GDS) scripts/def_to_gds_top.py
	@echo "kielce_bdc_eco: gds"
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds_top.py -rd def=$(ECO)/6_final.def -rd gds=$@ \
	  -rd top=kielce_bdc -rd lefs='$(LEF_FILES_kielce_bdc)' -rd layouts='$(CELL_GDS)' -rd blocks=$(BRANCH_GDS) \
	  -rd map=$(LAYER_MAP) > $(ECO)/logs/6_final_gds.log 2>&1 || { tail -5 $(ECO)/logs/6_final_gds.log; exit 1; }

kielce_bdc_eco: $(ECO)/6_final.gds
.PHONY: kielce_bdc_eco

# The [frozen] table of a sign-off configuration for the ECO top, from the
# ECO's change log: the removed cells and the added clock tree cells
eco_frozen: $(ECO)/6_final.odb
	python3 scripts/eco_frozen.py --changes $(ECO)/reports/eco_changes.rpt --toml $(ECO)/frozen.toml \
	  --out $(ECO)/frozen.toml
.PHONY: eco_frozen

# the route gate, on the ECO's reports
check_route-kielce_bdc_eco: $(ECO)/6_final.odb
	python3 scripts/check_route.py --level kielce_bdc --reports $(ECO)/reports --pending signoff/pending $(ROUTE_CHECK_ARGS_kielce_bdc) \
	  > $(ECO)/reports/check_route.txt; status=$$?; cat $(ECO)/reports/check_route.txt; exit $$status
.PHONY: check_route-kielce_bdc_eco

# Project checks on the ECO top with the released branches, each in folders of
# its own
ECO_MEASURE := FLAT=$(BUILD)/flat_eco NETLIST_kielce_bdc=$(ECO)/6_final.v \
  SPEF_kielce_bdc_slow=$(ECO)/6_final_slow.spef SPEF_kielce_bdc_fast=$(ECO)/6_final_fast.spef \
  LAYOUT_DEF_kielce_bdc=$(ECO)/6_final.def
ECO_SCAN := SCAN_DIR=$(BUILD)/scan_eco SCAN_NETLIST_kielce_bdc=$(ECO)/6_final.v \
  SCAN_CHAINS_kielce_bdc=$(ECO)/reports/scan_chains.txt
ECO_XCHECK := XCHECK_DIR=$(BUILD)/xcheck_eco RTL_SOURCE_kielce_bdc=$(ECO)/rtl.f

eco_checks: $(ECO)/6_final.gds
	$(MAKE) check_route-kielce_bdc_eco
	$(MAKE) $(ECO_MEASURE) measure
	$(MAKE) $(ECO_SCAN) scan_sim-kielce_bdc
	$(MAKE) $(ECO_XCHECK) xcheck
.PHONY: eco_checks

# Equivalence of the ECO's final netlist with the patched RTL:
# equiv-kielce_bdc_eco in tools/equiv.mk.
