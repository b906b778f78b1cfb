# Measurements across the levels, included at the end of the Makefile

PENDING := signoff/pending
MEAS_LEVELS := bdc_branch kielce_bdc
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_CLOCKS ?= propagated
HOLD_BUFFER_PATTERN ?= hold[0-9]+
HOLD_BUFFER_LIST ?=
# spare cells count apart from the function's cells
SPARE_PREFIX := spare_

# Inputs. MEAS_INPUT=final takes the finished levels and fails while a file is
# missing. MEAS_INPUT=standin takes stand-ins made by meas_standin_inputs from
# the databases of MEAS_STANDIN_STAGE (detail_place, or cts once the tree is
# built), for testing the scripts only.
MEAS_INPUT ?= final
MEAS_STANDIN_STAGE ?= detail_place
# utilization after scan insertion, with the placed and post-tree figures beside it
UTIL_DEF_bdc_branch ?= $(BUILD)/bdc_branch/2_2_scan_swap.def
UTIL_DEF_kielce_bdc ?= $(BUILD)/kielce_bdc/2_2_scan_swap.def
UTIL_BESIDE = placed=$(BUILD)/$(1)/3_3_detail_place.def tree=$(BUILD)/$(1)/4_1_cts.def

ifeq ($(MEAS_INPUT),standin)
STANDIN_DB := $(DB_$(MEAS_STANDIN_STAGE))
MEAS_SOURCE := stand-ins from $(STANDIN_DB) with the placement estimate for parasitics
FLAT := $(BUILD)/flat_standin_$(MEAS_STANDIN_STAGE)
BUDGET_SDC ?= $(FLAT)/bdc_branch_budgets.sdc
BUDGET_TOML ?= $(FLAT)/bdc_branch_budgets.toml
STANDIN_bdc_branch := $(BUILD)/bdc_branch/meas_standin
STANDIN_kielce_bdc := $(BUILD)/kielce_bdc/meas_standin
NETLIST_bdc_branch ?= $(STANDIN_bdc_branch)/$(STANDIN_DB).v
NETLIST_kielce_bdc ?= $(STANDIN_kielce_bdc)/$(STANDIN_DB).v
# one estimate serves both corners: it holds wire values only
SPEF_bdc_branch_slow ?= $(STANDIN_bdc_branch)/$(STANDIN_DB).placement_estimate.spef
SPEF_bdc_branch_fast ?= $(STANDIN_bdc_branch)/$(STANDIN_DB).placement_estimate.spef
SPEF_kielce_bdc_slow ?= $(STANDIN_kielce_bdc)/$(STANDIN_DB).placement_estimate.spef
SPEF_kielce_bdc_fast ?= $(STANDIN_kielce_bdc)/$(STANDIN_DB).placement_estimate.spef
LAYOUT_DEF_bdc_branch ?= $(BUILD)/bdc_branch/$(STANDIN_DB).def
LAYOUT_DEF_kielce_bdc ?= $(BUILD)/kielce_bdc/$(STANDIN_DB).def
CROSSING_DEF ?= $(BUILD)/bdc_branch/$(STANDIN_DB).def
CROSSING_GUIDES ?= $(STANDIN_bdc_branch)/$(STANDIN_DB).test_route.guide
else
MEAS_SOURCE := the final netlists and extracted parasitics
FLAT := $(BUILD)/flat
BUDGET_SDC ?= $(FLAT)/bdc_branch_budgets.sdc
BUDGET_TOML ?= $(FLAT)/bdc_branch_budgets.toml
NETLIST_bdc_branch ?= $(BUILD)/bdc_branch/6_final.v
NETLIST_kielce_bdc ?= $(BUILD)/kielce_bdc/6_final.v
SPEF_bdc_branch_slow ?= $(BUILD)/bdc_branch/6_final_slow.spef
SPEF_bdc_branch_fast ?= $(BUILD)/bdc_branch/6_final_fast.spef
SPEF_kielce_bdc_slow ?= $(BUILD)/kielce_bdc/6_final_slow.spef
SPEF_kielce_bdc_fast ?= $(BUILD)/kielce_bdc/6_final_fast.spef
LAYOUT_DEF_bdc_branch ?= $(BUILD)/bdc_branch/6_final.def
LAYOUT_DEF_kielce_bdc ?= $(BUILD)/kielce_bdc/6_final.def
CROSSING_DB ?= $(BUILD)/bdc_branch/5_1_global_route.odb
CROSSING_DEF ?= $(BUILD)/bdc_branch/5_1_global_route.def
CROSSING_GUIDES ?= $(BUILD)/bdc_branch/reports/5_1_global_route.guide
endif

# $(call need_files,FILES): stop with the names of the missing ones
need_files = @missing=""; for file in $(1); do [ -f $$file ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "missing input (MEAS_INPUT=$(MEAS_INPUT)):$$missing"; exit 1; fi

# $(call judge,COMMAND,REPORT): run a check into its report, show it, keep its status
judge = $(1) > $(2); status=$$?; cat $(2); exit $$status

# Stand-ins: the netlist, a SPEF of the placement estimate and, for the branch,
# the guides of a global route of its own. Like the final files they are taken
# as built, so build the levels to MEAS_STANDIN_STAGE first.
STANDIN_VIEW_kielce_bdc := $(BRANCH_LIB_slow)
define standin_inputs
$(STANDIN_$(1))/$(STANDIN_DB).sha: FORCE
	$$(call need_files,$(BUILD)/$(1)/$(STANDIN_DB).odb $(STANDIN_VIEW_$(1)))
	@$(STAMP) $$@ --text "$(TOOL_VERSIONS)" $(BUILD)/$(1)/$(STANDIN_DB).odb $(STANDIN_VIEW_$(1)) scripts/standin_inputs.tcl

$(STANDIN_$(1))/$(STANDIN_DB).v: $(STANDIN_$(1))/$(STANDIN_DB).sha
	STAGE_IN=$(BUILD)/$(1)/$(STANDIN_DB).odb NETLIST=$$@ SPEF=$(STANDIN_$(1))/$(STANDIN_DB).placement_estimate.spef \
	  $(if $(filter bdc_branch,$(1)),GUIDES=$(STANDIN_$(1))/$(STANDIN_DB).test_route.guide) \
	  LIB_FILES='$(LIB_FILES_slow) $(STANDIN_VIEW_$(1))' RC_FILE=$(RC_FILE) THREADS=$(THREADS) \
	  $(call run_layout,scripts/standin_inputs.tcl,$(STANDIN_$(1))/$(STANDIN_DB).log)

$(STANDIN_$(1))/$(STANDIN_DB).placement_estimate.spef $(if $(filter bdc_branch,$(1)),$(STANDIN_$(1))/$(STANDIN_DB).test_route.guide): \
  $(STANDIN_$(1))/$(STANDIN_DB).v
endef

ifeq ($(MEAS_INPUT),standin)
$(foreach level,$(MEAS_LEVELS),$(eval $(call standin_inputs,$(level))))
meas_standin_inputs: $(foreach level,$(MEAS_LEVELS),$(STANDIN_$(level))/$(STANDIN_DB).v)
else
meas_standin_inputs:
	$(MAKE) MEAS_INPUT=standin meas_standin_inputs
endif
.PHONY: meas_standin_inputs

# Flat timing: one session a mode and corner, rerun when an input's content changes
define flat_session
FLAT_INPUTS_$(1)_$(2) := $(NETLIST_kielce_bdc) $(NETLIST_bdc_branch) $(SPEF_kielce_bdc_$(2)) $(SPEF_bdc_branch_$(2))

$(FLAT)/stamps/$(1)_$(2).sha: FORCE $(if $(filter standin,$(MEAS_INPUT)),$$(FLAT_INPUTS_$(1)_$(2)))
	$$(call need_files,$$(FLAT_INPUTS_$(1)_$(2)))
	@$(STAMP) $$@ --text "$(TOOL_VERSIONS)" --text "$(LIB_FILES_$(2)) $(FLAT_CLOCKS)" $$(FLAT_INPUTS_$(1)_$(2)) \
	  scripts/flat_timing.tcl constraints/kielce_bdc_$(1).sdc constraints/kielce_bdc_ports.sdc

$(FLAT)/$(1)_$(2).summary: $(FLAT)/stamps/$(1)_$(2).sha
	@echo "flat timing: $(1) at $(2)"
	@mkdir -p $(FLAT)/logs
	rm -f $(FLAT)/$(1)_$(2).*
	CORNER=$(2) MODE=$(1) CLOCKS=$(FLAT_CLOCKS) LIB_FILES='$(LIB_FILES_$(2))' \
	  TOP_NETLIST=$(NETLIST_kielce_bdc) BRANCH_NETLIST=$(NETLIST_bdc_branch) \
	  TOP_SPEF=$(SPEF_kielce_bdc_$(2)) BRANCH_SPEF=$(SPEF_bdc_branch_$(2)) \
	  SDC=constraints/kielce_bdc_$(1).sdc OUT=$(FLAT)/$(1)_$(2) THREADS=$(THREADS) \
	  /usr/bin/time -f "flat $(1) $(2): %e s, %M kB" -a -o $(FLAT)/logs/run_times.txt \
	  $(call run_layout,scripts/flat_timing.tcl,$(FLAT)/logs/$(1)_$(2).log)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).summary))

flat_timing: $(FLAT_SESSIONS)
	@$(call judge,python3 scripts/flat_timing.py --dir $(FLAT) --pending $(PENDING),$(FLAT)/flat_timing.txt)

clock_arrival: $(FLAT)/func_slow.summary
	@$(call judge,python3 scripts/clock_arrival.py --session $(FLAT)/func_slow --report $(FLAT)/clock_arrival.rpt \
	  --pending $(PENDING),$(FLAT)/clock_arrival.txt)

# Margins for later changes at the top (the plan's port budget section): -min
# keeps the clock plan's reserve of 0.23 ns, and -max adds to it the largest
# move of a group's latest arrival between two layouts of the top, 1.45 ns. The
# top does not register bit 15 of det_metric, which the branch holds at 0, nor
# the top three bits of each 20-bit profile part, which repeat the sign of its
# 17 bits, so those bits have no path.
BUDGET_EARLY_MARGIN := 0.23
BUDGET_LATE_MARGIN := 1.68
BUDGET_UNLOADED := det_metric[15] $(foreach part,0 1 2 3,$(foreach bit,17 18 19,prof_data[$(shell echo $$(($(part) * 20 + $(bit))))]))

budgets: $(FLAT)/func_slow.summary $(FLAT)/func_fast.summary
	@$(call judge,python3 scripts/port_budgets.py --sessions $(FLAT)/func_slow $(FLAT)/func_fast \
	  --sdc $(BUDGET_SDC) --toml $(BUDGET_TOML) --late-margin $(BUDGET_LATE_MARGIN) --early-margin $(BUDGET_EARLY_MARGIN) --unloaded '$(BUDGET_UNLOADED)' \
	  --built constraints/bdc_branch_budgets.sdc \
	  --table $(FLAT)/port_budgets.rpt --source '$(MEAS_SOURCE)' --pending $(PENDING),$(FLAT)/port_budgets.txt)

# The derived budgets into the branch's constraints and sign-off entries, by
# hand once the top is laid out: the branch is then built against them.
budgets_update: $(FLAT)/func_slow.summary $(FLAT)/func_fast.summary
	python3 scripts/port_budgets.py --sessions $(FLAT)/func_slow $(FLAT)/func_fast \
	  --sdc $(BUDGET_SDC) --toml $(BUDGET_TOML) --late-margin $(BUDGET_LATE_MARGIN) --early-margin $(BUDGET_EARLY_MARGIN) --unloaded '$(BUDGET_UNLOADED)' \
	  --table $(FLAT)/port_budgets.rpt --source '$(MEAS_SOURCE)' > $(FLAT)/port_budgets_update.txt
	cp $(BUDGET_SDC) constraints/bdc_branch_budgets.sdc
	cp $(BUDGET_TOML) signoff/bdc_branch_budgets.toml

hold_buffers:
	$(call need_files,$(LAYOUT_DEF_bdc_branch) $(LAYOUT_DEF_kielce_bdc))
	@mkdir -p $(FLAT)
	@$(call judge,python3 scripts/hold_buffers.py --branch-def $(LAYOUT_DEF_bdc_branch) --top-def $(LAYOUT_DEF_kielce_bdc) \
	  --lef $(LEF_FILES_kielce_bdc) --pattern '$(HOLD_BUFFER_PATTERN)' $(if $(HOLD_BUFFER_LIST),--list $(HOLD_BUFFER_LIST)) \
	  --spares $(SPARE_PREFIX) --pending $(PENDING),$(FLAT)/hold_buffers.txt)

define utilization
utilization-$(1):
	$$(call need_files,$(UTIL_DEF_$(1)))
	@$$(call judge,python3 scripts/utilization.py --level $(1) --def $(UTIL_DEF_$(1)) --lef $(LEF_FILES_$(1)) \
	  $$(foreach item,$$(call UTIL_BESIDE,$(1)),--beside $$(item)) \
	  --spares $(SPARE_PREFIX) --pending $(PENDING),$(BUILD)/$(1)/reports/utilization.txt)
endef
$(foreach level,$(MEAS_LEVELS),$(eval $(call utilization,$(level))))

# The guides of the branch's global route, written again when its database changes
ifneq ($(MEAS_INPUT),standin)
$(BUILD)/bdc_branch/stamps/meas_guides.sha: FORCE
	$(call need_files,$(CROSSING_DB))
	@$(STAMP) $@ $(CROSSING_DB) scripts/route_guides.tcl

$(CROSSING_GUIDES): $(BUILD)/bdc_branch/stamps/meas_guides.sha
	STAGE_IN=$(CROSSING_DB) GUIDES=$@ $(call run_layout,scripts/route_guides.tcl,$(BUILD)/bdc_branch/logs/route_guides.log)
endif

sram_crossings: $(CROSSING_GUIDES)
	$(call need_files,$(CROSSING_DEF))
	@$(call judge,python3 scripts/sram_crossings.py --def $(CROSSING_DEF) --lef $(LEF_FILES_bdc_branch) \
	  --guides $(CROSSING_GUIDES) --settings flow/branch/settings.tcl --pending $(PENDING),$(BUILD)/bdc_branch/reports/sram_crossings.txt)

measure: flat_timing clock_arrival hold_buffers utilization-bdc_branch utilization-kielce_bdc sram_crossings budgets

.PHONY: flat_timing clock_arrival budgets budgets_update hold_buffers sram_crossings measure \
  $(foreach level,$(MEAS_LEVELS),utilization-$(level))

# Each check must fail on a spoilt copy of its input, on the line that covers
# the spoilt item: $(call expect_fail,COMMAND,REPORT,STATUS,PATTERN)
expect_fail = $(1) > $(2); status=$$?; cat $(2); \
  if [ $$status -ne $(3) ] || ! grep -q "$(4)" $(2); then echo "missed the spoilt input ($(2))"; exit 1; fi

MEAS_BAD := $(FLAT)/bad

flat_timing_bad: $(FLAT_SESSIONS)
	@rm -rf $(MEAS_BAD)/flat && mkdir -p $(MEAS_BAD)/flat
	@cp $(FLAT)/*_*.summary $(FLAT)/*_*.ports $(FLAT)/*_*.worst $(MEAS_BAD)/flat/
	@python3 scripts/measure_spoil.py slack $(FLAT)/func_slow.summary $(MEAS_BAD)/flat/func_slow.summary
	@$(call expect_fail,python3 scripts/flat_timing.py --dir $(MEAS_BAD)/flat,$(MEAS_BAD)/flat_slack.txt,1,^FAIL setup func slow: WNS -9.876)
	@cp $(FLAT)/func_slow.summary $(MEAS_BAD)/flat/
	@python3 scripts/measure_spoil.py cut-json $(FLAT)/func_fast.ports $(MEAS_BAD)/flat/func_fast.ports
	@$(call expect_fail,python3 scripts/flat_timing.py --dir $(MEAS_BAD)/flat,$(MEAS_BAD)/flat_cut.txt,2,^ERROR flat timing: .*cannot read the path)

clock_arrival_bad: $(FLAT)/func_slow.summary
	@rm -rf $(MEAS_BAD)/arrival && mkdir -p $(MEAS_BAD)/arrival
	@cp $(FLAT)/func_slow.summary $(MEAS_BAD)/arrival/
	@python3 scripts/measure_spoil.py late-sram $(FLAT)/func_slow.arrivals $(MEAS_BAD)/arrival/func_slow.arrivals
	@$(call expect_fail,python3 scripts/clock_arrival.py --session $(MEAS_BAD)/arrival/func_slow \
	  --report $(MEAS_BAD)/arrival/clock_arrival.rpt,$(MEAS_BAD)/arrival.txt,1,^FAIL clock insertion: 987.654 ns)

budgets_bad: $(FLAT)/func_slow.summary $(FLAT)/func_fast.summary
	@rm -rf $(MEAS_BAD)/budgets && mkdir -p $(MEAS_BAD)/budgets
	@cp $(FLAT)/func_slow.summary $(FLAT)/func_slow.arrivals $(FLAT)/func_fast.summary $(FLAT)/func_fast.arrivals $(MEAS_BAD)/budgets/
	@for corner in slow fast; do \
	  python3 scripts/measure_spoil.py unclock-port $(FLAT)/func_$$corner.ports $(MEAS_BAD)/budgets/func_$$corner.ports || exit 1; done
	@$(call expect_fail,python3 scripts/port_budgets.py --sessions $(MEAS_BAD)/budgets/func_slow $(MEAS_BAD)/budgets/func_fast \
	  --sdc $(MEAS_BAD)/budgets/budgets.sdc --toml $(MEAS_BAD)/budgets/budgets.toml --late-margin $(BUDGET_LATE_MARGIN) --early-margin $(BUDGET_EARLY_MARGIN) \
	  --unloaded '$(BUDGET_UNLOADED)' --table $(MEAS_BAD)/budgets/budgets.rpt,$(MEAS_BAD)/budgets.txt,2,^ERROR port budgets: .*without a timed path, such as .*win_load)
	@sed 's/^\(set_input_delay {\*}$$outside -max\) [0-9.]* \(\[get_ports cfg_valid\]\)$$/\1 0.00 \2/' \
	  constraints/bdc_branch_budgets.sdc > $(MEAS_BAD)/budgets/built.sdc
	@$(call expect_fail,python3 scripts/port_budgets.py --sessions $(FLAT)/func_slow $(FLAT)/func_fast \
	  --sdc $(MEAS_BAD)/budgets/budgets.sdc --toml $(MEAS_BAD)/budgets/budgets.toml --late-margin $(BUDGET_LATE_MARGIN) --early-margin $(BUDGET_EARLY_MARGIN) \
	  --unloaded '$(BUDGET_UNLOADED)' --built $(MEAS_BAD)/budgets/built.sdc --table $(MEAS_BAD)/budgets/budgets.rpt,$(MEAS_BAD)/budgets_built.txt,1,^FAIL built budgets: .*cfg_valid -max 0.00)

hold_buffers_bad:
	$(call need_files,$(LAYOUT_DEF_bdc_branch) $(LAYOUT_DEF_kielce_bdc))
	@mkdir -p $(MEAS_BAD)
	@python3 scripts/measure_spoil.py hold $(LAYOUT_DEF_kielce_bdc) $(MEAS_BAD)/top_hold.def
	@$(call expect_fail,python3 scripts/hold_buffers.py --branch-def $(LAYOUT_DEF_bdc_branch) --top-def $(MEAS_BAD)/top_hold.def \
	  --lef $(LEF_FILES_kielce_bdc) --pattern '$(HOLD_BUFFER_PATTERN)' --spares $(SPARE_PREFIX),$(MEAS_BAD)/hold_buffers.txt,1,^FAIL hold buffer area:)

utilization_bad:
	$(call need_files,$(UTIL_DEF_kielce_bdc))
	@mkdir -p $(MEAS_BAD)
	@python3 scripts/measure_spoil.py crowd $(UTIL_DEF_kielce_bdc) $(MEAS_BAD)/top_crowded.def
	@$(call expect_fail,python3 scripts/utilization.py --level kielce_bdc --def $(MEAS_BAD)/top_crowded.def \
	  --lef $(LEF_FILES_kielce_bdc) --spares $(SPARE_PREFIX),$(MEAS_BAD)/utilization.txt,1,^FAIL utilization kielce_bdc:)

sram_crossings_bad: $(CROSSING_GUIDES)
	@mkdir -p $(MEAS_BAD)
	@python3 scripts/measure_spoil.py crossing $(CROSSING_GUIDES) $(MEAS_BAD)/crossing.guide --def $(CROSSING_DEF) \
	  --lef $(LEF_FILES_bdc_branch)
	@$(call expect_fail,python3 scripts/sram_crossings.py --def $(CROSSING_DEF) --lef $(LEF_FILES_bdc_branch) \
	  --guides $(MEAS_BAD)/crossing.guide --settings flow/branch/settings.tcl,$(MEAS_BAD)/crossings.txt,1,^FAIL crossings ring 0:)

measure_bad: flat_timing_bad clock_arrival_bad budgets_bad hold_buffers_bad utilization_bad sram_crossings_bad

.PHONY: flat_timing_bad clock_arrival_bad budgets_bad hold_buffers_bad utilization_bad sram_crossings_bad measure_bad

# Hand-off check: the views in HANDOFF_CHECK_DIR read in a fresh session for
# each corner, once under a stand-in chip from the top's LEF and Liberty, and
# once as the top's netlist with the branch's views and the top's SPEF. It
# stops on a missing view or a link error, and prints the slack at the ports.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check
HANDOFF_CHECK_VIEWS := $(foreach level,bdc_branch kielce_bdc,$(addprefix $(HANDOFF_CHECK_DIR)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc _ports.sdc))

define handoff_session
	HANDOFF_VIEW=$(2) CORNER=$(1) HANDOFF_DIR=$(HANDOFF_CHECK_DIR) OUT=$(HANDOFF_CHECK_OUT) \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS='$(SRAM_LEFS)' LIB_FILES='$(LIB_FILES_$(1))' THREADS=$(THREADS) \
	  $(call run_layout,scripts/handoff_load.tcl,$(HANDOFF_CHECK_OUT)/$(1)_$(2).log)

endef

handoff_check:
	@missing=""; for file in $(HANDOFF_CHECK_VIEWS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "handoff_check: missing view$$missing"; exit 1; fi
	@mkdir -p $(HANDOFF_CHECK_OUT)
	$(foreach corner,$(CORNERS),$(foreach view,abstract netlist,$(call handoff_session,$(corner),$(view))))
	@cat $(foreach corner,$(CORNERS),$(foreach view,abstract netlist,$(HANDOFF_CHECK_OUT)/$(corner)_$(view).log)) \
	  | grep '^handoff_check ' > $(HANDOFF_CHECK_OUT)/summary.txt; cat $(HANDOFF_CHECK_OUT)/summary.txt

.PHONY: handoff_check
