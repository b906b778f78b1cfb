# Metal-only ECO of the top: the patches in eco/ (rtl.patch, and bench.patch
# where the bench changes) are applied to copies in $(ECO), whose synthesis
# is the reference of the equivalence checks, and flow/eco/metal.tcl wires the
# start's spare cells by the change file (ECO_CHANGE) into the final database
# of the start (ECO_START: a routed top's build folder with 6_final.odb and
# reports/scan_chains.txt). The branches do not change.

ECO := $(BUILD)/kielce_bdc_eco
ECO_START ?= $(BUILD)/kielce_bdc
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_CHANGE ?= flow/eco/status_bits.tcl

# the stage stops at once without a patch or a change file
eco_inputs:
	@test -s $(ECO_RTL_PATCH) || { echo "ECO: no patch in $(ECO_RTL_PATCH)"; exit 1; }
	@test -s $(ECO_CHANGE) || { echo "ECO: no change file $(ECO_CHANGE)"; exit 1; }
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

# The metal-only stage on the start's final database, then its final stage
ECO_ENV = LEVEL=kielce_bdc REPORTS=$(ECO)/reports START_REPORTS=$(ECO_START)/reports \
	  SDC=constraints/kielce_bdc_func.sdc SHIFT_SDC=constraints/kielce_bdc_shift.sdc \
	  LIB_FILES='$(LIB_FILES_slow)' FAST_LIB_FILES='$(LIB_FILES_fast)' LEF_FILES='$(LEF_FILES_kielce_bdc)' \
	  BRANCH_LIB_FILES=$(BRANCH_LIB_slow) BRANCH_FAST_LIB_FILES=$(BRANCH_LIB_fast) \
	  RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES) LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS)
ECO_COMMON := $(TOP_LATE) flow/top/spares.tcl flow/common/layout_checks.tcl $(BRANCH_LIB_fast)

$(ECO)/stamps/eco.sha: FORCE $(ECO_START)/6_final.odb
	@mkdir -p $(ECO)/stamps
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" --text "$(LIB_FILES_slow) $(LIB_FILES_fast) $(LEF_FILES_kielce_bdc) $(RC_FILE)" \
	  $(ECO_CHANGE) $(ECO_START)/6_final.odb $(ECO_START)/reports/scan_chains.txt flow/eco/metal.tcl $(ECO_COMMON)

$(ECO)/5_3_eco.odb: $(ECO)/stamps/eco.sha
	@echo "kielce_bdc_eco: eco"
	@mkdir -p $(ECO)/reports $(ECO)/logs
	$(ECO_ENV) STAGE=eco STAGE_IN=$(ECO_START)/6_final.odb STAGE_OUT=$(ECO)/5_3_eco ECO_CHANGE=$(ECO_CHANGE) \
	/usr/bin/time -f "kielce_bdc_eco eco: %e s, %M kB" -a -o $(ECO)/reports/run_times.txt \
	$(call run_layout,flow/eco/metal.tcl,$(ECO)/logs/5_3_eco.log)

$(ECO)/stamps/final.sha: FORCE $(ECO)/5_3_eco.odb
	@$(STAMP) $@ --text "$(TOOL_VERSIONS)" --text "$(LIB_FILES_slow) $(LIB_FILES_fast) $(LEF_FILES_kielce_bdc) $(RC_FILE)" \
	  $(ECO)/5_3_eco.odb flow/eco/metal_final.tcl $(ECO_COMMON) $(RCX_RULES)

$(ECO)/6_final.odb: $(ECO)/stamps/final.sha
	@echo "kielce_bdc_eco: final"
	$(ECO_ENV) STAGE=final STAGE_IN=$(ECO)/5_3_eco.odb STAGE_OUT=$(ECO)/6_final \
	/usr/bin/time -f "kielce_bdc_eco final: %e s, %M kB" -a -o $(ECO)/reports/run_times.txt \
	$(call run_layout,flow/eco/metal_final.tcl,$(ECO)/logs/6_final.log)

$(ECO)/6_final.v $(ECO)/6_final.def $(foreach corner,$(CORNERS),$(ECO)/6_final_$(corner).spef): $(ECO)/6_final.odb ;

$(ECO)/6_final.gds: $(ECO)/6_final.odb $(BRANCH_GDS) scripts/def_to_gds_top.py
	@echo "kielce_bdc_eco: gds"
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def_to_gds_top.py -rd def=$(ECO)/6_final.def -rd gds=$@ \
	  -rd top=kielce_bdc -rd lefs='$(LEF_FILES_kielce_bdc)' -rd layouts='$(CELL_GDS)' -rd blocks=$(BRANCH_GDS) \
	  -rd map=$(LAYER_MAP) > $(ECO)/logs/6_final_gds.log 2>&1 || { tail -5 $(ECO)/logs/6_final_gds.log; exit 1; }

# the ECO top's design file for the sign-off: the top's, with the patched
# sources and the bench runs that the ECO adds
$(ECO)/kielce_bdc_eco.json: designs/kielce_bdc.json designs/kielce_bdc_eco_runs.json scripts/eco_design.py $(ECO)/rtl.f
	python3 scripts/eco_design.py --design designs/kielce_bdc.json --runs designs/kielce_bdc_eco_runs.json \
	  --folder $(ECO) --flow flow/eco.mk --out $@

kielce_bdc_eco: $(ECO)/6_final.gds $(ECO)/1_synth.v $(ECO)/kielce_bdc_eco.json
.PHONY: kielce_bdc_eco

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

# Bench of the functional ECO. eco/bench.patch goes onto a copy of tb/ as the
# ECO stage applies it, and the copy's tb/run.sh runs what
# designs/kielce_bdc_eco_runs.json adds to the release's runs (ECO_BENCH_RUNS
# names others). eco_bench takes the RTL with eco/rtl.patch and must pass.
# eco_bench_bad takes release 2.0's RTL, on which every added run must fail
# with the line given for it below. BENCH_DIR and BENCH_TIMEOUT come from
# tb/checks.mk.
ECO_BENCH_DIR := $(BENCH_DIR)/eco
ECO_BENCH_RUNS_FILE := designs/kielce_bdc_eco_runs.json
ECO_BENCH_ADDED = $(shell python3 tb/eco_bench.py --runs $(ECO_BENCH_RUNS_FILE) --list added)
ECO_BENCH_RUNS = $(ECO_BENCH_ADDED)

ECO_BENCH_BAD_status_group := '^BENCH FAIL status_group: after a group that timed out without branch 2: register 00000007 reads 00000001, expected 00000201'
ECO_BENCH_BAD_status_result := '^BENCH FAIL status_result: burst across STATUS: register 00000007 reads 00000103, expected 00000003'

# $(call eco_bench_tree,DIR,PATCHES)
eco_bench_tree = python3 tb/eco_bench.py --runs $(ECO_BENCH_RUNS_FILE) --tree $(1) $(foreach patch,$(2),--patch $(patch))

# $(call eco_bench_run,NAME,DIR,RUN,EXPECT)
eco_bench_run = python3 scripts/run_check.py --name $(1) --log $(2)/$(3).log --timeout $(BENCH_TIMEOUT) \
	  --pass '^BENCH PASS' --fail '^BENCH FAIL' $(4) \
	  -- $(2)/tb/run.sh --build $(abspath $(2))/build $$(python3 tb/eco_bench.py --runs $(ECO_BENCH_RUNS_FILE) --args $(3))

eco_bench:
	$(if $(ECO_BENCH_RUNS),,$(error eco_bench: no runs from $(ECO_BENCH_RUNS_FILE)))
	$(call eco_bench_tree,$(ECO_BENCH_DIR)/patched,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))
	$(foreach run,$(ECO_BENCH_RUNS),$(call eco_bench_run,eco_bench-$(run),$(ECO_BENCH_DIR)/patched,$(run),) && ) true

eco_bench_bad:
	$(if $(ECO_BENCH_ADDED),,$(error eco_bench_bad: no runs from $(ECO_BENCH_RUNS_FILE)))
	$(call eco_bench_tree,$(ECO_BENCH_DIR)/release,$(ECO_BENCH_PATCH))
	$(foreach run,$(ECO_BENCH_ADDED),$(call eco_bench_run,eco_bench_bad-$(run),$(ECO_BENCH_DIR)/release,$(run),\
	  --expect-fail $(or $(ECO_BENCH_BAD_$(run)),$(error eco_bench_bad: no line given for run $(run)))) && ) true

.PHONY: eco_bench eco_bench_bad

# eco_bench_spoilt puts the patches of eco/spoil/ on copies of the patched
# RTL, and each run that holds a case for a patch must fail with the line
# given. A Verilator build takes about seven minutes, so one copy carries two
# patches where each is caught in a different run and the other run passes
# on it: late alone, cross_result with masked, cross_group alone, and reset
# alone, since both of its runs catch it.
ECO_SPOIL_SETS := late result group reset
ECO_SPOIL_SET_late := late
ECO_SPOIL_SET_result := cross_result masked
ECO_SPOIL_SET_group := cross_group
ECO_SPOIL_SET_reset := reset

ECO_SPOIL_RUNS_late := status_group
ECO_SPOIL_RUNS_masked := status_result
ECO_SPOIL_RUNS_reset := status_result status_group
ECO_SPOIL_RUNS_cross_result := status_group
ECO_SPOIL_RUNS_cross_group := status_group

ECO_SPOIL_late_status_group := '^BENCH FAIL status_edge: bit 8 written one cycle after the replacing result: register 00000007 reads 00000303, expected 00000203'
ECO_SPOIL_masked_status_result := '^BENCH FAIL status_masked: groups without the ready branch that CTRL disables: register 00000007 reads 00000303, expected 00000103'
ECO_SPOIL_reset_status_result := '^BENCH FAIL status_masked: after a reset with bit 8 set: register 00000007 reads 00000100, expected 00000000'
ECO_SPOIL_reset_status_group := '^BENCH FAIL status_both: after a reset with both bits set: register 00000007 reads 00000100, expected 00000000'
ECO_SPOIL_cross_result_status_group := '^BENCH FAIL status_cross: bit 9 written in the cycle of bit 8.s event: register 00000007 reads 00000003, expected 00000103'
ECO_SPOIL_cross_group_status_group := '^BENCH FAIL status_cross: bit 8 written in the cycle of bit 9.s event: register 00000007 reads 00000003, expected 00000203'

eco_bench_spoilt: $(foreach set,$(ECO_SPOIL_SETS),eco_bench_spoilt-$(set))

eco_bench_spoilt-%:
	$(call eco_bench_tree,$(ECO_BENCH_DIR)/spoilt_$*,$(ECO_RTL_PATCH) $(foreach spoil,$(ECO_SPOIL_SET_$*),eco/spoil/$(spoil).patch) $(ECO_BENCH_PATCH))
	$(foreach spoil,$(ECO_SPOIL_SET_$*),$(foreach run,$(ECO_SPOIL_RUNS_$(spoil)),\
	  $(call eco_bench_run,eco_bench_spoilt-$(spoil)-$(run),$(ECO_BENCH_DIR)/spoilt_$*,$(run),\
	  --expect-fail $(or $(ECO_SPOIL_$(spoil)_$(run)),$(error eco_bench_spoilt: no line given for $(spoil) in $(run)))) && )) true

.PHONY: eco_bench_spoilt
