# Equivalence proofs of the surviving mutants of tb/survivors/: each mutated
# copy of the RTL is synthesized and proved against the RTL after reset.
# The Makefile includes this after tools/equiv.mk.

# One proof at a time on eight threads, whatever THREADS the rest of the
# build takes. The checker's search changes with its thread count: three
# side by side at two threads each left mutant 7 without an answer, which
# six threads prove in under a minute, and mutant 28 found no answer at
# six threads or fewer, against 93 s at eight.
SURVIVOR_DIR := $(BUILD)/survivors
SURVIVOR_TABLE := tb/survivors/survivors.toml
SURVIVOR_JOBS ?= 1
SURVIVOR_THREADS ?= 8

survivor_proofs:
	rm -rf $(SURVIVOR_DIR)
	mkdir -p $(SURVIVOR_DIR)
	python3 tools/survivor_proofs.py --table $(SURVIVOR_TABLE) --out $(SURVIVOR_DIR) \
	  --synth '$(SYNTH)' --equiv '$(EQUIV)' --lib $(EQUIV_LIBS) \
	  --jobs $(SURVIVOR_JOBS) --threads $(SURVIVOR_THREADS) $(if $(SURVIVORS),--only $(SURVIVORS))

.PHONY: survivor_proofs
