SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/checks.mk
include tools/mutant_proofs.mk
include tools/release_equal.mk

BUILD := build
STAMPS := $(BUILD)/stamps

# speed grades
# Each grade gives the clk_core period in ns, the partition's port budgets
# as MIN:MAX pairs in ns (ADC, configuration, reset, test inputs, symbols,
# status, scan outputs, and the shift mode's inputs and outputs), and the
# top's test-port input and output budgets in the functional mode. The
# constraints read them from the environment. One layout of each level
# serves both grades, and each sign-off configuration times it at its own
# grade. The plan's speed-grade and boundary-budget sections derive the
# figures.
GRADE_VARIABLES := CORE_PERIOD_NS BRANCH_ADC_NS BRANCH_CONFIG_NS BRANCH_RESET_NS BRANCH_TEST_NS BRANCH_SYMBOL_NS \
	BRANCH_STATUS_NS BRANCH_SCAN_OUT_NS BRANCH_SHIFT_INPUT_NS BRANCH_SHIFT_OUTPUT_NS TOP_TEST_INPUT_MAX_NS TOP_TEST_OUTPUT_MAX_NS
GRADE_115 := 8.695 3.40:4.95 0.00:4.50 0.20:3.30 -0.04:5.70 0.05:6.05 -0.07:7.25 -0.05:7.25 -0.03:19.25 0.00:17.95 3.5 5.2
GRADE_130 := 7.692 3.40:4.95 0.00:4.50 0.20:3.30 -0.04:5.20 0.05:6.05 -0.07:6.70 -0.05:6.65 -0.03:19.25 0.00:17.95 3.0 4.6
# release 1.4's budgets, with which the partition's released netlist,
# layout and views were built
GRADE_115_14 := 8.695 3.75:3.75 0.0:3.5 0.0:3.5 0.0:3.5 0.0:5.2 0.0:5.2 0.0:5.2 0.0:16.0 0.0:16.0 3.5 5.2
GRADE_130_14 := 7.692 3.75:3.75 0.0:4.0 0.0:4.0 0.0:4.0 0.0:6.4 0.0:6.4 0.0:6.4 0.0:16.0 0.0:16.0 3.0 4.6
# release 1.2's budgets at the 130 MHz period, with which run r25 timed release 1.2's layouts
GRADE_130_12 := 7.692 3.75:3.75 0.0:3.5 0.0:3.5 0.0:3.5 0.0:5.2 0.0:5.2 0.0:5.2 0.0:16.0 0.0:16.0 3.5 5.2
grade_settings = $(join $(addsuffix =,$(GRADE_VARIABLES)),$(GRADE_$(1)))

# build grades
# The top is synthesized and laid out at LAYOUT_GRADE, whose figures its
# sign-off reads. Its constraints read only the period and the test ports'
# budgets, so only these enter its sessions and stamps. The partition keeps
# release 1.4's budgets, at 130 MHz for its layout and views and at 115 MHz
# for its synthesis, so that make reproduces its released netlist, layout
# and views byte for byte. Synthesized at 130 MHz it took 1.5% more cell
# area and 58.1% utilization, over the limit of 58%, while the layout
# repairs the 115 MHz netlist to 130 MHz at 57.7% (plan, speed grade).
LAYOUT_GRADE ?= 130
BRANCH_LAYOUT_GRADE ?= 130_14
BRANCH_SYN_GRADE ?= 115_14
$(foreach grade,115 130 $(BRANCH_LAYOUT_GRADE) $(BRANCH_SYN_GRADE),$(if $(filter $(words $(GRADE_$(grade))),$(words $(GRADE_VARIABLES))),,$(error speed grade $(grade) has not $(words $(GRADE_VARIABLES)) figures)))
TOP_GRADE_VARIABLES := CORE_PERIOD_NS TOP_TEST_INPUT_MAX_NS TOP_TEST_OUTPUT_MAX_NS
TOP_GRADE_SETTINGS = $(filter $(addsuffix =%,$(TOP_GRADE_VARIABLES)),$(call grade_settings,$(LAYOUT_GRADE)))

# Every recipe's environment holds the partition's layout grade, and the
# top's sessions set their own figures over it.
$(foreach setting,$(call grade_settings,$(BRANCH_LAYOUT_GRADE)),$(eval export $(setting)))
level_grade = $(if $(filter sicuani_demod,$(1)),$(TOP_GRADE_SETTINGS))

# what each level's synthesis and layout stages are redone for, beside their files
FLOW_SETTINGS_demod_branch = $(TOOL_VERSIONS) $(call grade_settings,$(BRANCH_LAYOUT_GRADE))
FLOW_SETTINGS_sicuani_demod = $(TOOL_VERSIONS) $(TOP_GRADE_SETTINGS)

# design description
design_field = $(shell python3 -c 'import glob, json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(*(name for pattern in (value if isinstance(value, list) else [value]) for name in sorted(glob.glob(pattern)) or [pattern]))' $(1) $(2))
bench_runs = python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(1)

BRANCH_RTL := $(call design_field,designs/demod_branch.json,files)
TOP_RTL := $(call design_field,designs/sicuani_demod.json,files)
BRANCH_BENCH := $(call design_field,designs/demod_branch.json,bench files)
TOP_BENCH := $(call design_field,designs/sicuani_demod.json,bench files)
BRANCH_SDC := constraints/demod_branch.func.sdc
TOP_SDC := constraints/sicuani_demod.func.sdc
TOP_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# content stamps
# A stamp is rewritten only when the content of its inputs or the words of its command change, so a new date alone redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1) /dev/null; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all lint cases bench bench-branch bench-top syn-branch syn-top equiv-branch early signoff test clean
all: syn-branch syn-top

# lint
$(STAMPS)/lint: $(STAMPS)/lint.sum
	$(call lint_rtl,demod_branch,$(BRANCH_RTL))
	$(call lint_rtl,sicuani_demod,$(TOP_RTL))
	touch $@
$(STAMPS)/lint.sum: FORCE
	$(call stamp,$(TOP_RTL) $(LINT_MODELS),$(TOOL_VERSIONS))
lint: $(STAMPS)/lint

# reference cases: the model's own set, then the project's further top cases
MODEL := $(sort $(wildcard model/*.py))
MORE_CASES := tests/more_cases/generate_top_cases.py
$(STAMPS)/cases: $(STAMPS)/cases.sum
	python3 model/generate_cases.py
	python3 $(MORE_CASES)
	touch $@
$(STAMPS)/cases.sum: FORCE
	$(call stamp,$(MODEL) $(MORE_CASES))
cases: $(STAMPS)/cases

# benches on the RTL, in four states
CASES := $(sort $(shell find tests/cases -type f 2>/dev/null))
# $(1) design, $(2) bench top, $(3) sources, $(4) clk_core period, $(5) log folder, if not the design's
run_bench = mkdir -p $(BUILD)/bench/$(or $(5),$(1)); run=0; failed=0; \
	while read -r words; do \
		run=$$((run + 1)); log=$(BUILD)/bench/$(or $(5),$(1))/run$$run.log; \
		echo "$(or $(5),$(1)) run $$run: $$words"; \
		( $(call simulate,$(2),$(3),$$words +period_ns=$(4),$$log) ) || failed=$$((failed + 1)); \
	done < <($(call bench_runs,designs/$(1).json)); \
	echo "$(or $(5),$(1)): $$((run - failed)) of $$run runs passed"; test $$failed -eq 0

$(STAMPS)/bench-branch: $(STAMPS)/bench-branch.sum
	$(call run_bench,demod_branch,demod_branch_tb,$(BRANCH_RTL) $(BRANCH_BENCH),8.695)
	touch $@
$(STAMPS)/bench-branch.sum: FORCE
	$(call stamp,designs/demod_branch.json $(BRANCH_RTL) $(BRANCH_BENCH) $(CASES),$(TOOL_VERSIONS))

# the top's bench also needs models of the SRAMs, from the kit, and of the cells behind the clock wrappers
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_BENCH_MODELS := $(sort $(wildcard tests/models/*.v)) $(foreach macro,$(TOP_MACROS),$(SRAM_MODELS)/$(macro).v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# the top's bench runs at both grades' periods
$(STAMPS)/bench-top: $(STAMPS)/bench-top.sum
	$(foreach grade,115 130,$(call run_bench,sicuani_demod,sicuani_demod_tb,$(TOP_RTL) $(TOP_BENCH) $(TOP_BENCH_MODELS),$(word 1,$(GRADE_$(grade))),sicuani_demod-$(grade)) && ) true
	touch $@
$(STAMPS)/bench-top.sum: FORCE
	$(call stamp,designs/sicuani_demod.json $(TOP_RTL) $(TOP_BENCH) $(TOP_BENCH_MODELS) $(CASES),$(TOOL_VERSIONS) $(GRADE_115) $(GRADE_130))

bench-branch: $(STAMPS)/bench-branch
bench-top: $(STAMPS)/bench-top
bench: bench-branch bench-top

# synthesis
BRANCH_NETLIST := $(BUILD)/syn/demod_branch/demod_branch.v
TOP_NETLIST := $(BUILD)/syn/sicuani_demod/sicuani_demod.v
# the partition is built at high effort, which took 1.8% off release 1.1's cell area and leaves room for the
# load conditions inside the released outline
BRANCH_SYN_OPTIONS := -reset rst_core_n -clock_gate sg13g2_slgcp_1 -effort high
TOP_SYN_OPTIONS := -blackbox demod_branch -reset rst_core_n -reset rst_fec_n -reset rst_apb_n $(addprefix -macro ,$(TOP_MACROS)) -clock_gate sg13g2_slgcp_1

$(BRANCH_NETLIST): $(STAMPS)/syn-branch.sum
	export $(call grade_settings,$(BRANCH_SYN_GRADE)) && $(call synthesize,demod_branch,$(@D),$(BRANCH_SDC),$(BRANCH_SYN_OPTIONS),$(BRANCH_RTL))
$(STAMPS)/syn-branch.sum: FORCE
	$(call stamp,$(BRANCH_RTL) $(BRANCH_SDC) tools/synth.tcl tools/tie_gate_test.py,$(FLOW_SETTINGS_demod_branch) $(BRANCH_SYN_OPTIONS) $(SYNTH_THREADS) $(call grade_settings,$(BRANCH_SYN_GRADE)))
syn-branch: $(BRANCH_NETLIST)
	@$(call synthesis_result,$(<D))
	@cat $(<D)/counts.txt

$(TOP_NETLIST): $(STAMPS)/syn-top.sum
	export $(TOP_GRADE_SETTINGS) && $(call synthesize,sicuani_demod,$(@D),$(TOP_SDC),$(TOP_SYN_OPTIONS),$(TOP_RTL))
$(STAMPS)/syn-top.sum: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tie_gate_test.py,$(FLOW_SETTINGS_sicuani_demod) $(TOP_SYN_OPTIONS) $(SYNTH_THREADS))
syn-top: $(TOP_NETLIST)
	@$(call synthesis_result,$(<D))
	@cat $(<D)/counts.txt

# layout
include flow/flow.mk
include flow/top.mk
include scripts/check_scan_shift.mk scripts/check_reset_x.mk scripts/clock_checks.mk scripts/boundary.mk
include flow/eco.mk
include flow/handoff.mk

# equivalence of the partition's placed netlist with its RTL
.PHONY: placed-branch early-branch early-top early-branch-130 early-top-130
placed-branch: $(BRANCH_PLACED_DEF) $(BRANCH_PLACED_NETLIST)

$(STAMPS)/equiv-branch: $(STAMPS)/equiv-branch.sum
	$(call prove_equal,demod_branch,$(BRANCH_PLACED_NETLIST),$(BUILD)/equiv/demod_branch,$(BRANCH_RTL),$(BUILD)/syn/demod_branch/stages)
	touch $@
$(STAMPS)/equiv-branch.sum: FORCE $(BRANCH_PLACED_NETLIST) $(BRANCH_NETLIST)
	$(call stamp,$(BRANCH_PLACED_NETLIST) $(BRANCH_NETLIST) $(BRANCH_RTL) $(EQUIV_FILES),$(TOOL_VERSIONS))
equiv-branch: $(STAMPS)/equiv-branch

# sign-off
SIGNOFF_CORES ?= 2
early-branch: $(BRANCH_PLACED_DEF)
	signoff run -j $(SIGNOFF_CORES) signoff/demod_branch.toml --early $(BRANCH_PLACED_DEF)

early-top: $(TOP_NETLIST)
	signoff run -j $(SIGNOFF_CORES) signoff/sicuani_demod.toml --early $(TOP_NETLIST)

early-branch-130: $(BRANCH_PLACED_DEF)
	signoff run -j $(SIGNOFF_CORES) signoff/demod_branch_130.toml --early $(BRANCH_PLACED_DEF) --out $(BUILD)/signoff/demod_branch_130.early

early-top-130: $(TOP_NETLIST)
	signoff run -j $(SIGNOFF_CORES) signoff/sicuani_demod_130.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/sicuani_demod_130.early

early: early-branch early-top early-branch-130 early-top-130

test:
	bash scripts/test_steps.sh

# unit benches of the partition's units (the correlator and timing unit at LAGS 13, 26 and 52) and of the top's units
.PHONY: unit
unit:
	UNIT_BUILD=$(abspath $(BUILD))/unit/correlator bash tests/unit/correlator/run.sh
	bash tests/unit/phase/run.sh $(abspath $(BUILD))/unit/phase
	$(MAKE) --no-print-directory -C tests/unit/timing all lags_52 build=$(abspath $(BUILD))/unit/timing
	$(MAKE) --no-print-directory -C tests/unit/top all build=$(abspath $(BUILD))/unit/top rtl=$(abspath rtl)

# occupancy of the FIFOs and alignment buffers on the locked workload, at each period given
OCCUPANCY_PERIODS ?= 8.695 7.692
.PHONY: occupancy
occupancy:
	bash tests/occupancy/run.sh $(BUILD)/occupancy/rtl rtl "+test=workload +cases=top_workload" $(OCCUPANCY_PERIODS)

# every level from its sources to GDS, sign-off of each, then the project's own checks
signoff: signoff-all

# where each level's power goes, by unit, register group, clock gate, clock net and SRAM
STDCELL_TYP_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIBS := $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
.PHONY: power-analysis
power-analysis:
	mkdir -p $(BUILD)/power
	python3 scripts/power_analysis.py --run $(BUILD)/signoff/demod_branch.whole --depth 2 \
		--liberty $(STDCELL_TYP_LIB) --output $(BUILD)/power/demod_branch.rst
	python3 scripts/power_analysis.py --run $(BUILD)/signoff/sicuani_demod.whole --depth 2 \
		--liberty $(STDCELL_TYP_LIB) $(addprefix --liberty ,$(SRAM_TYP_LIBS)) --liberty $(BRANCH_VIEWS)/demod_branch_typ.lib \
		--partition demod_branch=$(BUILD)/signoff/demod_branch.whole/report.json --output $(BUILD)/power/sicuani_demod.rst

# tables of each level's spare cells, from the final DEFs of the run named by RUN
.PHONY: spare-tables
spare-tables: $(BRANCH_DIR)/6_final.def $(TOP_DIR)/6_final.def
	test -n "$(RUN)"
	python3 scripts/spare_table.py --def $(BRANCH_DIR)/6_final.def --output doc/spares/demod_branch.csv --run $(RUN)
	python3 scripts/spare_table.py --def $(TOP_DIR)/6_final.def --output doc/spares/sicuani_demod.csv --run $(RUN)

# power of each level by class, from the sign-off's power reports
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --report $(BUILD)/signoff/demod_branch.whole/report.json
	python3 scripts/power_breakdown.py --report $(BUILD)/signoff/sicuani_demod.whole/report.json --partition $(BUILD)/signoff/demod_branch.whole/report.json \
		--layout $(TOP_DIR)/6_final.def

# power of the 130 MHz grade, from both levels' sign-offs at that grade
.PHONY: power-breakdown-130
power-breakdown-130:
	python3 scripts/power_breakdown.py --report $(BUILD)/signoff/demod_branch_130.whole/report.json
	python3 scripts/power_breakdown.py --report $(BUILD)/signoff/sicuani_demod_130.whole/report.json \
		--partition $(BUILD)/signoff/demod_branch_130.whole/report.json --layout $(TOP_DIR)/6_final.def

# IR feed points of the top, where the assumed chip grid crosses its TopMetal1 stripes
.PHONY: ir-sources
ir-sources: $(TOP_DIR)/6_final.def
	python3 scripts/chip_grid_sources.py $< signoff/sicuani_demod.sources.toml

clean:
	rm -rf $(STAMPS) $(BUILD)/syn/demod_branch $(BUILD)/syn/sicuani_demod $(BUILD)/bench $(BUILD)/equiv
