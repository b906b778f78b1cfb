# Equivalence of each level's last netlist of the flow with its RTL; the
# Makefile includes this last. EQUIV_STAGE names the database (final by
# default, detail_place for a level not yet routed).

# The proof runs as two jobs that meet at the synthesized netlist: the RTL
# against it, with the synthesis stages as hints, and it against the placed
# netlist, register by register. One job from the RTL straight to the placed
# branch ran out of its budget on the detector's wide sums.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_STAGE ?= final
EQUIV_DB = $(DB_$(EQUIV_STAGE))
EQUIV_BUDGET ?= 1800
EQUIV_LIBS = $(LIB_FILES_slow)
EQUIV_CLOCKS := clk
EQUIV_HOLD_LOW := scan_en test_mode
EQUIV_CUT_PORTS := scan_out
# the top's spare cells, which the RTL lacks, come off the placed netlist
EQUIV_CUT_CELLS_kielce_bdc := spare_

# The top proves in seconds without hints, and its stages name the branch,
# which the checker cannot read there.
EQUIV_STAGES_bdc_branch := yes
EQUIV_STAGES_kielce_bdc :=

# synthesis as the flow runs it, with its stages kept: $(call equiv_stages,NAME,TOP,DIR)
define equiv_stages
env SYNTH_TOP='$(2)' SYNTH_FILES='$(3)/rtl.f' SYNTH_SDC='$(SYNTH_SDC_$(2))' \
	  SYNTH_BLACKBOXES='$(SYNTH_BOXES_$(2))' SYNTH_EXTRA_LIBS='$(SYNTH_LIBS_$(2))' \
	  SYNTH_EXTRA_LEFS='$(if $(SYNTH_LIBS_$(2)),$(BRANCH_LEF))' SYNTH_OUT='$(EQUIV_DIR)/$(1)/synth' \
	  THREADS='$(THREADS)' EQUIV_STAGES='$(EQUIV_DIR)/$(1)/in/stages' \
	  $(SYNTH) tools/equiv_stages.tcl > $(EQUIV_DIR)/$(1)/synth/logs/synth.log 2>&1 \
	  || { tail -30 $(EQUIV_DIR)/$(1)/synth/logs/synth.log; exit 1; }
endef

# jobs in the real working folder, each with its exit code: $(call equiv_run,LEVEL,JOBS)
define equiv_run
cd "$$$$(realpath $(EQUIV_DIR)/$(1))" && for job in $(2); do \
	  /usr/bin/time -f "$(1) $$$$job: %e s, %M kB" -a -o run_times.txt \
	  timeout $$$$(($(EQUIV_BUDGET) + 300)) $(EQUIV) --config $$$$job.yaml > $$$$job.out 2>&1; \
	  echo $$$$? > $$$$job.exit; tail -1 $$$$job.out; \
	done
endef

define equiv_level
equiv_inputs-$(1): $(3)/$(EQUIV_DB).odb $(3)/1_synth.v
	@echo "$(1): equivalence inputs"
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/synth/reports $(EQUIV_DIR)/$(1)/synth/logs
	STAGE_IN=$(3)/$(EQUIV_DB).odb NETLIST=$(EQUIV_DIR)/$(1)/$(EQUIV_DB).v \
	$(call run_layout,flow/common/write_netlist.tcl,$(EQUIV_DIR)/$(1)/write_netlist.log)
	$(SYNTH) ref --top $(2) $(foreach box,$(SYNTH_BOXES_$(2)),--blackbox $(box)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/ref_findings.txt $$$$(cat $(3)/rtl.f) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -30 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	$(if $(EQUIV_STAGES_$(2)),$(call equiv_stages,$(1),$(2),$(3)))
	python3 tools/equiv_job.py prepare --top $(2) --dir $(EQUIV_DIR)/$(1) --findings $(EQUIV_DIR)/$(1)/ref_findings.txt \
	  --synthesized $(3)/1_synth.v --stamp $(3)/stamps/synth.sha \
	  --placed $(EQUIV_DIR)/$(1)/$(EQUIV_DB).v --lib $(EQUIV_LIBS) --clock $(EQUIV_CLOCKS) \
	  --hold-low $(EQUIV_HOLD_LOW) --remove-port $(EQUIV_CUT_PORTS) \
	  $(if $(EQUIV_CUT_CELLS_$(2)),--remove-cells $(EQUIV_CUT_CELLS_$(2))) \
	  $(if $(EQUIV_SPARES_$(1)),--spare-registers $(EQUIV_SPARES_$(1))) \
	  $(if $(EQUIV_STAGES_$(2)),--hints in/stages --hints-netlist $(EQUIV_DIR)/$(1)/synth/1_synth.v) \
	  --budget $(EQUIV_BUDGET) --threads $(THREADS)

equiv-$(1): equiv_inputs-$(1)
	@echo "$(1): equivalence"
	$(call equiv_run,$(1),rtl layout)
	python3 tools/equiv_job.py verdict --dir $(EQUIV_DIR)/$(1) --jobs rtl layout --summary summary.txt

# Both jobs must reject a copy of their netlist with one gate's pins swapped.
equiv_bad-$(1): equiv_inputs-$(1)
	@echo "$(1): equivalence on spoilt netlists"
	python3 tools/equiv_spoil.py $(EQUIV_DIR)/$(1)/in/synthesized.v $(EQUIV_DIR)/$(1)/in/synthesized_bad.v
	python3 tools/equiv_spoil.py $(EQUIV_DIR)/$(1)/in/placed_cut.v $(EQUIV_DIR)/$(1)/in/placed_bad.v
	$(call equiv_run,$(1),rtl_bad layout_bad)
	python3 tools/equiv_job.py verdict --dir $(EQUIV_DIR)/$(1) --jobs rtl_bad layout_bad --expect 1 --summary summary_bad.txt

.PHONY: equiv_inputs-$(1) equiv-$(1) equiv_bad-$(1)
endef

$(foreach level,bdc_branch kielce_bdc,$(eval $(call equiv_level,$(level),$(level),$(BUILD)/$(level))))
