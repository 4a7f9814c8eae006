# units of the working tree proved equal at their ports to release 1.1, from reset (RELEASE_UNITS picks some)
RELEASE := a6c092d
RELEASE_EQUAL_LISTS := $(sort $(wildcard tests/release_equal/*.txt))
PROOF_BUDGET_S ?= 1800

.PHONY: release-equal
release-equal:
	mkdir -p $(BUILD)/release_equal
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_THREADS=$(SYNTH_THREADS) EQCHECK_THREADS=$(EQCHECK_THREADS) SLOW_LIB=$(SLOW_LIB) \
		PROOF_BUDGET_S=$(PROOF_BUDGET_S) RELEASE=$(RELEASE) RELEASE_EQUAL_OUT=$(BUILD)/release_equal RELEASE_EQUAL_UNITS="$(RELEASE_UNITS)" \
		bash tools/release_equal.sh $(RELEASE_EQUAL_LISTS) 2>&1 | tee $(BUILD)/release_equal/results.txt
