# surviving mutants proved equal to the RTL, and caught ones refuted
.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(BUILD)/mutant_proofs
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_THREADS=$(SYNTH_THREADS) EQCHECK_THREADS=$(EQCHECK_THREADS) SLOW_LIB=$(SLOW_LIB) \
		bash tools/mutant_proofs.sh $(MUTANT_CASES) 2>&1 | tee $(BUILD)/mutant_proofs/results.txt
