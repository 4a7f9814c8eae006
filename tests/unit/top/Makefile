root := $(abspath ../../..)
build := $(root)/build/unit_top
rtl ?= $(root)/rtl
kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros := $(kit)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(kit)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(kit)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(kit)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
cells := $(wildcard $(root)/tests/models/*.v)
library := $(wildcard $(rtl)/lib/*.v)
top := $(wildcard $(rtl)/top/*.v)
branch := $(wildcard $(rtl)/branch/*.v)
verilate = mkdir -p $(build)/$(1) && verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTITOP --top-module $(1) -Mdir $(build)/$(1) -o $(1) $(2) > $(build)/$(1).build.log 2>&1 && touch $(build)/$(1)/$(1) || \
	(tail -20 $(build)/$(1).build.log; false)
check = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: all fifo limits registers align combiner replay smoke cases traffic clean FORCE

all: fifo limits registers combiner align replay traffic

# clk_core periods of the 115 MHz and 130 MHz grades
periods := 8.695 7.692

# The benches depend on the name of the RTL copy as well, because another copy with older files would not
# rebuild them in the same build folder.
$(build)/rtl.path: FORCE
	@mkdir -p $(build) && echo '$(rtl)' | cmp -s - $@ || echo '$(rtl)' > $@

FORCE:

$(build)/fec_fifo_tb/fec_fifo_tb: fec_fifo_tb.sv $(build)/rtl.path $(library) $(top) $(cells)
	$(call verilate,fec_fifo_tb,$(abspath $<) $(library) $(rtl)/top/fec_fifo.v $(cells) $(macros))

$(build)/apb_regs_tb/apb_regs_tb: apb_regs_tb.sv $(build)/rtl.path $(library) $(top) $(cells)
	$(call verilate,apb_regs_tb,$(abspath $<) $(library) $(rtl)/top/apb_regs.v $(rtl)/top/core_shadow.v $(cells))

$(build)/mrc_combiner_tb/mrc_combiner_tb: mrc_combiner_tb.sv $(build)/rtl.path $(library) $(top) $(cells)
	$(call verilate,mrc_combiner_tb,$(abspath $<) $(rtl)/top/mrc_combiner.v $(rtl)/top/mrc_weight_table.v)

$(build)/align_tb/align_tb: align_tb.sv $(build)/rtl.path $(library) $(top) $(cells)
	$(call verilate,align_tb,$(abspath $<) $(library) $(top) $(cells) $(macros))

$(build)/top_smoke_tb/top_smoke_tb: top_smoke_tb.sv $(build)/rtl.path $(library) $(top) $(branch) $(cells)
	$(call verilate,top_smoke_tb,$(abspath $<) $(library) $(top) $(branch) $(cells) $(macros))

$(build)/top_replay_tb/top_replay_tb: top_smoke_tb.sv demod_branch_replay.sv $(build)/rtl.path $(library) $(top) $(cells)
	mkdir -p $(build)/top_replay_tb && sed 's/module top_smoke_tb/module top_replay_tb/' $< > $(build)/top_replay_tb.sv
	$(call verilate,top_replay_tb,$(build)/top_replay_tb.sv $(abspath demod_branch_replay.sv) $(library) $(top) $(cells) $(macros))

fifo: $(build)/fec_fifo_tb/fec_fifo_tb
	@cd $(root) && for test in flow overflow core_reset fec_reset saturate; do \
	    $< +test=$$test > $(build)/fifo_$$test.log 2>&1; \
	    if $(call check,$(build)/fifo_$$test.log); then echo "fifo $$test: pass"; \
	    else echo "fifo $$test: FAIL"; grep 'BENCH FAIL' $(build)/fifo_$$test.log | head -5; exit 1; fi; \
	    grep '^FIGURE' $(build)/fifo_$$test.log | sed "s/^/fifo $$test: /"; \
	done

# the FIFO at the limits of its rate and depth at each grade, and its reset runs at 130 MHz as well
limits: $(build)/fec_fifo_tb/fec_fifo_tb
	@cd $(root) && for run in $(foreach period,$(periods),$(foreach test,rate long_stall ready_share longest_stall,$(test):$(period))) \
	    core_reset:7.692 fec_reset:7.692; do \
	    test=$${run%%:*}; period=$${run#*:}; log=$(build)/fifo_$${test}_$$period.log; \
	    $< +test=$$test +period_ns=$$period > $$log 2>&1; \
	    if $(call check,$$log); then echo "fifo $$test $$period: pass"; \
	    else echo "fifo $$test $$period: FAIL"; grep 'BENCH FAIL' $$log | head -5; exit 1; fi; \
	    grep '^FIGURE' $$log | sed "s/^/fifo $$test $$period: /"; \
	done

registers: $(build)/apb_regs_tb/apb_regs_tb
	@cd $(root) && for test in access handshake core_reset apb_reset status_reads reset_copy; do \
	    $< +test=$$test > $(build)/registers_$$test.log 2>&1; \
	    if $(call check,$(build)/registers_$$test.log); then echo "registers $$test: pass"; \
	    else echo "registers $$test: FAIL"; grep 'BENCH FAIL' $(build)/registers_$$test.log | head -5; exit 1; fi; \
	    grep '^FIGURE' $(build)/registers_$$test.log | sed "s/^/registers $$test: /"; \
	done

combiner: $(build)/mrc_combiner_tb/mrc_combiner_tb
	@cd $(root) && $< > $(build)/combiner.log 2>&1; \
	if $(call check,$(build)/combiner.log); then echo "combiner: pass"; \
	else echo "combiner: FAIL"; grep 'BENCH FAIL' $(build)/combiner.log | head -5; exit 1; fi; \
	grep '^FIGURE' $(build)/combiner.log | sed "s/^/combiner: /"

# event sequences and the words that the reference model makes of them
$(build)/align_cases/done: align_events.py $(wildcard $(root)/model/*.py)
	mkdir -p $(build)/align_cases
	cd $(root) && python3 tests/unit/top/align_events.py $(build)/align_cases
	touch $@

align: $(build)/align_tb/align_tb $(build)/align_cases/done
	@cd $(root) && for dir in $(build)/align_cases/*/; do \
	    name=$$(basename $$dir); \
	    $< +case=$$dir > $(build)/align_$$name.log 2>&1; \
	    if $(call check,$(build)/align_$$name.log); then echo "align $$name: pass"; \
	    else echo "align $$name: FAIL"; grep 'BENCH FAIL' $(build)/align_$$name.log | head -5; exit 1; fi; \
	    grep '^FIGURE' $(build)/align_$$name.log | sed "s/^/align $$name: /"; \
	done

# the top with replayed partition outputs, for every partition case
replay: $(build)/top_replay_tb/top_replay_tb
	@cd $(root) && for dir in tests/cases/branch_*; do \
	    name=$$(basename $$dir); \
	    $< +case=$$dir > $(build)/replay_$$name.log 2>&1; \
	    if $(call check,$(build)/replay_$$name.log); then echo "replay $$name: pass"; \
	    else echo "replay $$name: FAIL"; grep 'BENCH FAIL' $(build)/replay_$$name.log | head -5; exit 1; fi; \
	    grep '^FIGURE\|symbols' $(build)/replay_$$name.log | sed "s/^/replay $$name: /"; \
	done

$(build)/top_case_tb/top_case_tb: top_case_tb.sv $(build)/rtl.path $(library) $(top) $(branch) $(cells)
	$(call verilate,top_case_tb,$(abspath $<) $(library) $(top) $(branch) $(cells) $(macros))

# the top with the partitions' RTL on the reference model's top cases
cases: $(build)/top_case_tb/top_case_tb
	@cd $(root) && for dir in tests/cases/top_*; do \
	    name=$$(basename $$dir); \
	    $< +case=$$dir > $(build)/case_$$name.log 2>&1; \
	    if $(call check,$(build)/case_$$name.log); then echo "case $$name: pass"; \
	    else echo "case $$name: FAIL"; grep 'BENCH FAIL' $(build)/case_$$name.log | head -5; fi; \
	    grep 'fec words' $(build)/case_$$name.log | sed "s/^/case $$name: /"; \
	done

# the top with the partitions' RTL and a decoder that holds off, with a lock loss, a carrier off and on, and
# each reset in mid-traffic, at each grade
traffic: $(build)/top_case_tb/top_case_tb
	@cd $(root) && for period in $(periods); do for run in backlog_lock_loss:top_late_and_blocked carrier_cycle:top_workload \
	    reset_core:top_workload reset_fec:top_workload reset_apb:top_workload; do \
	    test=$${run%%:*}; log=$(build)/traffic_$${test}_$$period.log; \
	    $< +test=$$test +case=tests/cases/$${run#*:} +period_ns=$$period > $$log 2>&1; \
	    if $(call check,$$log); then echo "traffic $$test $$period: pass"; \
	    else echo "traffic $$test $$period: FAIL"; grep 'BENCH FAIL' $$log | head -5; exit 1; fi; \
	    grep '^FIGURE' $$log | sed "s/^/traffic $$test $$period: /"; \
	done; done

# the top with the partitions' RTL, once it matches the reference model
smoke: $(build)/top_smoke_tb/top_smoke_tb
	@cd $(root) && $< > $(build)/smoke.log 2>&1; \
	if $(call check,$(build)/smoke.log); then echo "smoke: pass"; \
	else echo "smoke: FAIL"; grep 'BENCH FAIL' $(build)/smoke.log | head -5; exit 1; fi; \
	grep '^FIGURE\|symbols' $(build)/smoke.log | sed "s/^/smoke: /"

clean:
	rm -rf $(build)
