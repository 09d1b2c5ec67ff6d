# -----------------------------------------------------------------------------
# mutants.mk
# Equivalence proofs of the bench's surviving mutants
# -----------------------------------------------------------------------------

# The proofs run one after another on one thread and take up to two hours,
# so the target stays outside CI like the Murphi models.
.PHONY: mutant-proofs

mutant-proofs:
	MUTANT_PROOF_BUILD=$(BUILD)/mutant_proofs SLIDE_RTL=$(SLIDE_SRC)/rtl bash tests/mutants/prove.sh
