# views of the top from its final database, one session for each corner,
# then each mode
run_top_views = mkdir -p $(TOP_DIR)/logs && \
	FLOW_OUT=$(TOP_DIR) FLOW_THREADS=$(PNR_THREADS) FLOW_CORNER=$(2) FLOW_SDC='$(1)' \
	FLOW_HOOKS=$(PNR_HOOKS) FLOW_BLOCK_VIEWS=$(BLOCK_VIEWS_sicuani_demod) \
	$(PNR) -exit flow/sicuani_demod/views.tcl > $(TOP_DIR)/logs/views_$(2).log 2>&1 || \
	{ tail -n 20 $(TOP_DIR)/logs/views_$(2).log; exit 1; }
TOP_VIEWS := $(TOP_DIR)/views
TOP_HANDOFF := $(TOP_VIEWS)/sicuani_demod.lef $(TOP_VIEWS)/sicuani_demod.v \
	$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/sicuani_demod_$(corner).lib $(TOP_VIEWS)/sicuani_demod_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/sicuani_demod.$(mode).sdc) \
	$(foreach grade,$(VIEW_GRADES),$(TOP_VIEWS)/sicuani_demod.func_$(grade).sdc)

$(TOP_HANDOFF) &: $(STAMPS)/pnr-sicuani_demod-views.sum
	$(foreach corner,$(VIEW_CORNERS),export $(TOP_GRADE_SETTINGS) && $(call run_top_views,$(TOP_SDC),$(corner)) && ) true
	$(foreach mode,$(VIEW_MODES),export $(call grade_settings,$(LAYOUT_GRADE)) && \
		$(call run_top_views,constraints/sicuani_demod.$(mode).sdc,$(mode)) && ) true
	$(foreach grade,$(VIEW_GRADES),export $(call grade_settings,$(grade)) && \
		$(call run_top_views,constraints/sicuani_demod.func.sdc,func_$(grade)) && ) true
$(STAMPS)/pnr-sicuani_demod-views.sum: FORCE $(TOP_DIR)/6_final.odb $(BRANCH_VIEW_FILES)
	$(call stamp,$(TOP_DIR)/6_final.odb $(BRANCH_VIEW_FILES) $(foreach mode,$(VIEW_MODES),constraints/sicuani_demod.$(mode).sdc) \
		$(FLOW_LIB) $(PNR_HOOKS) flow/sicuani_demod/setup.tcl flow/sicuani_demod/views.tcl,$(FLOW_SETTINGS_sicuani_demod) \
		$(foreach grade,115 130,$(call grade_settings,$(grade))))

# the final stage of each level writes its netlist and extracted
# parasitics beside its database.
FINAL_CORNERS := slow fast
BRANCH_FINAL := $(BRANCH_DIR)/6_final.v $(foreach corner,$(FINAL_CORNERS),$(BRANCH_DIR)/6_final_$(corner).spef)
TOP_FINAL := $(TOP_DIR)/6_final.v $(foreach corner,$(FINAL_CORNERS),$(TOP_DIR)/6_final_$(corner).spef)
$(BRANCH_FINAL): $(BRANCH_DIR)/6_final.odb
	test -f $@
$(TOP_FINAL): $(TOP_DIR)/6_final.odb
	test -f $@

# clock report of the final layouts with extracted parasitics
# A missed target leaves the report, which the hand-off carries all the
# same, and its result, which the final checks judge.
FINAL_DIR := $(BUILD)/final_checks
FINAL_CLOCK_REPORT := $(FINAL_DIR)/clock/reports/clock_report.txt
$(FINAL_CLOCK_REPORT): $(BRANCH_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(BRANCH_FINAL) $(TOP_FINAL) $(BRANCH_VIEW_FILES) \
		scripts/clock_report.tcl scripts/clock_checks.mk
	rm -f $@ $(@D)/clock_summary.txt
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final CLOCK_DIR=$(FINAL_DIR)/clock \
		TOP_CLOCK_DB=$(TOP_DIR)/6_final.odb BRANCH_CLOCK_SPEF=$(BRANCH_DIR)/6_final_%.spef \
		TOP_CLOCK_SPEF=$(TOP_DIR)/6_final_%.spef || test -s $@

# the same at the 115 MHz grade, whose gate enables have a longer period
FINAL_CLOCK_REPORT_115 := $(FINAL_DIR)/clock_115/reports/clock_report.txt
$(FINAL_CLOCK_REPORT_115): $(BRANCH_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(BRANCH_FINAL) $(TOP_FINAL) $(BRANCH_VIEW_FILES) \
		scripts/clock_report.tcl scripts/clock_checks.mk
	rm -f $@ $(@D)/clock_summary.txt
	$(MAKE) --no-print-directory clock-report TIMING_GRADE=115 CLOCK_STAGE=6_final CLOCK_DIR=$(FINAL_DIR)/clock_115 \
		TOP_CLOCK_DB=$(TOP_DIR)/6_final.odb BRANCH_CLOCK_SPEF=$(BRANCH_DIR)/6_final_%.spef \
		TOP_CLOCK_SPEF=$(TOP_DIR)/6_final_%.spef || test -s $@

# timing views of both levels against full timing of their routed layouts,
# and the top's boundary slack with the partitions by their view and flat
VIEW_CHECK_DIR ?= $(BUILD)/view_check
VIEW_CHECK_THREADS ?= 4
VIEW_TOLERANCE_NS := 0.02
VIEW_CHECK_GRADES := 115 130
BOUNDARY_CORNERS := slow fast

# one session: $(1) name, $(2) its variables
view_session = rm -f $(VIEW_CHECK_DIR)/data/$(1); start=$$(date +%s); \
	$(2) VIEW_THREADS=$(VIEW_CHECK_THREADS) VIEW_DATA=$(VIEW_CHECK_DIR)/data/$(1) \
	$(PNR) -exit scripts/view_check.tcl > $(VIEW_CHECK_DIR)/logs/$(1).log 2>&1 || tail -n 3 $(VIEW_CHECK_DIR)/logs/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEW_CHECK_DIR)/logs/runtimes.txt;

# arcs of a corner's view, under the constraints that it was written with
view_branch = VIEW_STEP=arcs VIEW_LEVEL=demod_branch VIEW_TIMING=full VIEW_CORNER=$(1) VIEW_PROBE_LOAD=0 \
	$(call grade_settings,$(BRANCH_LAYOUT_GRADE)) VIEW_SDC=$(BRANCH_DIR)/view_$(1).sdc VIEW_DB=$(BRANCH_DIR)/6_final.odb \
	VIEW_SPEF=$(BRANCH_VIEWS)/demod_branch_$(1).spef
view_top = VIEW_STEP=arcs VIEW_LEVEL=sicuani_demod VIEW_TIMING=full VIEW_CORNER=$(1) VIEW_PROBE_LOAD=0 \
	$(TOP_GRADE_SETTINGS) VIEW_SDC=$(TOP_DIR)/view_$(1).sdc \
	VIEW_TOP_NETLIST=$(TOP_DIR)/6_final.v VIEW_BRANCH_NETLIST=$(BRANCH_DIR)/6_final.v \
	VIEW_TOP_SPEF=$(TOP_VIEWS)/sicuani_demod_$(1).spef VIEW_BRANCH_SPEF=$(BRANCH_VIEWS)/demod_branch_$(1).spef

# boundary slack: $(1) grade, $(2) corner, $(3) mode
boundary_view = VIEW_STEP=boundary VIEW_LEVEL=sicuani_demod VIEW_TIMING=view VIEW_CORNER=$(2) \
	$(call grade_settings,$(1)) VIEW_SDC=constraints/sicuani_demod.$(3).sdc VIEW_DB=$(TOP_DIR)/6_final.odb \
	VIEW_SPEF=$(TOP_DIR)/6_final_$(2).spef VIEW_BLOCK_VIEWS=$(BRANCH_VIEWS)
boundary_flat = VIEW_STEP=boundary VIEW_LEVEL=sicuani_demod VIEW_TIMING=full VIEW_CORNER=$(2) \
	$(call grade_settings,$(1)) VIEW_SDC=constraints/sicuani_demod.$(3).sdc \
	VIEW_TOP_NETLIST=$(TOP_DIR)/6_final.v VIEW_BRANCH_NETLIST=$(BRANCH_DIR)/6_final.v \
	VIEW_TOP_SPEF=$(TOP_DIR)/6_final_$(2).spef VIEW_BRANCH_SPEF=$(BRANCH_DIR)/6_final_$(2).spef
boundary_cases := $(foreach grade,$(VIEW_CHECK_GRADES),$(foreach corner,$(BOUNDARY_CORNERS),$(grade).$(corner).func)) \
	$(foreach corner,$(BOUNDARY_CORNERS),$(LAYOUT_GRADE).$(corner).shift)
boundary_word = $(word $(2),$(subst ., ,$(1)))

.PHONY: view-check
view-check: $(if $(AS_BUILT),,$(TOP_HANDOFF) $(BRANCH_HANDOFF) $(BRANCH_FINAL) $(TOP_FINAL))
	rm -rf $(VIEW_CHECK_DIR)/reports
	mkdir -p $(VIEW_CHECK_DIR)/data $(VIEW_CHECK_DIR)/logs $(VIEW_CHECK_DIR)/reports
	rm -f $(VIEW_CHECK_DIR)/logs/runtimes.txt
	$(foreach corner,$(VIEW_CORNERS),$(call view_session,demod_branch.$(corner),$(call view_branch,$(corner))))
	$(foreach corner,$(VIEW_CORNERS),$(call view_session,sicuani_demod.$(corner),$(call view_top,$(corner))))
	$(foreach case,$(boundary_cases),\
		$(call view_session,boundary_view.$(case),$(call boundary_view,$(call boundary_word,$(case),1),$(call boundary_word,$(case),2),$(call boundary_word,$(case),3))) \
		$(call view_session,boundary_flat.$(case),$(call boundary_flat,$(call boundary_word,$(case),1),$(call boundary_word,$(case),2),$(call boundary_word,$(case),3))))
	python3 scripts/view_check.py --tolerance $(VIEW_TOLERANCE_NS) \
		--report $(VIEW_CHECK_DIR)/reports/view_check.txt --summary $(VIEW_CHECK_DIR)/reports/view_summary.txt \
		$(foreach corner,$(VIEW_CORNERS),--session demod_branch.$(corner) $(VIEW_CHECK_DIR)/data/demod_branch.$(corner) \
			$(BRANCH_VIEWS)/demod_branch_$(corner).lib) \
		$(foreach corner,$(VIEW_CORNERS),--session sicuani_demod.$(corner) $(VIEW_CHECK_DIR)/data/sicuani_demod.$(corner) \
			$(TOP_VIEWS)/sicuani_demod_$(corner).lib) \
		$(foreach case,$(boundary_cases),--boundary \
			"$(call boundary_word,$(case),3) mode, $(word 1,$(GRADE_$(call boundary_word,$(case),1))) ns ($(call boundary_word,$(case),1) MHz), $(call boundary_word,$(case),2)" \
			$(VIEW_CHECK_DIR)/data/boundary_view.$(case) $(VIEW_CHECK_DIR)/data/boundary_flat.$(case))

# hand-off
# the manifest names the final databases, the sign-off run of each level and
# whether that run read the same files, and the commit of the sources.
HANDOFF_DIR := $(BUILD)/handoff
LAYOUT_SOURCES := rtl designs constraints tools flow Makefile ':!flow/handoff.mk' \
	':!flow/demod_branch/abstract.tcl' ':!flow/demod_branch/constraints.tcl' ':!flow/sicuani_demod/views.tcl'
.PHONY: views-top handoff pin-table
views-top: $(TOP_HANDOFF)

handoff: $(TOP_GDS) $(BRANCH_GDS) $(TOP_HANDOFF) $(BRANCH_HANDOFF) $(FINAL_CLOCK_REPORT) $(FINAL_CLOCK_REPORT_115)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).views_failed
	$(MAKE) --no-print-directory view-check || touch $(HANDOFF_DIR).views_failed
	mkdir -p $(HANDOFF_DIR)
	cp $(TOP_GDS) $(HANDOFF_DIR)/sicuani_demod.gds
	cp $(BRANCH_GDS) $(HANDOFF_DIR)/demod_branch.gds
	cp $(TOP_HANDOFF) $(BRANCH_HANDOFF) $(HANDOFF_DIR)
	cp $(FINAL_CLOCK_REPORT) $(HANDOFF_DIR)/sicuani_demod_clock.txt
	cp $(FINAL_CLOCK_REPORT_115) $(HANDOFF_DIR)/sicuani_demod_clock_115.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --sources $(LAYOUT_SOURCES) --layout-grade $(LAYOUT_GRADE) \
		--level demod_branch $(BRANCH_DIR) $(BUILD)/signoff/demod_branch.whole/report.json \
		--level sicuani_demod $(TOP_DIR) $(BUILD)/signoff/sicuani_demod.whole/report.json \
		--run demod_branch_130 $(BUILD)/signoff/demod_branch_130.whole/report.json \
		--run sicuani_demod_130 $(BUILD)/signoff/sicuani_demod_130.whole/report.json \
		--check view_check $(VIEW_CHECK_DIR)/reports/view_summary.txt $(VIEW_CHECK_DIR)/reports/view_check.txt \
		--check boundary_budgets $(FINAL_DIR)/boundary/boundary_budgets.txt $(FINAL_DIR)/boundary/boundary_budgets.txt \
		--check boundary_budgets_115 $(FINAL_DIR)/boundary_115/boundary_budgets.txt $(FINAL_DIR)/boundary_115/boundary_budgets.txt
	cp $(VIEW_CHECK_DIR)/reports/view_check.txt $(HANDOFF_DIR)/sicuani_demod_view_check.txt
	cp $(FINAL_DIR)/boundary/boundary_budgets.txt $(HANDOFF_DIR)/demod_branch_budgets.txt
	cp $(FINAL_DIR)/boundary_115/boundary_budgets.txt $(HANDOFF_DIR)/demod_branch_budgets_115.txt
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF_DIR)
	@! test -e $(HANDOFF_DIR).views_failed || { echo "hand-off: the view check failed, see MANIFEST"; exit 1; }

# pins of the top by edge, for the integration notes
pin-table: $(TOP_DIR)/6_final.def
	python3 scripts/pin_table.py $<

# final checks
# every check runs even when one before it fails, and keeps its log and
# result. The sign-off runs go one at a time, the partition first, because
# the top's sign-off reads the partition's report.
IR_LIMIT_PCT := 3.0
final_check = { $(2); } > $(FINAL_DIR)/$(1).log 2>&1 && result=pass || result=fail; \
	echo "$(1) $$result" >> $(FINAL_DIR)/results.txt; echo "$(1): $$result"

.PHONY: check-reset-final check-clock-final check-clock-final-115 signoff-all
check-reset-final: CHECK_DIR := $(FINAL_DIR)
check-reset-final: $(BRANCH_DIR)/6_final.v $(TOP_DIR)/6_final.v
	$(call reset_x,demod_branch,final,$(BRANCH_DIR)/6_final.v,case=$(BRANCH_RESET_CASE))
	$(call reset_x,sicuani_demod,final,$(TOP_DIR)/6_final.v $(BRANCH_DIR)/6_final.v,case=$(TOP_RESET_CASE))

check-clock-final: $(FINAL_CLOCK_REPORT)
	grep -qx 'result pass' $(FINAL_DIR)/clock/reports/clock_summary.txt

check-clock-final-115: $(FINAL_CLOCK_REPORT_115)
	grep -qx 'result pass' $(FINAL_DIR)/clock_115/reports/clock_summary.txt

signoff-all: $(BRANCH_GDS) $(BRANCH_HANDOFF) $(TOP_GDS) $(TOP_NETLIST) $(TOP_HANDOFF)
	mkdir -p $(FINAL_DIR)
	rm -f $(FINAL_DIR)/results.txt
	$(call final_check,bench_top,$(MAKE) --no-print-directory bench-top)
	$(call final_check,signoff_demod_branch,signoff run -j $(SIGNOFF_CORES) signoff/demod_branch.toml --record --out $(BUILD)/signoff/demod_branch.whole)
	$(call final_check,signoff_demod_branch_130,signoff run -j $(SIGNOFF_CORES) signoff/demod_branch_130.toml --record --out $(BUILD)/signoff/demod_branch_130.whole)
	$(call final_check,ir_sources,$(MAKE) --no-print-directory ir-sources)
	$(call final_check,signoff_sicuani_demod,signoff run -j $(SIGNOFF_CORES) signoff/sicuani_demod.toml --record --out $(BUILD)/signoff/sicuani_demod.whole)
	$(call final_check,signoff_sicuani_demod_130,signoff run -j $(SIGNOFF_CORES) signoff/sicuani_demod_130.toml --record --out $(BUILD)/signoff/sicuani_demod_130.whole)
	$(call final_check,scan,$(MAKE) --no-print-directory check-scan CHECK_DIR=$(FINAL_DIR) \
		BRANCH_SCAN_NETLIST=$(BRANCH_DIR)/6_final.v TOP_SCAN_NETLIST=$(TOP_DIR)/6_final.v)
	$(call final_check,reset_synthesis,$(MAKE) --no-print-directory check-reset CHECK_DIR=$(FINAL_DIR))
	$(call final_check,reset_final,$(MAKE) --no-print-directory check-reset-final)
	$(call final_check,clock,$(MAKE) --no-print-directory check-clock-final)
	$(call final_check,clock_115,$(MAKE) --no-print-directory check-clock-final-115)
	$(call final_check,flat_timing,$(MAKE) --no-print-directory flat-timing FLAT_STAGE=6_final FLAT_DIR=$(FINAL_DIR)/flat \
		FLAT_TOP_NETLIST=$(TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(TOP_DIR)/6_final_%.spef FLAT_BRANCH_SPEF=$(BRANCH_DIR)/6_final_%.spef)
	$(call final_check,flat_timing_115,$(MAKE) --no-print-directory flat-timing TIMING_GRADE=115 FLAT_STAGE=6_final \
		FLAT_DIR=$(FINAL_DIR)/flat_115 FLAT_TOP_NETLIST=$(TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(TOP_DIR)/6_final_%.spef \
		FLAT_BRANCH_SPEF=$(BRANCH_DIR)/6_final_%.spef)
	$(call final_check,boundary_budgets,$(MAKE) --no-print-directory boundary-budgets TIMING_GRADE=130 BOUNDARY_DIR=$(FINAL_DIR)/boundary)
	$(call final_check,boundary_budgets_115,$(MAKE) --no-print-directory boundary-budgets TIMING_GRADE=115 BOUNDARY_DIR=$(FINAL_DIR)/boundary_115)
	$(call final_check,views,$(MAKE) --no-print-directory view-check)
	$(call final_check,floorplan,$(MAKE) --no-print-directory check-floorplan)
	$(call final_check,ir_drop,python3 scripts/ir_sum.py --limit $(IR_LIMIT_PCT) --report $(FINAL_DIR)/ir_drop.txt \
		--partition $(BUILD)/signoff/demod_branch.whole/report.json --top $(BUILD)/signoff/sicuani_demod.whole/report.json)
	$(call final_check,ir_drop_130,python3 scripts/ir_sum.py --limit $(IR_LIMIT_PCT) --report $(FINAL_DIR)/ir_drop_130.txt \
		--partition $(BUILD)/signoff/demod_branch_130.whole/report.json --top $(BUILD)/signoff/sicuani_demod_130.whole/report.json)
	cat $(FINAL_DIR)/results.txt
	! grep -q ' fail$$' $(FINAL_DIR)/results.txt
