CHECK_DIR ?= $(BUILD)/checks
BRANCH_RESET_CASE := tests/cases/branch_qpsk
TOP_RESET_CASE := tests/cases/top_workload

reset_x = CHECK_SIMULATE='$(CHECK_SIMULATE)' python3 scripts/check_reset_x.py --cells $(CHECK_CELLS) --models $(CHECK_MODELS) \
	--work $(CHECK_DIR)/reset/$(1)/$(2) --top $(1) --view $(2) --bench tests/reset_x/x_watch.sv tests/reset_x/$(1)_reset_tb.sv \
	--plusargs $(4) --sources $(3)

.PHONY: check-reset check-reset-branch check-reset-top
check-reset-branch: $(if $(AS_BUILT),,$(BRANCH_NETLIST))
	$(call reset_x,demod_branch,rtl,$(BRANCH_RTL),case=$(BRANCH_RESET_CASE))
	$(call reset_x,demod_branch,synthesis,$(BRANCH_NETLIST),case=$(BRANCH_RESET_CASE))

check-reset-top: $(if $(AS_BUILT),,$(TOP_NETLIST) $(BRANCH_NETLIST))
	$(call reset_x,sicuani_demod,rtl,$(TOP_RTL),case=$(TOP_RESET_CASE))
	$(call reset_x,sicuani_demod,synthesis,$(TOP_NETLIST) $(BRANCH_NETLIST),case=$(TOP_RESET_CASE))

check-reset: check-reset-branch check-reset-top
