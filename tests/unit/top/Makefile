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
monitor := $(abspath align_interval_monitor.sv align_first_symbol_monitor.sv)
registers := $(abspath align_control_registers.svh)
# A bench build that fails is made once more from an empty folder, because the simulator's parallel build once
# read a precompiled header while it was being written (CI on release 1.7). A second failure stops the run.
verilate_once = verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTITOP --top-module $(1) -Mdir $(build)/$(1) -o $(1) $(2)
verilate = mkdir -p $(build)/$(1) && { $(call verilate_once,$(1),$(2)) > $(build)/$(1).build.log 2>&1 || \
	{ echo "build of $(1) failed, made again from an empty folder"; rm -rf $(build)/$(1) && mkdir -p $(build)/$(1) && \
	$(call verilate_once,$(1),$(2)) > $(build)/$(1).build.log 2>&1; }; } && touch $(build)/$(1)/$(1) || \
	(tail -20 $(build)/$(1).build.log; false)

.NOTPARALLEL:

check = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# A case whose folder holds the file listed_miss is a miss that the README lists. Its failure is reported as
# "FAIL (listed miss)" with its first differing words and figures, and the run goes on; the same case passing, or
# failing other than on differing words, stops the run. Any other failure stops the run as before.
define run_listed
if [ -f $(2)/listed_miss ]; then \
    if $(call check,$(3)); then echo "$(1): pass, but it is listed as a miss: take it off the list"; exit 1; fi; \
    if ! grep -q 'BENCH FAIL.* word ' $(3) || grep -q 'BENCH FAIL \(watchdog\|no case\)' $(3); then \
        echo "$(1): FAIL, and not as listed"; grep 'BENCH FAIL' $(3) | head -5; exit 1; fi; \
    echo "$(1): FAIL (listed miss)"; grep 'BENCH FAIL' $(3) | head -5; misses=$$((misses + 1)); \
elif $(call check,$(3)); then echo "$(1): pass"; \
else echo "$(1): FAIL"; grep 'BENCH FAIL' $(3) | head -5; exit 1; fi
endef

.PHONY: all fifo limits reset_pulse reset_at_512 short_pulses registers align combiner replay smoke cases traffic \
	rejoin monitor_fails cut_fails counts_fails move_fails enable_fails enable_fails_stopping first_symbols_fails \
	reads_fails probe probe_fails clean FORCE

all: fifo limits registers combiner align monitor_fails cut_fails counts_fails move_fails enable_fails \
	enable_fails_stopping first_symbols_fails reads_fails probe probe_fails replay traffic rejoin

# clk_core periods of the 115 MHz and 130 MHz grades
periods := 8.695 7.692

# The benches depend on the name of the RTL copy as well, because another copy with older files would not
# rebuild them in the same build folder.
$(build)/rtl.path: FORCE
	@mkdir -p $(build) && echo '$(rtl)' | cmp -s - $@ || echo '$(rtl)' > $@

FORCE:

# The benches compare every register of the alignment control with an ungated copy, so their list must hold
# exactly the registers that the RTL assigns. A line with a nonblocking assignment whose target is
# not a plain name, with or without one index, stops the build, because a register that the list misses would go
# unchecked.
$(build)/align_registers.list: $(registers) $(rtl)/top/align_control.v $(build)/rtl.path
	@mkdir -p $(build)
	@awk '{ sub(/\/\/.*/, "") } \
	    /<=/ { if (gsub(/<=/, "<=") == 1 && match($$0, /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]*(\[[^]]*\])?[ \t]*<=/)) { \
		name = $$0; sub(/^[ \t]*/, "", name); sub(/[^A-Za-z0-9_].*/, "", name); print name } \
	    else { printf "%s line %d: no register name found in: %s\n", FILENAME, FNR, $$0; failed = 1 } } \
	    END { exit failed }' $(rtl)/top/align_control.v > $@.parsed || \
	    { echo "the register list of align_control.v cannot be taken:"; grep ' line ' $@.parsed; exit 1; }
	@sort -u $@.parsed > $@.rtl
	@sed -n 's/^ *`ALIGN_REGISTER(gated, free, differing, \([A-Za-z0-9_]*\)).*/\1/p' $(registers) | sort -u > $@.bench
	@if [ ! -s $@.rtl ] || ! diff $@.rtl $@.bench > $@.diff; then \
	    echo "align_control_registers.svh and the registers of align_control.v differ (< RTL only, > bench only):"; \
	    cat $@.diff; exit 1; fi
	@mv $@.rtl $@

$(build)/fec_fifo_tb/fec_fifo_tb: fec_fifo_tb.sv $(build)/rtl.path $(library) $(top) $(cells)
	$(call verilate,fec_fifo_tb,$(abspath $<) $(library) $(rtl)/top/fec_fifo.v $(cells) $(macros))

$(build)/apb_regs_tb/apb_regs_tb: apb_regs_tb.sv $(build)/rtl.path $(library) $(top) $(cells)
	$(call verilate,apb_regs_tb,$(abspath $<) $(library) $(rtl)/top/apb_regs.v $(rtl)/top/core_shadow.v $(cells))

$(build)/mrc_combiner_tb/mrc_combiner_tb: mrc_combiner_tb.sv $(build)/rtl.path $(library) $(top) $(cells)
	$(call verilate,mrc_combiner_tb,$(abspath $<) $(rtl)/top/mrc_combiner.v $(rtl)/top/mrc_weight_table.v)

$(build)/align_tb/align_tb: align_tb.sv $(monitor) $(build)/align_registers.list $(build)/rtl.path $(library) $(top) $(cells)
	$(call verilate,align_tb,$(abspath $<) $(monitor) $(library) $(top) $(cells) $(macros))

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

# the FIFO at the limits of its rate and depth at each grade, its reset runs at 130 MHz as well, and reset pulses
# of the shortest width allowed
limits: $(build)/fec_fifo_tb/fec_fifo_tb
	@cd $(root) && for run in $(foreach period,$(periods),$(foreach test,rate long_stall ready_share longest_stall,$(test):$(period))) \
	    core_reset:7.692 fec_reset:7.692; do \
	    test=$${run%%:*}; period=$${run#*:}; log=$(build)/fifo_$${test}_$$period.log; \
	    $< +test=$$test +period_ns=$$period > $$log 2>&1; \
	    if $(call check,$$log); then echo "fifo $$test $$period: pass"; \
	    else echo "fifo $$test $$period: FAIL"; grep 'BENCH FAIL' $$log | head -5; exit 1; fi; \
	    grep '^FIGURE' $$log | sed "s/^/fifo $$test $$period: /"; \
	done
	$(call pulse_sweep,40000,strict)
	$(reset_at_512_runs)

# One pulse of rst_core_n or rst_fec_n in mid-traffic, at 50 phases 0.4 ns apart after a clk_fec edge, for each
# reset at each grade. The phases start 0.1 ns after the edge, because a pulse must not start on a clock edge.
pulse_phases := $(shell seq 100 400 19700)

define pulse_sweep
@cd $(root) && for period in $(periods); do for reset in core fec; do \
    failing=0; phases=; first=; words=0; \
    for phase in $(pulse_phases); do \
	log=$(build)/fifo_pulse_$${reset}_$(1)_$${period}_$$phase.log; \
	$(build)/fec_fifo_tb/fec_fifo_tb +test=reset_pulse +reset=$$reset +pulse_ps=$(1) +phase_ps=$$phase \
	    +period_ns=$$period > $$log 2>&1; \
	count=$$(sed -n 's/^FIGURE reset_pulse .* old_or_repeated \([0-9]*\) .*/\1/p' $$log); \
	words=$$((words + $${count:-0})); \
	if $(call check,$$log); then :; else failing=$$((failing + 1)); phases="$$phases $$phase"; first=$${first:-$$phase}; fi; \
    done; \
    name="fifo reset_pulse $$reset $(1)ps $$period"; \
    echo "$$name: FIGURE failing_phases $$failing of 50 old_or_repeated_words $$words"; \
    if [ $$failing -gt 0 ]; then echo "$$name: FIGURE failing_phase_ps$$phases"; fi; \
    $(if $(2),if [ $$failing -gt 0 ]; then \
	grep 'BENCH FAIL' $(build)/fifo_pulse_$${reset}_$(1)_$${period}_$$first.log | head -5; exit 1; \
    else echo "$$name: pass"; fi;) \
done; done
endef

# rst_fec_n held for 40 ns with the read pointer at 512, at 20 phases over a clk_fec period, at each grade
define reset_at_512_runs
@cd $(root) && for period in $(periods); do for phase in $$(seq 250 500 9750); do \
    log=$(build)/fifo_fec_reset_at_512_$${period}_$$phase.log; \
    $(build)/fec_fifo_tb/fec_fifo_tb +test=fec_reset_at_512 +phase_ps=$$phase +period_ns=$$period > $$log 2>&1; \
    if $(call check,$$log); then :; else echo "fifo fec_reset_at_512 $$period $$phase: FAIL"; \
	grep 'BENCH FAIL' $$log | head -5; exit 1; fi; \
    done; \
    echo "fifo fec_reset_at_512 $$period: pass"; \
    cat $(build)/fifo_fec_reset_at_512_$${period}_*.log | awk -v name="fifo fec_reset_at_512 $$period" \
	'/^FIGURE fec_reset_at_512/ { for (k = 3; k < NF; k += 2) value[$$k] = $$(k + 1) + 0; \
	    dropped = value["dropped"]; margin = value["margin_ns"]; \
	    if (runs == 0 || dropped < fewest) fewest = dropped; if (runs == 0 || dropped > most) most = dropped; \
	    if (runs == 0 || margin < low) low = margin; runs++ } \
	END { printf "%s: FIGURE phases %d dropped %d to %d smallest_margin_ns %.3f\n", name, runs, fewest, most, low }'; \
done
endef

reset_pulse: $(build)/fec_fifo_tb/fec_fifo_tb
	$(call pulse_sweep,40000,strict)

reset_at_512: $(build)/fec_fifo_tb/fec_fifo_tb
	$(reset_at_512_runs)

# pulses shorter than the interface allows, which some phases fail; not part of all
short_pulses: $(build)/fec_fifo_tb/fec_fifo_tb
	$(call pulse_sweep,500,)
	$(call pulse_sweep,100,)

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
	@cd $(root) && misses=0; for dir in $(build)/align_cases/*/; do \
	    name=$$(basename $$dir); \
	    $< +case=$$dir > $(build)/align_$$name.log 2>&1; \
	    $(call run_listed,align $$name,$$dir,$(build)/align_$$name.log); \
	    grep '^FIGURE' $(build)/align_$$name.log | sed "s/^/align $$name: /"; \
	done; \
	if [ $$misses -gt 0 ]; then echo "align: $$misses listed misses"; fi

# the top with replayed partition outputs, for every partition case
replay: $(build)/top_replay_tb/top_replay_tb
	@cd $(root) && for dir in tests/cases/branch_*; do \
	    name=$$(basename $$dir); \
	    $< +case=$$dir > $(build)/replay_$$name.log 2>&1; \
	    if $(call check,$(build)/replay_$$name.log); then echo "replay $$name: pass"; \
	    else echo "replay $$name: FAIL"; grep 'BENCH FAIL' $(build)/replay_$$name.log | head -5; exit 1; fi; \
	    grep '^FIGURE\|symbols' $(build)/replay_$$name.log | sed "s/^/replay $$name: /"; \
	done

$(build)/top_case_tb/top_case_tb: top_case_tb.sv $(monitor) $(build)/align_registers.list $(build)/rtl.path $(library) \
	$(top) $(branch) $(cells)
	$(call verilate,top_case_tb,$(abspath $<) $(monitor) $(library) $(top) $(branch) $(cells) $(macros))

# the top with the partitions' RTL on the reference model's top cases
cases: $(build)/top_case_tb/top_case_tb
	@cd $(root) && failed=0; for dir in tests/cases/top_*; do \
	    name=$$(basename $$dir); \
	    $< +case=$$dir > $(build)/case_$$name.log 2>&1; \
	    if $(call check,$(build)/case_$$name.log); then echo "case $$name: pass"; \
	    else echo "case $$name: FAIL"; grep 'BENCH FAIL' $(build)/case_$$name.log | head -5; failed=$$((failed + 1)); fi; \
	    grep 'fec words\|^FIGURE .*\(live_earlier_runs\|closed_edges\|closest_first_symbols\)' $(build)/case_$$name.log | \
		sed "s/^/case $$name: /"; \
	done; \
	test $$failed -eq 0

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

# the top with the partitions' RTL on the reference model's case top_rejoin, in which a branch of each carrier
# rejoins before the combiner has read what it wrote
$(build)/top_rejoin/done: rejoin_top_case.py $(wildcard $(root)/model/*.py)
	rm -rf $(build)/top_rejoin
	mkdir -p $(build)/top_rejoin
	cd $(root) && python3 tests/unit/top/rejoin_top_case.py $(build)/top_rejoin > $(build)/top_rejoin.txt
	touch $@

rejoin: $(build)/top_case_tb/top_case_tb $(build)/top_rejoin/done
	@cd $(root) && misses=0; log=$(build)/case_top_rejoin.log; \
	$< +case=$(build)/top_rejoin > $$log 2>&1; \
	$(call run_listed,case top_rejoin,$(build)/top_rejoin,$$log); \
	grep '^FIGURE\|fec words' $$log | sed "s/^/case top_rejoin: /"; \
	if [ $$misses -gt 0 ]; then echo "rejoin: $$misses listed miss"; fi

# The alignment unit bench on a copy of the RTL whose control keeps one earlier run fewer, on which the interval
# monitor must fail header_then_loss. No case within the partition's interface needs more than one earlier run,
# so the case lies outside it (its lock falls right after a header that passes). The bench on the RTL as it is
# must pass the case and count its two live earlier runs first.
monitor_rtl := $(build)/monitor_rtl

monitor_fails: $(build)/align_tb/align_tb $(build)/align_beyond/done
	@cd $(root) && log=$(build)/monitor_fails_kept.log; \
	$< +case=$(build)/align_beyond/header_then_loss > $$log 2>&1; \
	grep 'live_earlier_runs' $$log | sed 's/^/monitor_fails: as is: /'; \
	if ! $(call check,$$log); then echo "monitor_fails: FAIL, the RTL as it is fails header_then_loss"; \
	    grep 'BENCH FAIL' $$log | head -5; exit 1; fi
	@rm -rf $(monitor_rtl) && cp -r $(rtl) $(monitor_rtl)
	@kept=$$(sed -n 's/^ *parameter EARLIER = \([0-9]*\)$$/\1/p' $(rtl)/top/align_control.v); \
	sed -i "s/^\( *parameter EARLIER = \)$$kept$$/\1$$((kept - 1))/" $(monitor_rtl)/top/align_control.v; \
	if cmp -s $(rtl)/top/align_control.v $(monitor_rtl)/top/align_control.v; then \
	    echo "monitor_fails: no default of EARLIER changed in the copy of align_control.v"; exit 1; fi; \
	echo "monitor_fails: EARLIER $$kept, $$((kept - 1)) in the copy"
	@$(MAKE) --no-print-directory $(build)/monitor/align_tb/align_tb rtl=$(monitor_rtl) build=$(build)/monitor
	@cd $(root) && log=$(build)/monitor_fails.log; \
	$(build)/monitor/align_tb/align_tb +case=$(build)/align_beyond/header_then_loss > $$log 2>&1; \
	grep '^BENCH FAIL intervals\|live_earlier_runs\|^BENCH FAIL [0-9]* errors' $$log | sed 's/^/monitor_fails: /'; \
	if grep -q '^BENCH FAIL intervals' $$log; then echo "monitor_fails: pass"; \
	else echo "monitor_fails: FAIL, the monitor let the missing run pass"; exit 1; fi

# close_joins_20 on a copy of the RTL that never cuts the runs at a restart, which the count compare must fail
cut_rtl := $(build)/cut_rtl

cut_fails: $(build)/align_cases/done
	@rm -rf $(cut_rtl) && cp -r $(rtl) $(cut_rtl)
	@sed -i "s/^\( *\)clip_valid <= restart_a | restart_b | same_a | same_b;$$/\1clip_valid <= 1'b0;/" $(cut_rtl)/top/align_control.v; \
	if cmp -s $(rtl)/top/align_control.v $(cut_rtl)/top/align_control.v; then \
	    echo "cut_fails: no line of clip_valid changed in the copy of align_control.v"; exit 1; fi; \
	echo "cut_fails: clip_valid held low in the copy"
	@$(MAKE) --no-print-directory $(build)/cut/align_tb/align_tb rtl=$(cut_rtl) build=$(build)/cut
	@cd $(root) && log=$(build)/cut_fails.log; \
	$(build)/cut/align_tb/align_tb +case=$(build)/align_cases/close_joins_20 > $$log 2>&1; \
	grep '^BENCH FAIL' $$log | head -6 | sed 's/^/cut_fails: /'; \
	grep 'reads_checked' $$log | sed 's/^/cut_fails: /'; \
	if grep -q '^BENCH FAIL counts' $$log; then echo "cut_fails: pass"; \
	else echo "cut_fails: FAIL, the monitor let the missing cut pass"; exit 1; fi

# The alignment unit bench on a copy of the RTL whose control drops a run once the read has passed its start,
# on which long_10 must fail the monitor's compare of the branches counted at each read.
counts_rtl := $(build)/counts_rtl

counts_fails: $(build)/align_cases/done
	@rm -rf $(counts_rtl) && cp -r $(rtl) $(counts_rtl)
	@sed -i 's/^\( *wire \[1:0\]  push_filled = \)push_passed | {/\1{/' $(counts_rtl)/top/align_control.v; \
	if cmp -s $(rtl)/top/align_control.v $(counts_rtl)/top/align_control.v; then \
	    echo "counts_fails: no line of push_filled changed in the copy of align_control.v"; exit 1; fi; \
	echo "counts_fails: push_filled without push_passed in the copy"
	@$(MAKE) --no-print-directory $(build)/counts/align_tb/align_tb rtl=$(counts_rtl) build=$(build)/counts
	@cd $(root) && log=$(build)/counts_fails.log; \
	$(build)/counts/align_tb/align_tb +case=$(build)/align_cases/long_10 > $$log 2>&1; \
	grep '^BENCH FAIL' $$log | head -6 | sed 's/^/counts_fails: /'; \
	grep 'reads_checked\|live_earlier_runs' $$log | sed 's/^/counts_fails: /'; \
	if grep -q '^BENCH FAIL \(counts\|intervals\)' $$log; then echo "counts_fails: pass"; \
	else echo "counts_fails: FAIL, the monitor let the dropped run pass"; exit 1; fi

# uncounted_start on a copy of the RTL whose read never moves to the latest counted frame, so that it stands still for
# good at the frame's first position, which the word and read compares must fail. The RTL as it is must pass the case.
move_rtl := $(build)/move_rtl

move_fails: $(build)/align_tb/align_tb $(build)/align_cases/done
	@cd $(root) && log=$(build)/move_fails_kept.log; \
	$< +case=$(build)/align_cases/uncounted_start > $$log 2>&1; \
	grep '^FIGURE \(words\|read_timing\)' $$log | sed 's/^/move_fails: as is: /'; \
	if ! $(call check,$$log); then echo "move_fails: FAIL, the RTL as it is fails uncounted_start"; \
	    grep 'BENCH FAIL' $$log | head -5; exit 1; fi
	@rm -rf $(move_rtl) && cp -r $(rtl) $(move_rtl)
	@sed -i "s/^\( *\)wire jump_latest = started & .*;$$/\1wire jump_latest = 1'b0;/" $(move_rtl)/top/align_control.v; \
	if cmp -s $(rtl)/top/align_control.v $(move_rtl)/top/align_control.v; then \
	    echo "move_fails: no line of jump_latest changed in the copy of align_control.v"; exit 1; fi; \
	echo "move_fails: jump_latest held low in the copy"
	@$(MAKE) --no-print-directory $(build)/move/align_tb/align_tb rtl=$(move_rtl) build=$(build)/move
	@cd $(root) && log=$(build)/move_fails.log; \
	$(build)/move/align_tb/align_tb +case=$(build)/align_cases/uncounted_start > $$log 2>&1; \
	grep '^BENCH FAIL' $$log | head -6 | sed 's/^/move_fails: /'; \
	grep '^FIGURE \(words\|read_timing\)' $$log | sed 's/^/move_fails: /'; \
	if grep -q '^BENCH FAIL \(word \|reads \|[0-9]* words\)' $$log; then echo "move_fails: pass"; \
	else echo "move_fails: FAIL, the compares let the read that stands still pass"; exit 1; fi

# the reference model's reads against a shadow of each branch's slots, over seeded random sequences within the
# partition's interface
probe:
	@mkdir -p $(build) && cd $(root) && log=$(build)/probe.log; \
	python3 tests/unit/top/align_probe.py > $$log 2>&1; status=$$?; \
	grep '^\(safety\|exactness\|liveness\|PROBE\)' $$log | sed 's/^/probe: /'; \
	if [ $$status -eq 0 ] && grep -q '^PROBE PASS' $$log; then echo "probe: pass"; \
	else echo "probe: FAIL"; tail -5 $$log; exit 1; fi

# the probe on a copy of the model in which no sweep reaches another position's slot, whose reads of written-over
# slots the safety compare must fail
probe_model := $(build)/probe_model

probe_fails:
	@rm -rf $(probe_model) && mkdir -p $(build) && cp -r $(root)/model $(probe_model)
	@sed -i 's/^\( *\)return length >= BUFFER_DEPTH - 1 or (position - first) % BUFFER_DEPTH <= length$$/\1return False/' \
	    $(probe_model)/top.py; \
	if cmp -s $(root)/model/top.py $(probe_model)/top.py; then \
	    echo "probe_fails: no line of reaches changed in the copy of top.py"; exit 1; fi; \
	echo "probe_fails: reaches always false in the copy"
	@cd $(root) && log=$(build)/probe_fails.log; \
	python3 tests/unit/top/align_probe.py --model $(probe_model) > $$log 2>&1; status=$$?; \
	grep '^\(safety\|PROBE\)' $$log | sed 's/^/probe_fails: /'; \
	if [ $$status -ne 0 ] && grep -q '^PROBE FAIL' $$log && grep -q '^safety: [1-9]' $$log; then \
	    echo "probe_fails: pass"; \
	else echo "probe_fails: FAIL, the probe let reads of written-over slots pass"; exit 1; fi

# The alignment unit bench and the top bench on a copy of the RTL whose control clock opens only once the sequencer
# has left OFF, one edge after carrier_on. The copy misses the control's update in STARTING, which the compare with
# the ungated copy must catch in restart_with_runs and in the traffic run carrier_cycle.
enable_rtl := $(build)/enable_rtl

enable_fails: $(build)/align_cases/done
	@rm -rf $(enable_rtl) && cp -r $(rtl) $(enable_rtl)
	@sed -i 's/^\( *assign control_open = \)carrier_on | (state != OFF);$$/\1(state != OFF);/' \
	    $(enable_rtl)/top/carrier_sequencer.v; \
	if cmp -s $(rtl)/top/carrier_sequencer.v $(enable_rtl)/top/carrier_sequencer.v; then \
	    echo "enable_fails: no line of control_open changed in the copy of carrier_sequencer.v"; exit 1; fi; \
	echo "enable_fails: control_open without carrier_on in the copy"
	@$(MAKE) --no-print-directory $(build)/enable/align_tb/align_tb $(build)/enable/top_case_tb/top_case_tb \
	    rtl=$(enable_rtl) build=$(build)/enable
	@cd $(root) && for run in align:restart_with_runs top:carrier_cycle; do \
	    bench=$${run%%:*}; log=$(build)/enable_fails_$$bench.log; \
	    if [ $$bench = align ]; then \
		$(build)/enable/align_tb/align_tb +case=$(build)/align_cases/restart_with_runs > $$log 2>&1; \
	    else \
		$(build)/enable/top_case_tb/top_case_tb +test=carrier_cycle +case=tests/cases/top_workload > $$log 2>&1; \
	    fi; \
	    grep '^BENCH FAIL' $$log | head -6 | sed "s/^/enable_fails $$run: /"; \
	    grep 'closed_edges' $$log | sed "s/^/enable_fails $$run: /"; \
	    if grep -q '^BENCH FAIL enable' $$log; then echo "enable_fails $$run: pass"; \
	    else echo "enable_fails $$run: FAIL, the compare let the missed update pass"; exit 1; fi; \
	done

# The alignment unit bench on a copy of the RTL whose control clock misses the last edge of STOPPING's enable, so
# the gate holds the first edge in OFF, where the clear lands. In off_locked the lock and report delay lines hold a
# bit at the stop, which the compare with the ungated copy must catch whether or not the clear empties the lines.
stopping_rtl := $(build)/stopping_rtl

enable_fails_stopping: $(build)/align_cases/done
	@rm -rf $(stopping_rtl) && cp -r $(rtl) $(stopping_rtl)
	@sed -i "s/^\( *assign control_open = carrier_on | \)(state != OFF);$$/\1((state != OFF) \& ~(state == STOPPING \&\& count == 2'd3));/" \
	    $(stopping_rtl)/top/carrier_sequencer.v; \
	if cmp -s $(rtl)/top/carrier_sequencer.v $(stopping_rtl)/top/carrier_sequencer.v; then \
	    echo "enable_fails_stopping: no line of control_open changed in the copy of carrier_sequencer.v"; exit 1; fi; \
	echo "enable_fails_stopping: control_open low in the last cycle of STOPPING in the copy"
	@$(MAKE) --no-print-directory $(build)/stopping/align_tb/align_tb rtl=$(stopping_rtl) build=$(build)/stopping
	@cd $(root) && log=$(build)/enable_fails_stopping.log; \
	$(build)/stopping/align_tb/align_tb +case=$(build)/align_cases/off_locked > $$log 2>&1; \
	grep '^BENCH FAIL' $$log | head -6 | sed 's/^/enable_fails_stopping: /'; \
	grep 'closed_edges' $$log | sed 's/^/enable_fails_stopping: /'; \
	if grep -q '^BENCH FAIL enable' $$log; then echo "enable_fails_stopping: pass"; \
	else echo "enable_fails_stopping: FAIL, the compare let the held clear edge pass"; exit 1; fi

# cases outside the partition's interface
$(build)/align_beyond/done: align_events.py $(wildcard $(root)/model/*.py)
	mkdir -p $(build)/align_beyond
	cd $(root) && python3 tests/unit/top/align_events.py --beyond $(build)/align_beyond
	touch $@

# The alignment unit bench on the RTL as it is, with a false start that its header rejects at index 120, so that
# the branch's next first symbol comes 96 symbols later. The first symbol monitor must fail it.
first_symbols_fails: $(build)/align_tb/align_tb $(build)/align_beyond/done
	@cd $(root) && log=$(build)/first_symbols_fails.log; \
	$< +case=$(build)/align_beyond/joins_96_apart > $$log 2>&1; \
	grep '^BENCH FAIL' $$log | head -6 | sed 's/^/first_symbols_fails: /'; \
	grep 'closest_first_symbols' $$log | sed 's/^/first_symbols_fails: /'; \
	if grep -q '^BENCH FAIL first symbols' $$log; then echo "first_symbols_fails: pass"; \
	else echo "first_symbols_fails: FAIL, the monitor let first symbols 96 apart pass"; exit 1; fi

# lead_0 against the reads that the bench records of the RTL as it is, which the read timing compare must pass, and
# against the same reads with read 1000 one cycle later, which it must fail at that read
reads_cases := $(build)/reads_fails

reads_fails: $(build)/align_tb/align_tb $(build)/align_cases/done
	@rm -rf $(reads_cases) && mkdir -p $(reads_cases) && cp -r $(build)/align_cases/lead_0 $(reads_cases)/recorded
	@cd $(root) && rm -f $(reads_cases)/recorded/reads.hex && \
	$< +case=$(build)/align_cases/lead_0 +reads_out=$(reads_cases)/recorded/reads.hex > $(build)/reads_fails_record.log 2>&1; \
	echo "reads_fails: $$(wc -l < $(reads_cases)/recorded/reads.hex) reads recorded"
	@cd $(root) && log=$(build)/reads_fails_recorded.log; \
	$< +case=$(reads_cases)/recorded > $$log 2>&1; \
	grep 'read_timing' $$log | sed 's/^/reads_fails: recorded: /'; \
	if grep -q '^BENCH FAIL \(reads\|no case\)' $$log || \
	    ! grep -q '^FIGURE read_timing \([0-9]*\) of \1 reads' $$log; then \
	    echo "reads_fails: FAIL, the compare does not pass the RTL's own reads"; grep '^BENCH FAIL' $$log | head -5; exit 1; fi
	@cp -r $(reads_cases)/recorded $(reads_cases)/moved
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().split(); \
	    lines[1000] = "%08x" % (int(lines[1000][:8], 16) + 1) + lines[1000][8:]; \
	    open(sys.argv[1], "w").write("\n".join(lines) + "\n")' $(reads_cases)/moved/reads.hex
	@cd $(root) && log=$(build)/reads_fails.log; \
	$< +case=$(reads_cases)/moved > $$log 2>&1; \
	grep '^BENCH FAIL\|read_timing' $$log | head -6 | sed 's/^/reads_fails: /'; \
	if grep -q '^BENCH FAIL reads read 1000: ' $$log; then echo "reads_fails: pass"; \
	else echo "reads_fails: FAIL, the compare let read 1000 one cycle late pass"; exit 1; fi

# the top with the partitions' RTL, once it matches the reference model
smoke: $(build)/top_smoke_tb/top_smoke_tb
	@cd $(root) && $< > $(build)/smoke.log 2>&1; \
	if $(call check,$(build)/smoke.log); then echo "smoke: pass"; \
	else echo "smoke: FAIL"; grep 'BENCH FAIL' $(build)/smoke.log | head -5; exit 1; fi; \
	grep '^FIGURE\|symbols' $(build)/smoke.log | sed "s/^/smoke: /"

clean:
	rm -rf $(build)
