# Scan shift simulation of the gate netlists and the four-state reset check.
# The Makefile includes this after tools/tools.mk, KIT and the RTL sources.

include tools/sim.mk

CHECK_TIMEOUT ?= 600
CHECK_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)

# Netlists under test. The placed ones are written from the detailed
# placement; give the final ones with SCAN_NETLIST_LEVEL=$(BUILD)/LEVEL/6_final.v.
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST_bdc_branch ?= $(SCAN_DIR)/bdc_branch/3_3_detail_place.v
SCAN_NETLIST_kielce_bdc ?= $(SCAN_DIR)/kielce_bdc/3_3_detail_place.v
SCAN_CHAINS_bdc_branch := $(BUILD)/bdc_branch/reports/scan_chains.txt
SCAN_CHAINS_kielce_bdc := $(BUILD)/kielce_bdc/reports/scan_chains.txt
# the top's spare flops, which the stitch leaves out
SCAN_SPARES_kielce_bdc := spare_

$(SCAN_DIR)/%/3_3_detail_place.v: $(BUILD)/%/3_3_detail_place.odb
	@mkdir -p $(@D)
	STAGE_IN=$< NETLIST=$@ $(call run_layout,flow/common/write_netlist.tcl,$(@D)/write_netlist.log)

# the final stage writes its netlist beside its database
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;

# the kit's models, named when one is missing
check_models = for model in $(CHECK_MODELS); do \
	  test -f $$model || { echo "missing model $$model"; exit 1; }; done

# $(call scan_files,DIR,NETLISTS,DEFINES)
scan_files = printf '%s\n' +define+FUNCTIONAL $(3) +incdir+$(1) $(CHECK_MODELS) $(2) tb/scan_shift_tb.sv > $(1)/files.f

# $(call scan_run,NAME,DIR,EXPECT), EXPECT empty or --expect-fail with its line
scan_run = python3 scripts/run_check.py --name $(1) --log $(2)/sim.log --timeout $(CHECK_TIMEOUT) \
	  --pass '^SCAN PASS ' --fail '^SCAN FAIL' $(3) -- $(call sim_command,$(2)/files.f,scan_shift_tb,$(SIM_GATE_OPTIONS))

scan_sim-bdc_branch: $(SCAN_NETLIST_bdc_branch)
	@mkdir -p $(SCAN_DIR)/bdc_branch
	@$(call check_models)
	python3 scripts/scan_chains.py --level bdc_branch --chains $(SCAN_CHAINS_bdc_branch) \
	  --netlist $(SCAN_NETLIST_bdc_branch) \
	  --include $(SCAN_DIR)/bdc_branch/scan_flops.svh --table $(SCAN_DIR)/bdc_branch/chains.json
	@$(call scan_files,$(SCAN_DIR)/bdc_branch,$(SCAN_NETLIST_bdc_branch),)
	$(call scan_run,scan_sim-bdc_branch,$(SCAN_DIR)/bdc_branch,)

# The branch is a hard macro in the top's netlist: its own netlist supplies
# the module bdc_branch.
scan_sim-kielce_bdc: $(SCAN_NETLIST_bdc_branch) $(SCAN_NETLIST_kielce_bdc)
	@mkdir -p $(SCAN_DIR)/kielce_bdc
	@$(call check_models)
	python3 scripts/scan_chains.py --level kielce_bdc --chains $(SCAN_CHAINS_kielce_bdc) \
	  --netlist $(SCAN_NETLIST_kielce_bdc) --spares $(SCAN_SPARES_kielce_bdc) --branch-chains $(SCAN_CHAINS_bdc_branch) \
	  --branch-netlist $(SCAN_NETLIST_bdc_branch) \
	  --include $(SCAN_DIR)/kielce_bdc/scan_flops.svh --table $(SCAN_DIR)/kielce_bdc/chains.json
	@$(call scan_files,$(SCAN_DIR)/kielce_bdc,$(SCAN_NETLIST_bdc_branch) $(SCAN_NETLIST_kielce_bdc),+define+SCAN_TOP)
	$(call scan_run,scan_sim-kielce_bdc,$(SCAN_DIR)/kielce_bdc,)

scan_sim: scan_sim-bdc_branch scan_sim-kielce_bdc

# The check must fail on branch netlists with a chain cut, two flops of a chain
# swapped and the reset bypass undone, each with the line that covers it.
scan_sim_bad: $(SCAN_NETLIST_bdc_branch)
	@$(call check_models)
	@for spoil in cut swap leak; do \
	  dir=$(SCAN_DIR)/bad/$$spoil; mkdir -p $$dir; \
	  line=$$(python3 scripts/spoil_scan_netlist.py $$spoil --netlist $(SCAN_NETLIST_bdc_branch) \
	    --chains $(SCAN_CHAINS_bdc_branch) --out $$dir/bdc_branch.v) || exit 1; \
	  python3 scripts/scan_chains.py --level bdc_branch --chains $(SCAN_CHAINS_bdc_branch) \
	    --netlist $$dir/bdc_branch.v --include $$dir/scan_flops.svh --table $$dir/chains.json || exit 1; \
	  $(call scan_files,$$dir,$$dir/bdc_branch.v,); \
	  $(call scan_run,scan_sim_bad-$$spoil,$$dir,--expect-fail "^SCAN FAIL $$line") || exit 1; \
	done

.PHONY: scan_sim scan_sim-bdc_branch scan_sim-kielce_bdc scan_sim_bad

# Four-state reset check of the top's RTL: once from X, then from random
# two-state starts of the whole block, whose output traces must equal the run
# from X. The comparison starts at the second rising edge, because a reset net
# that starts low has no falling edge for the RTL's asynchronous resets.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SEEDS := 1 2 3 4

# $(call xcheck_files,DIR,RTL_LIST)
xcheck_files = printf '%s\n' +define+FUNCTIONAL $$(cat $(2)) $(CHECK_MODELS) tb/xcheck_tb.sv tb/xcheck_trace.sv \
	  > $(1)/files.f

# $(call xcheck_run,NAME,DIR,TRACE,OPTIONS,EXPECT)
xcheck_run = python3 scripts/run_check.py --name $(1) --log $(2)/$(3).log --timeout $(CHECK_TIMEOUT) \
	  --pass '^XCHECK PASS ' --fail '^XCHECK FAIL' $(5) \
	  -- $(call sim_command,$(2)/files.f,xcheck_tb xcheck_trace,+trace=$(2)/$(3).txt $(4))

# $(call xcheck_compare,NAME,DIR,EXPECT)
xcheck_compare = python3 scripts/run_check.py --name $(1) --log $(2)/compare.log --timeout 60 \
	  --pass '^TRACE PASS ' --fail '^TRACE FAIL' $(3) -- python3 scripts/compare_traces.py \
	  --reference $(2)/x.txt $(foreach seed,$(XCHECK_SEEDS),$(2)/random_$(seed).txt)

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(call check_models)
	python3 flow/common/file_list.py $(RTL_SOURCE_kielce_bdc) $(XCHECK_DIR)/rtl.f
	@$(call xcheck_files,$(XCHECK_DIR),$(XCHECK_DIR)/rtl.f)
	$(call xcheck_run,xcheck-x,$(XCHECK_DIR),x,,)
	$(foreach seed,$(XCHECK_SEEDS),$(call xcheck_run,xcheck-random-$(seed),$(XCHECK_DIR),random_$(seed),$(call sim_random_start,$(seed),kielce_bdc),) && ) true
	$(call xcheck_compare,xcheck-traces,$(XCHECK_DIR),)

# The check must fail on a copy of the RTL in which ctl_out_valid has no reset:
# unknown from X, and random starts that disagree.
xcheck_bad:
	@mkdir -p $(XCHECK_DIR)/bad
	@$(call check_models)
	python3 flow/common/file_list.py $(RTL_SOURCE_kielce_bdc) $(XCHECK_DIR)/bad/source.f
	python3 scripts/drop_reset.py --files $(XCHECK_DIR)/bad/source.f --module-file bdc_link_tx.sv \
	  --register ctl_out_valid --out $(XCHECK_DIR)/bad/rtl
	@$(call xcheck_files,$(XCHECK_DIR)/bad,$(XCHECK_DIR)/bad/rtl/rtl.f)
	$(call xcheck_run,xcheck_bad-x,$(XCHECK_DIR)/bad,x,,--expect-fail '^XCHECK FAIL cycle')
	$(foreach seed,$(XCHECK_SEEDS),$(call xcheck_run,xcheck_bad-random-$(seed),$(XCHECK_DIR)/bad,random_$(seed),$(call sim_random_start,$(seed),kielce_bdc),) && ) true
	$(call xcheck_compare,xcheck_bad-traces,$(XCHECK_DIR)/bad,--expect-fail '^TRACE FAIL random starts')

.PHONY: xcheck xcheck_bad

# The system bench must fail a case whose expected file wants no result where
# the block gives one late, and a top whose
# peak search sees the sums one and five registers late (the exact depth and
# the limit of 9 cycles).
BENCH_DIR := $(BUILD)/bench
# The first run in a build folder includes its Verilator build. In CI, with
# four copies building side by side and the other groups beside them, such
# runs took 1,300 to 1,600 s (CI pre-check ci15), while a run alone takes
# under a minute; the time-out leaves about twice that.
BENCH_TIMEOUT ?= 3600

# $(call bench_run,NAME,DIR,EXPECT,RUN_OPTIONS[,BUILD_DIR])
bench_run = python3 scripts/run_check.py --name $(1) --log $(2)/sim.log --timeout $(BENCH_TIMEOUT) \
	  --pass '^BENCH PASS' --fail '^BENCH FAIL' --expect-fail $(3) -- tb/run.sh --build $(if $(5),$(5),$(2)) $(4)

# the result must come later than the 28,000 cycles that the bench used to wait
BENCH_LATE_EXPECT := '^BENCH FAIL result symbol [0-9]+ bits [0-9]+, (2[89]|[3-9][0-9])[0-9]{3} cycles after its last capture, where the case expects no result'

# The spoilt case changes no source, so the run takes bench_more's build.
bench_late_bad: bench_more-workload
	@mkdir -p $(BENCH_DIR)/late_bad
	python3 tb/spoil_case.py --case tests/cases/workload --out $(BENCH_DIR)/late_bad/cases
	$(call bench_run,bench_late_bad,$(BENCH_DIR)/late_bad,$(BENCH_LATE_EXPECT),workload 1 +cases=$(BENCH_DIR)/late_bad/cases,$(BENCH_DIR)/more_build)

BENCH_DEPTH_EXPECT_1 := '^BENCH FAIL profile path: beat 0 of stream 0 reached the peak search after 6 cycles; the combiner.s depth is 5'
BENCH_DEPTH_EXPECT_5 := '^BENCH FAIL profile path: beat 0 of stream 0 has no sum at the peak search within 9 cycles'

# a pattern rule, which make never applies to a phony target
bench_depth_bad-%:
	@mkdir -p $(BENCH_DIR)/depth_bad_$*
	python3 tb/spoil_peak_input.py --stages $* --out $(BENCH_DIR)/depth_bad_$*/rtl/kielce_bdc.sv
	$(call bench_run,bench_depth_bad-$*,$(BENCH_DIR)/depth_bad_$*,$(BENCH_DEPTH_EXPECT_$*),\
	  --rtl $(BENCH_DIR)/depth_bad_$*/rtl/kielce_bdc.sv workload)

bench_depth_bad: bench_depth_bad-1 bench_depth_bad-5

# The same probe must fail when the lanes of the sum reach the peak search in
# reverse order, which changes no timing.
BENCH_SUM_EXPECT := '^BENCH FAIL profile path: beat [0-9]+ of stream 0 sums to .* which no group of weights gives'

bench_sum_bad:
	@mkdir -p $(BENCH_DIR)/sum_bad
	python3 tb/spoil_peak_input.py --reverse-lanes --out $(BENCH_DIR)/sum_bad/rtl/kielce_bdc.sv
	$(call bench_run,bench_sum_bad,$(BENCH_DIR)/sum_bad,$(BENCH_SUM_EXPECT),--rtl $(BENCH_DIR)/sum_bad/rtl/kielce_bdc.sv workload)

# The probe's order check of the weight unit's strobes must fail when every
# pass, not only a sync pass, ends the weight.
BENCH_ORDER_EXPECT := '^BENCH FAIL weight order: branch [0-3]'

bench_order_bad:
	@mkdir -p $(BENCH_DIR)/order_bad/rtl
	sed 's/\.last(pass_done \&\& sync_pass),/.last(pass_done),/' rtl/branch_reference.sv > $(BENCH_DIR)/order_bad/rtl/branch_reference.sv
	! cmp -s rtl/branch_reference.sv $(BENCH_DIR)/order_bad/rtl/branch_reference.sv
	$(call bench_run,bench_order_bad,$(BENCH_DIR)/order_bad,$(BENCH_ORDER_EXPECT),\
	  --rtl $(BENCH_DIR)/order_bad/rtl/branch_reference.sv workload)

.PHONY: bench_late_bad bench_depth_bad bench_sum_bad bench_order_bad

# Every run of both sign-off benches, with their seeds, and those past their
# twelve, with the probe, which reaches inside the design and binds in
# through tb/run.sh only: the profile path and the order of the weight
# unit's strobes. Each must print BENCH PASS. bench_more-RUN runs one with
# the default seed.
BENCH_MORE_RUNS := syncreset pathearly pathlate status_group status_result a321 mute retune burst stale stale4 \
  timeout lategroup abort echo
BENCH_ALL_RUNS = $(shell python3 tb/bench_runs.py designs/bdc_branch.json designs/kielce_bdc.json $(BENCH_MORE_RUNS))

bench_more:
	@for run in $(BENCH_ALL_RUNS); do \
	  mkdir -p $(BENCH_DIR)/more_$$run; \
	  python3 scripts/run_check.py --name bench_more-$$run --log $(BENCH_DIR)/more_$$run/sim.log --timeout $(BENCH_TIMEOUT) \
	    --pass '^BENCH PASS' --fail '^BENCH FAIL' -- tb/run.sh --build $(BENCH_DIR)/more_build \
	    $$(echo $$run | tr : ' ') || exit 1; \
	done

bench_more-%:
	@mkdir -p $(BENCH_DIR)/more_$*
	python3 scripts/run_check.py --name bench_more-$* --log $(BENCH_DIR)/more_$*/sim.log --timeout $(BENCH_TIMEOUT) \
	  --pass '^BENCH PASS' --fail '^BENCH FAIL' -- tb/run.sh --build $(BENCH_DIR)/more_build $*

.PHONY: bench_more

# Spoilt copies of the RTL: tb/spoil_tree.py copies the project into a folder
# of its own and applies patches of tb/spoil/ there, and each run that holds
# a case for a patch must fail on the copy with the line given for it. A
# copy may carry two patches where each is caught in a different run and the
# other run passes on it, which saved a Verilator build when one took seven
# minutes and more.
SPOIL_DIR := $(BENCH_DIR)/spoilt

# $(call spoilt_tree,SET,PATCHES)
spoilt_tree = python3 tb/spoil_tree.py --tree $(SPOIL_DIR)/$(1) $(foreach patch,$(2),--patch tb/spoil/$(patch).patch)

# $(call spoilt_run,NAME,SET,RUN,EXPECT), RUN as NAME or NAME:SEED
spoilt_run = python3 scripts/run_check.py --name $(1) --log $(SPOIL_DIR)/$(2)/$(subst :,_,$(3)).log \
	  --timeout $(BENCH_TIMEOUT) --pass '^BENCH PASS' --fail '^BENCH FAIL' --expect-fail $(4) \
	  -- $(SPOIL_DIR)/$(2)/tb/run.sh --build $(abspath $(SPOIL_DIR)/$(2))/build $(subst :, ,$(3))

# STATUS bits 8 and 9: late alone, cross_result with masked, cross_group
# alone, and reset alone, since both of its runs catch it.
STATUS_SPOIL_SETS := late result group reset
STATUS_SPOIL_SET_late := late
STATUS_SPOIL_SET_result := cross_result masked
STATUS_SPOIL_SET_group := cross_group
STATUS_SPOIL_SET_reset := reset

STATUS_SPOIL_RUNS_late := status_group
STATUS_SPOIL_RUNS_masked := status_result
STATUS_SPOIL_RUNS_reset := status_result status_group
STATUS_SPOIL_RUNS_cross_result := status_group
STATUS_SPOIL_RUNS_cross_group := status_group

STATUS_SPOIL_late_status_group := '^BENCH FAIL status_edge: bit 8 written one cycle after the replacing result: register 00000007 reads 00000303, expected 00000203'
STATUS_SPOIL_masked_status_result := '^BENCH FAIL status_masked: groups without the ready branch that CTRL disables: register 00000007 reads 00000303, expected 00000103'
STATUS_SPOIL_reset_status_result := '^BENCH FAIL status_masked: after a reset with bit 8 set: register 00000007 reads 00000100, expected 00000000'
STATUS_SPOIL_reset_status_group := '^BENCH FAIL status_both: after a reset with both bits set: register 00000007 reads 00000100, expected 00000000'
STATUS_SPOIL_cross_result_status_group := '^BENCH FAIL status_cross: bit 9 written in the cycle of bit 8.s event: register 00000007 reads 00000003, expected 00000103'
STATUS_SPOIL_cross_group_status_group := '^BENCH FAIL status_cross: bit 8 written in the cycle of bit 9.s event: register 00000007 reads 00000004, expected 00000204'

bench_status_spoilt: $(foreach set,$(STATUS_SPOIL_SETS),bench_status_spoilt-$(set))

bench_status_spoilt-%:
	$(call spoilt_tree,status_$*,$(foreach spoil,$(STATUS_SPOIL_SET_$*),status_$(spoil)))
	$(foreach spoil,$(STATUS_SPOIL_SET_$*),$(foreach run,$(STATUS_SPOIL_RUNS_$(spoil)),\
	  $(call spoilt_run,bench_status_spoilt-$(spoil)-$(run),status_$*,$(run),\
	  $(or $(STATUS_SPOIL_$(spoil)_$(run)),$(error bench_status_spoilt: no line given for $(spoil) in $(run)))) && )) true

.PHONY: bench_status_spoilt

# The mends of release 2.2, each undone in a copy of its own or beside
# others that different runs catch: the fall check alone, since every run
# needs the detector; the rule's guards against silence (M > 0 and Z < 64)
# and the bounded time-out together; the start membership alone, since it
# changes when groups of other runs go; the detector's queue and the
# sequencer's search after the last profile together; the repeat rule
# alone, caught by a stream that starts inside a bootstrap; release 2.3's
# silence rule alone, Z < 64 and the repeat terms that count nothing for a
# zero sample undone together. The lockstep's copies each stand alone: a
# lone closing start that replaces every earlier start (lone), a lone start
# dropped while another start holds an enabled member, as in release 2.3
# (ahead), every closing start replacing the earlier ones (separate), and
# every branch streaming on every prof_go (held).
# The PN order and the decoder are caught by their unit benches, which
# build in a few minutes.
MEND_SPOIL_SETS := fall zero member queue repeat silence lone ahead separate held
MEND_SPOIL_SET_fall := fall_check
MEND_SPOIL_SET_zero := zero_rule timeout_limit
MEND_SPOIL_SET_member := membership
MEND_SPOIL_SET_queue := queue rearm
MEND_SPOIL_SET_repeat := repeat_rule
MEND_SPOIL_SET_silence := silence
MEND_SPOIL_SET_lone := false_start
MEND_SPOIL_SET_ahead := false_ahead
MEND_SPOIL_SET_separate := separate_starts
MEND_SPOIL_SET_held := held_profiles

MEND_SPOIL_RUNS_fall_check := a321
MEND_SPOIL_RUNS_zero_rule := mute
MEND_SPOIL_RUNS_timeout_limit := timeout
MEND_SPOIL_RUNS_queue := burst
MEND_SPOIL_RUNS_rearm := stale stale4
MEND_SPOIL_RUNS_membership := stale
MEND_SPOIL_RUNS_repeat_rule := latestart
MEND_SPOIL_RUNS_silence := retune
MEND_SPOIL_RUNS_false_start := falsestart
MEND_SPOIL_RUNS_false_ahead := falseahead
MEND_SPOIL_RUNS_separate_starts := falsestart
MEND_SPOIL_RUNS_held_profiles := ownstarts

MEND_SPOIL_fall_check_a321 := '^BENCH FAIL a321: DET0 reads 0bb5013d between starts -1 \(00000000\) and 0'
MEND_SPOIL_zero_rule_mute := '^BENCH FAIL mute: branch 0 register 2 reads 00050130, expected 00000100 under mask ffffff00'
MEND_SPOIL_timeout_limit_timeout := '^BENCH FAIL profile hold: branch 1 captures a window while its profile of symbol 1, ready for [0-9]+ cycles, waits for its group'
MEND_SPOIL_queue_burst := '^BENCH FAIL burst: DET0 reads 00000000 with the bursts, 01bf015f with even strobes'
MEND_SPOIL_rearm_stale := '^BENCH FAIL stale: register 00000013 reads 000003f7, expected 000003f6 '
MEND_SPOIL_rearm_stale4 := '^BENCH FAIL stale4: DET3 reads 08110153 between starts 0 \(00390155\) and 1'
MEND_SPOIL_membership_stale := '^BENCH FAIL stale: register 00000007 reads 00000002, expected 00000202 '

MEND_SPOIL_silence_retune := '^BENCH FAIL retune: DET0 shows a start at tuner sample [0-9]+, before the sync.s A ends at 14567 \(a start in the silence\)'
MEND_SPOIL_false_start_falsestart := '^BENCH FAIL falsestart: 0 results, expected 3 '
MEND_SPOIL_false_ahead_falseahead := '^BENCH FAIL falseahead: 0 results, expected 3 '
MEND_SPOIL_separate_starts_falsestart := '^BENCH FAIL falsestart: 0 results, expected 3 '
MEND_SPOIL_held_profiles_ownstarts := '^BENCH FAIL result symbol 3 bits 217, expected symbol 1 bits 200 '
MEND_SPOIL_repeat_rule_latestart := '^BENCH FAIL profile path: beat 0 of stream 0 sums to [0-9]+ [0-9]+, which no group of weights gives'
MEND_SPOIL_pn_order_reference := '^BENCH FAIL PN sign: case 6 symbol 0 carrier 2 \(bin 2\) has sign -1, expected 1'
MEND_SPOIL_decoder_decoder := '^BENCH FAIL decoder: SIGNAL_BITS 1 bin 1: bits 000, expected 001'

# Survivors of the branch's mutant draw, each spoilt in branch 0 only as the
# sign-off injects it, in one copy: the sequencer's check for a free
# transform without launch and op_start, the stream state without its symbol
# step, and the found gate of the first-path search without valid_1. Each
# run reaches the logic of its own patch only.
MUTANT_SPOIL_SETS := branch
MUTANT_SPOIL_SET_branch := transform_free stream_symbol found_gate

MUTANT_SPOIL_RUNS_transform_free := abort
MUTANT_SPOIL_RUNS_stream_symbol := lategroup
MUTANT_SPOIL_RUNS_found_gate := echo

MUTANT_SPOIL_transform_free_abort := '^BENCH FAIL abort: after the run start, branch 0 STATE reads 00000100, expected symbol 0 and at work'
MUTANT_SPOIL_stream_symbol_lategroup := '^BENCH FAIL lategroup: after the group, branch 0 STATE reads 00000113, expected symbol 2 and at work'
MUTANT_SPOIL_found_gate_echo := '^BENCH FAIL echo: EST0 reads 0000001d between estimates -1 \(00000000\) and 0'

bench_mutant_spoilt: $(foreach set,$(MUTANT_SPOIL_SETS),bench_mutant_spoilt-$(set))

bench_mutant_spoilt-%:
	$(call spoilt_tree,mutant_$*,$(foreach spoil,$(MUTANT_SPOIL_SET_$*),mutant_$(spoil)))
	$(foreach spoil,$(MUTANT_SPOIL_SET_$*),$(foreach run,$(MUTANT_SPOIL_RUNS_$(spoil)),\
	  $(call spoilt_run,bench_mutant_spoilt-$(spoil)-$(run),mutant_$*,$(run),\
	  $(or $(MUTANT_SPOIL_$(spoil)_$(run)),$(error bench_mutant_spoilt: no line given for $(spoil) in $(run)))) && )) true

.PHONY: bench_mutant_spoilt

bench_mend_spoilt: $(foreach set,$(MEND_SPOIL_SETS),bench_mend_spoilt-$(set)) bench_mend_spoilt-pn_order bench_mend_spoilt-decoder

bench_mend_spoilt-%:
	$(call spoilt_tree,mend_$*,$(foreach spoil,$(MEND_SPOIL_SET_$*),mend_$(spoil)))
	$(foreach spoil,$(MEND_SPOIL_SET_$*),$(foreach run,$(MEND_SPOIL_RUNS_$(spoil)),\
	  $(call spoilt_run,bench_mend_spoilt-$(spoil)-$(run),mend_$*,$(run),\
	  $(or $(MEND_SPOIL_$(spoil)_$(run)),$(error bench_mend_spoilt: no line given for $(spoil) in $(run)))) && )) true
	$(foreach spoil,$(MEND_SPOIL_SET_$*),$(foreach run,$(MEND_SPOIL_MISSES_$(spoil)),\
	  python3 scripts/run_check.py --name bench_mend_spoilt-$(spoil)-$(run)-listed-miss \
	  --log $(SPOIL_DIR)/mend_$*/$(run)_miss.log --timeout $(BENCH_TIMEOUT) --pass '^BENCH PASS' --fail '^BENCH FAIL' \
	  -- $(SPOIL_DIR)/mend_$*/tb/run.sh --build $(abspath $(SPOIL_DIR)/mend_$*)/build $(run) && \
	  echo "bench_mend_spoilt-$(spoil)-$(run): listed miss, the run passes on the copy" && )) true

bench_mend_spoilt-pn_order:
	$(call spoilt_tree,mend_pn_order,mend_pn_order)
	python3 scripts/run_check.py --name bench_mend_spoilt-pn_order-reference --log $(SPOIL_DIR)/mend_pn_order/reference.log \
	  --timeout $(BENCH_TIMEOUT) --pass '^BENCH PASS' --fail '^BENCH FAIL' --expect-fail $(MEND_SPOIL_pn_order_reference) \
	  -- env SEEDS=1 BENCHES=reference_tb FOUR_STATE=no $(SPOIL_DIR)/mend_pn_order/tb/unit/reference_run.sh

bench_mend_spoilt-decoder:
	$(call spoilt_tree,mend_decoder,mend_decoder)
	python3 scripts/run_check.py --name bench_mend_spoilt-decoder-decoder --log $(SPOIL_DIR)/mend_decoder/decoder.log \
	  --timeout $(BENCH_TIMEOUT) --pass '^BENCH PASS' --fail '^BENCH FAIL' --expect-fail $(MEND_SPOIL_decoder_decoder) \
	  -- $(SPOIL_DIR)/mend_decoder/tb/unit/decoder_run.sh

.PHONY: bench_mend_spoilt

# The bench's clock gate model against the kit's latch: at every rising edge
# of every gate, in each run of both sign-off benches and of bench_more, the
# model's enable must equal what the latch holds. The check must catch a copy
# of the model that takes the enable at the falling edge.
GATE_CHECK_DIR := $(BENCH_DIR)/gate_check
GATE_CHECK_RUNS = $(BENCH_ALL_RUNS)
GATE_CHECK_FAIL := '^BENCH FAIL|clock gate .*: enable'

bench_gate_check:
	@mkdir -p $(GATE_CHECK_DIR)
	@for run in $(GATE_CHECK_RUNS); do \
	  python3 scripts/run_check.py --name bench_gate_check-$$run --log $(GATE_CHECK_DIR)/$$run.log --timeout $(BENCH_TIMEOUT) \
	    --pass '^BENCH PASS' --fail $(GATE_CHECK_FAIL) -- tb/run.sh --build $(GATE_CHECK_DIR)/build --gate-check \
	    $$(echo $$run | tr : ' ') || exit 1; \
	done

bench_gate_check_bad:
	@mkdir -p $(GATE_CHECK_DIR)/bad
	python3 tb/spoil_gate_model.py --out $(GATE_CHECK_DIR)/bad/sg13g2_slgcp_1.sv
	python3 scripts/run_check.py --name bench_gate_check_bad --log $(GATE_CHECK_DIR)/bad/sim.log --timeout $(BENCH_TIMEOUT) \
	  --pass '^BENCH PASS' --expect-fail 'clock gate .*: enable [01] at the rising edge, the latch holds [01]' \
	  -- tb/run.sh --build $(GATE_CHECK_DIR)/bad --gate-check --gate-model $(GATE_CHECK_DIR)/bad/sg13g2_slgcp_1.sv workload

.PHONY: bench_gate_check bench_gate_check_bad
