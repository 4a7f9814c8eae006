CLOCK_DIR ?= $(BUILD)/clockrep
CLOCK_THREADS ?= 2
CLOCK_CORNERS := slow fast

# the speed grade that the sessions time at, the layout's own unless given
TIMING_GRADE ?= $(LAYOUT_GRADE)

# clock report, from the databases of one stage of both levels
CLOCK_STAGE ?= 4_cts
BRANCH_CLOCK_DB ?= $(PNR_DIR)/demod_branch/$(CLOCK_STAGE).odb
TOP_CLOCK_DB ?= $(PNR_DIR)/sicuani_demod/$(CLOCK_STAGE).odb

# extracted parasitics are read where a file exists for the corner (% in
# the path), and estimated from the placement otherwise.
BRANCH_CLOCK_SPEF ?= $(PNR_DIR)/demod_branch/$(CLOCK_STAGE)_%.spef
TOP_CLOCK_SPEF ?= $(PNR_DIR)/sicuani_demod/$(CLOCK_STAGE)_%.spef

# one measurement: $(1) level, $(2) database, $(3) mode, $(4) corner, $(5) parasitics
# A failed measurement leaves its reason for the report, which then fails.
clock_measure = name=$(1).$(3).$(4); rm -f $(CLOCK_DIR)/data/$$name; \
	$(call grade_settings,$(TIMING_GRADE)) CLOCK_STEP=measure CLOCK_DIR=$(CLOCK_DIR) CLOCK_THREADS=$(CLOCK_THREADS) CLOCK_DB=$(2) \
	CLOCK_SDC=constraints/$(1).$(3).sdc CLOCK_CORNER=$(4) CLOCK_SPEF='$(wildcard $(subst %,$(4),$(5)))' \
	CLOCK_DATA=$(CLOCK_DIR)/data/$$name $(if $(filter sicuani_demod,$(1)),FLOW_BLOCK_VIEWS=$(BRANCH_VIEWS)) \
	$(PNR) -exit scripts/clock_report.tcl > $(CLOCK_DIR)/logs/$$name.log 2>&1 || tail -n 3 $(CLOCK_DIR)/logs/$$name.log;

.PHONY: clock-report
clock-report: $(if $(AS_BUILT),,$(BRANCH_CLOCK_DB) $(TOP_CLOCK_DB) $(BRANCH_VIEW_FILES))
	mkdir -p $(CLOCK_DIR)/data $(CLOCK_DIR)/logs $(CLOCK_DIR)/reports
	$(foreach corner,$(CLOCK_CORNERS),\
		$(call clock_measure,demod_branch,$(BRANCH_CLOCK_DB),func,$(corner),$(BRANCH_CLOCK_SPEF)) \
		$(call clock_measure,sicuani_demod,$(TOP_CLOCK_DB),func,$(corner),$(TOP_CLOCK_SPEF)) \
		$(call clock_measure,sicuani_demod,$(TOP_CLOCK_DB),shift,$(corner),$(TOP_CLOCK_SPEF)))
	CLOCK_STEP=report CLOCK_DIR=$(CLOCK_DIR) CLOCK_REPORT=$(CLOCK_DIR)/reports/clock_report.txt \
		CLOCK_SUMMARY=$(CLOCK_DIR)/reports/clock_summary.txt $(PNR) -exit scripts/clock_report.tcl

# flat timing of the top with its partitions, from the netlists of one stage
FLAT_STAGE ?= 3_spares
FLAT_TOP_NETLIST ?= $(PNR_DIR)/sicuani_demod/$(FLAT_STAGE).v
FLAT_BRANCH_NETLIST ?= $(PNR_DIR)/demod_branch/$(FLAT_STAGE).v
FLAT_CLOCKS ?= auto
FLAT_DIR ?= $(CLOCK_DIR)/flat

# parasitics are given as paths with % for the corner, both levels or neither.
FLAT_TOP_SPEF ?=
FLAT_BRANCH_SPEF ?=

# one session: $(1) mode, $(2) corner
flat_session = name=$(1).$(2); rm -f $(FLAT_DIR)/data/$$name $(FLAT_DIR)/data/$$name.paths; \
	$(call grade_settings,$(TIMING_GRADE)) FLAT_STEP=measure FLAT_DIR=$(FLAT_DIR) FLAT_THREADS=$(CLOCK_THREADS) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BRANCH_NETLIST=$(FLAT_BRANCH_NETLIST) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_TOP_SPEF='$(subst %,$(2),$(FLAT_TOP_SPEF))' FLAT_BRANCH_SPEF='$(subst %,$(2),$(FLAT_BRANCH_SPEF))' \
	FLAT_DATA=$(FLAT_DIR)/data/$$name $(PNR) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$$name.log 2>&1 || \
	tail -n 3 $(FLAT_DIR)/logs/$$name.log;

.PHONY: flat-timing
flat-timing: $(if $(AS_BUILT),,$(FLAT_TOP_NETLIST) $(FLAT_BRANCH_NETLIST))
	mkdir -p $(FLAT_DIR)/data $(FLAT_DIR)/logs $(FLAT_DIR)/reports
	$(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(call flat_session,$(mode),$(corner))))
	FLAT_STEP=report FLAT_DIR=$(FLAT_DIR) FLAT_REPORT=$(FLAT_DIR)/reports/flat_timing.txt \
		FLAT_SUMMARY=$(FLAT_DIR)/reports/flat_summary.txt $(PNR) -exit scripts/flat_timing.tcl

# failing endpoints by path class, at both levels and flat, in both modes
# and at both corners, from the databases and parasitics of one stage
PC_STAGE ?= 6_final
PC_DIR ?= $(BUILD)/path_classes
PC_PNR_DIR ?= $(PNR_DIR)
PC_THREADS ?= 2
PC_WINDOW ?= 0.5
PC_SESSIONS := $(foreach level,demod_branch sicuani_demod flat,$(foreach mode,func shift,$(foreach corner,slow fast,$(level).$(mode).$(corner))))
pc_level = $(word 1,$(subst ., ,$(1)))
pc_corner = $(word 3,$(subst ., ,$(1)))

$(PC_DIR)/data/%: FORCE
	@mkdir -p $(PC_DIR)/data $(PC_DIR)/logs
	@rm -f $@
	$(call grade_settings,$(TIMING_GRADE)) PC_LEVEL=$(call pc_level,$*) PC_MODE=$(word 2,$(subst ., ,$*)) PC_CORNER=$(call pc_corner,$*) PC_DATA=$@ PC_WINDOW=$(PC_WINDOW) FLOW_THREADS=$(PC_THREADS) \
		PC_DB=$(PC_PNR_DIR)/$(call pc_level,$*)/$(PC_STAGE).odb PC_SPEF=$(PC_PNR_DIR)/$(call pc_level,$*)/$(PC_STAGE)_$(call pc_corner,$*).spef \
		PC_TOP_NETLIST=$(PC_PNR_DIR)/sicuani_demod/$(PC_STAGE).v PC_BRANCH_NETLIST=$(PC_PNR_DIR)/demod_branch/$(PC_STAGE).v \
		PC_TOP_SPEF=$(PC_PNR_DIR)/sicuani_demod/$(PC_STAGE)_$(call pc_corner,$*).spef \
		PC_BRANCH_SPEF=$(PC_PNR_DIR)/demod_branch/$(PC_STAGE)_$(call pc_corner,$*).spef \
		$(if $(filter sicuani_demod,$(call pc_level,$*)),FLOW_BLOCK_VIEWS=$(PC_PNR_DIR)/demod_branch/views) \
		$(PNR) -exit scripts/path_classes.tcl > $(PC_DIR)/logs/$*.log 2>&1 || tail -n 3 $(PC_DIR)/logs/$*.log

.PHONY: path-classes
path-classes: $(addprefix $(PC_DIR)/data/,$(PC_SESSIONS))
	python3 scripts/path_classes.py --title "Failing endpoints by path class, $(PC_STAGE), clk_core $(word 1,$(GRADE_$(TIMING_GRADE))) ns" \
		--sessions $(addprefix $(PC_DIR)/data/,$(PC_SESSIONS)) --output $(PC_DIR)/path_classes.txt
