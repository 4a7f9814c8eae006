# the partition's port budgets against the time that the top takes outside
# each pin, in both modes at both corners, at the grade that TIMING_GRADE names
BOUNDARY_DIR ?= $(BUILD)/boundary
BOUNDARY_THREADS ?= 4
BOUNDARY_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode).$(corner)))
BOUNDARY_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
BOUNDARY_BRANCH_NETLIST ?= $(BRANCH_DIR)/6_final.v
BOUNDARY_TOP_SPEF ?= $(TOP_DIR)/6_final_%.spef
BOUNDARY_BRANCH_SPEF ?= $(BRANCH_DIR)/6_final_%.spef

# one session: $(1) flat or partition, $(2) mode, $(3) corner
boundary_session = rm -f $(BOUNDARY_DIR)/$(1)/$(2).$(3); \
	$(call grade_settings,$(TIMING_GRADE)) FLOW_THREADS=$(BOUNDARY_THREADS) BOUNDARY_LEVEL=$(1) BOUNDARY_MODE=$(2) BOUNDARY_CORNER=$(3) \
	BOUNDARY_TOP_NETLIST=$(BOUNDARY_TOP_NETLIST) BOUNDARY_BRANCH_NETLIST=$(BOUNDARY_BRANCH_NETLIST) \
	BOUNDARY_TOP_SPEF=$(subst %,$(3),$(BOUNDARY_TOP_SPEF)) BOUNDARY_BRANCH_SPEF=$(subst %,$(3),$(BOUNDARY_BRANCH_SPEF)) \
	BOUNDARY_DATA=$(BOUNDARY_DIR)/$(1)/$(2).$(3) $(PNR) -exit scripts/boundary.tcl > $(BOUNDARY_DIR)/logs/$(1).$(2).$(3).log 2>&1 || \
	tail -n 3 $(BOUNDARY_DIR)/logs/$(1).$(2).$(3).log;

.PHONY: boundary-budgets
boundary-budgets: $(if $(AS_BUILT),,$(BOUNDARY_TOP_NETLIST) $(BOUNDARY_BRANCH_NETLIST))
	mkdir -p $(BOUNDARY_DIR)/flat $(BOUNDARY_DIR)/partition $(BOUNDARY_DIR)/logs
	$(foreach session,$(BOUNDARY_SESSIONS),$(foreach level,flat partition,\
		$(call boundary_session,$(level),$(word 1,$(subst ., ,$(session))),$(word 2,$(subst ., ,$(session))))))
	python3 scripts/boundary_budget.py --flat $(BOUNDARY_DIR)/flat --partition $(BOUNDARY_DIR)/partition \
		--sessions $(BOUNDARY_SESSIONS) --settings $(call grade_settings,$(TIMING_GRADE)) \
		--config signoff/demod_branch.grade$(TIMING_GRADE).toml \
		--title "Partition port budgets at clk_core $(word 1,$(GRADE_$(TIMING_GRADE))) ns" \
		--output $(BOUNDARY_DIR)/boundary_budgets.txt --pins $(BOUNDARY_DIR)/boundary_pins.txt
