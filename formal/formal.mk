# Formal proofs

FORMAL_BUILD ?= build/formal

.PHONY: formal-range

# Prove the row term range
formal-range:
	bash formal/run_range.sh $(FORMAL_BUILD)
include formal/lp_equiv.mk
