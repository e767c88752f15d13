# FORMAL PROOFS OF THE SURVIVING MUTANTS
# The proofs run one at a time beside the flow, on the cores in FORMAL_CPUS.
FORMAL_CPUS ?= 7-14
MUTPROOF_DIR ?= $(abspath build/mutproof)

.PHONY: mutant-proofs
mutant-proofs:
	FORMAL_CPUS=$(FORMAL_CPUS) MUTPROOF_DIR=$(MUTPROOF_DIR) bash tests/formal/prove.sh $(PROOFS)
