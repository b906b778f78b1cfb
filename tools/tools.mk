# Tool commands of the flow. The Makefile and flow/top.mk use only these names.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
SIM_VERILATE := poppy verilate
EQUIV := eqcheck

# Text of the tools' versions, which goes into every stamp, so that a new
# tool version reruns the stages it touches.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# $(call run_synth,TOP,FILE_LIST,SDC,BLACKBOXES,EXTRA_LIBS,EXTRA_LEFS,OUT_DIR)
# Runs tools/synth.tcl, which writes OUT_DIR/1_synth.v and its reports.
run_synth = env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' \
  SYNTH_EXTRA_LIBS='$(5)' SYNTH_EXTRA_LEFS='$(6)' SYNTH_OUT='$(7)' THREADS='$(THREADS)' \
  $(SYNTH) --run-record $(7)/synth.run.json tools/synth.tcl > $(7)/logs/synth.log 2>&1 \
  || { tail -30 $(7)/logs/synth.log; exit 1; }

# laypnr's own options and commands, which the layout stages take from here
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call run_layout,SCRIPT,LOG), with the stage's settings in the environment
run_layout = $(PNR) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
