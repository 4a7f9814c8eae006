CHECK_DIR ?= $(BUILD)/checks
BRANCH_SCAN_NETLIST ?= $(BRANCH_PLACED_NETLIST)
TOP_SCAN_NETLIST ?= $(PNR_DIR)/sicuani_demod/3_spares.v

scan_shift = CHECK_SIMULATE='$(CHECK_SIMULATE)' python3 scripts/check_scan_shift.py --cells $(CHECK_CELLS) --models $(CHECK_MODELS) \
	--work $(CHECK_DIR)/scan/$(1) --top $(1) --netlist $(2) --bench tests/scan/scan_shift_driver.sv tests/scan/$(1)_scan_tb.sv $(3)

.PHONY: check-scan check-scan-branch check-scan-top
check-scan-branch: $(if $(AS_BUILT),,$(BRANCH_SCAN_NETLIST))
	$(call scan_shift,demod_branch,$(BRANCH_SCAN_NETLIST),--chains 4)

# the partitions run as their own scan netlists, so that chains 0 to 15 are
# shifted from the top's pins through the partitions and back.
check-scan-top: $(if $(AS_BUILT),,$(TOP_SCAN_NETLIST) $(BRANCH_SCAN_NETLIST))
	$(call scan_shift,sicuani_demod,$(TOP_SCAN_NETLIST),--chains 20 --block demod_branch=$(BRANCH_SCAN_NETLIST):4 \
		--through $(foreach branch,0 1 2 3,u_branch$(branch)))

check-scan: check-scan-branch check-scan-top
