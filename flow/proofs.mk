# Proofs that the mutants surviving sign-off change no output

MUTANT_PROOFS := mutant_05 mutant_25 mutant_99

# Observable changes of the same signals, each of which must fail its proof
# with a difference found, not with an error
MUTANT_PROOF_CASES := mutant_05:const0 mutant_25:inv mutant_99:const0

.PHONY: mutant-proofs mutant-proofs-case

mutant-proofs:
	@for proof in $(MUTANT_PROOFS); do \
		sh tests/formal/run_proof.sh $$proof || exit 1; \
	done

mutant-proofs-case:
	@for case in $(MUTANT_PROOF_CASES); do \
		proof=$${case%%:*}; mode=$${case##*:}; \
		if MUTANT_MODE=$$mode sh tests/formal/run_proof.sh $$proof; then \
			echo "$$proof proved an observable mutant ($$mode)"; exit 1; \
		fi; \
		if ! grep -q -e 'FAIL!' -e 'asserted in frame' build/formal/$$proof.$$mode.log; then \
			echo "$$proof found no difference for $$mode"; exit 1; \
		fi; \
	done
	@echo "every observable case failed its proof as expected"
