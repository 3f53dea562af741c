# Release 1.3 module equivalence proofs

LP_EQUIV_BUILD ?= build/formal_lp

.PHONY: formal-lp-equiv formal-lp-equiv-broken

# Prove each changed module of release 1.3 equal to its 1.1 form
formal-lp-equiv:
	bash formal/run_lp_equiv.sh $(LP_EQUIV_BUILD) prove

# Break one gate enable per module and see each proof fail
formal-lp-equiv-broken:
	bash formal/run_lp_equiv.sh $(LP_EQUIV_BUILD) broken
