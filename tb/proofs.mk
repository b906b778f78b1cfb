# Survivor proofs with the open tools (Yosys, SymbiYosys, Yices, ABC). Each
# job proves a mutant of tb/survivors/ equal to the RTL at its unit, and each
# has a spoilt twin in tb/proofs/spoilt/ that must fail.

PROOF_DIR := $(BUILD)/proofs
PROOF_BUDGET ?= 900

SURVIVOR_PROOFS := top_96 top_100 top_109 branch_27 branch_94 branch_102 load_idle weight_order pass_order branch_8 branch_99
SURVIVOR_SPOILT := $(addsuffix _spoilt,$(SURVIVOR_PROOFS))

# tried without an answer, see tb/README.rst
SURVIVOR_OPEN := top_9 weight_sequence weight_sequence_branch

.PHONY: survivor_proofs_open survivor_proofs_tries
survivor_proofs_open:
	@mkdir -p $(PROOF_DIR)
	python3 tb/proofs/survivor_proof.py --out $(abspath $(PROOF_DIR)) --budget $(PROOF_BUDGET) \
	  $(SURVIVOR_PROOFS) $(SURVIVOR_SPOILT)
	rm -rf $(PROOF_DIR)/product_bound
	cd tb/proofs && sby -f -d $(abspath $(PROOF_DIR))/product_bound/bound product_bound.sby bound
	cd tb/proofs && sby -f -d $(abspath $(PROOF_DIR))/product_bound/spoilt product_bound.sby spoilt

survivor_proofs_tries:
	@mkdir -p $(PROOF_DIR)
	-python3 tb/proofs/survivor_proof.py --out $(abspath $(PROOF_DIR)) --budget 600 $(SURVIVOR_OPEN)
	python3 tb/proofs/survivor_proof.py --out $(abspath $(PROOF_DIR)) weight_sequence_branch_spoilt
