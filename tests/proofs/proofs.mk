# Proofs of the surviving mutants

PROOF_DIR = build/proofs
PROOF_CASES = march-start window-contract window-exists sp-window-contract sp-window-exists
PROOF_BAD_CASES = march-sampled window-target window-free window-closed

.PHONY: proof-mutants proof-mutants-fails

proof-mutants:
	python3 tests/proofs/prove_mutants.py --out $(PROOF_DIR) $(PROOF_CASES)

# Show that the proofs find counterexamples on bad inputs
proof-mutants-fails:
	@echo "proof-mutants-fails: expecting a counterexample for each of $(PROOF_BAD_CASES)"
	python3 tests/proofs/prove_mutants.py --out $(PROOF_DIR)/bad --expect fail $(PROOF_BAD_CASES)
	@echo "proof-mutants-fails: PASS, every bad input ended in a counterexample"
