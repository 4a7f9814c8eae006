root := $(abspath ../../..)
build ?= $(root)/build/unit_timing
cases := $(sort $(wildcard $(root)/tests/cases/branch_*))
sources := $(root)/rtl/branch/branch_timing.v $(root)/rtl/branch/branch_interp.v
bench := interp_timing_tb.sv

include $(root)/tools/tools.mk

.PHONY: all lags_52 simulator four_state clean

# each case runs twice: from reset, and with a reset in mid-traffic after 3,001 cycles
all: $(build)/obj/Vinterp_timing_tb
	@passed=0; failed=0; \
	for dir in $(cases); do \
	    for restart in 0 3001; do \
	        log=$(build)/$$(basename $$dir)_$$restart.log; \
	        $(build)/obj/Vinterp_timing_tb +case=$$dir +restart=$$restart > $$log 2>&1; \
	        if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); \
	            echo "$$(basename $$dir) restart $$restart:"; grep "BENCH FAIL" $$log | head -5; tail -n 1 $$log; \
	        fi; \
	        grep "compared" $$log | sed "s|^|$$(basename $$dir) restart $$restart: |"; \
	    done; \
	done; \
	if [ -z "$(cases)" ]; then failed=1; echo "no case in tests/cases"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LAGS = 52 on the model's cases with the mid-point lanes, slips included
lag_cases := $(build)/lag_cases

lags_52: $(build)/obj_52/Vinterp_timing_tb
	@python3 $(root)/tests/unit/correlator/lag_cases.py --output $(lag_cases) > $(build)/lag_cases.log || (tail -5 $(build)/lag_cases.log; false)
	@passed=0; failed=0; \
	for dir in $$(ls -d $(lag_cases)/branch_* $(lag_cases)/timing_*); do \
	    log=$(build)/$$(basename $$dir)_52.log; \
	    $(build)/obj_52/Vinterp_timing_tb +case=$$dir +restart=3001 > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "$$(basename $$dir):"; grep "BENCH FAIL" $$log | head -5; tail -n 1 $$log; \
	    fi; \
	    grep "slip flag\|compared" $$log | sed "s|^|$$(basename $$dir) LAGS 52: |"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(build)/obj_52/Vinterp_timing_tb: $(bench) $(sources)
	mkdir -p $(build)
	verilator --binary --timing -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module interp_timing_tb -GLAGS=52 \
	    -Mdir $(build)/obj_52 $(abspath $(bench)) $(sources) > $(build)/verilator_52.log 2>&1 || (tail -20 $(build)/verilator_52.log; false)

simulator: $(build)/obj/Vinterp_timing_tb

$(build)/obj/Vinterp_timing_tb: $(bench) $(sources)
	mkdir -p $(build)
	verilator --binary --timing -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module interp_timing_tb \
	    -Mdir $(build)/obj $(abspath $(bench)) $(sources) > $(build)/verilator.log 2>&1 || (tail -20 $(build)/verilator.log; false)

# the same runs in the four-state simulator
four_state:
	@passed=0; failed=0; \
	for dir in $(cases); do \
	    log=$(build)/$$(basename $$dir)_four_state.log; \
	    if ( $(call simulate,interp_timing_tb,$(abspath $(bench)) $(sources),+case=$$dir +restart=3001,$$log) ) > /dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "$$(basename $$dir):"; grep "BENCH FAIL" $$log | head -5; tail -n 1 $$log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(build)/obj $(build)/*.log
