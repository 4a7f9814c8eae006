# the ECO run by hand (eco-branch, eco-top); the release's own ECO of the
# top, fifo_read, is built with the rest of the release below
ECO_NAME ?= rehearsal

# a metal-only change of a level's final database, written as a variant
# beside the level: $(1) level, $(2) constraints, $(3) ECO
run_eco = mkdir -p $(PNR_DIR)/$(1)-$(3)/logs $(PNR_DIR)/$(1)-$(3)/reports && \
	FLOW_OUT=$(PNR_DIR)/$(1)-$(3) FLOW_LEVEL=$(1) FLOW_START=$(PNR_DIR)/$(1)/6_final.odb FLOW_EDITS=eco/$(3)/$(1).edits \
	FLOW_THREADS=$(PNR_THREADS) FLOW_SDC='$(2)' FLOW_HOOKS=$(PNR_HOOKS) $(if $(BLOCK_VIEWS_$(1)),FLOW_BLOCK_VIEWS=$(BLOCK_VIEWS_$(1))) \
	$(PNR) -exit flow/lib/eco_metal.tcl > $(PNR_DIR)/$(1)-$(3)/logs/eco.log 2>&1 || \
	{ tail -n 20 $(PNR_DIR)/$(1)-$(3)/logs/eco.log; exit 1; }

# the variant is redone when the level's database, the edits or the scripts
# change, and streamed like the level itself.
# $(1) level, $(2) constraints, $(3) further inputs, $(4) LEF files, $(5) cell layouts, $(6) ECO
define eco_level
$(PNR_DIR)/$(1)-$(6)/6_final.odb $(PNR_DIR)/$(1)-$(6)/6_final.def $(PNR_DIR)/$(1)-$(6)/6_final.v &: $(STAMPS)/eco-$(1)-$(6).sum
	$$(call run_eco,$(1),$(2),$(6))
$(STAMPS)/eco-$(1)-$(6).sum: FORCE $(PNR_DIR)/$(1)/6_final.odb $(3)
	$$(call stamp,$(PNR_DIR)/$(1)/6_final.odb eco/$(6)/$(1).edits $(2) $(3) $(FLOW_LIB) $(PNR_HOOKS) \
		flow/$(1)/setup.tcl flow/lib/eco_metal.tcl,$(FLOW_SETTINGS) $(BLOCK_VIEWS_$(1)))

$(PNR_DIR)/$(1)-$(6)/6_final.gds: $(STAMPS)/eco-gds-$(1)-$(6).sum
	klayout -zz -r flow/lib/stream_gds.py -rd def=$(PNR_DIR)/$(1)-$(6)/6_final.def -rd gds=$$@ \
		-rd tech=$(KIT_PLATFORM)/sg13g2.lyt -rd lyt=$(PNR_DIR)/$(1)-$(6)/sg13g2.lyt \
		-rd lefs="$(4)" -rd cells="$(5)" > $(PNR_DIR)/$(1)-$(6)/logs/gds.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/$(1)-$(6)/logs/gds.log; exit 1; }
$(STAMPS)/eco-gds-$(1)-$(6).sum: FORCE $(PNR_DIR)/$(1)-$(6)/6_final.def $(5)
	$$(call stamp,$(PNR_DIR)/$(1)-$(6)/6_final.def $(4) $(5) flow/lib/stream_gds.py,$$(shell klayout -v))
endef

# the release's ECO of the top: an RTL patch, applied to a copy of the
# sources, and the metal-only edits of the released top that carry it out.
# eco/$(RELEASE_ECO)/make_edits.tcl wrote the edits from that database.
RELEASE_TOP_NETLIST := $(BUILD)/syn/sicuani_demod-$(RELEASE_ECO)/sicuani_demod.v

$(RELEASE_TOP_RTL) &: $(STAMPS)/eco-rtl-$(RELEASE_ECO).sum
	rm -rf $(RELEASE_RTL_DIR) && mkdir -p $(RELEASE_RTL_DIR) && cp -r rtl/. $(RELEASE_RTL_DIR)
	patch -s -p2 --no-backup-if-mismatch -d $(RELEASE_RTL_DIR) < eco/$(RELEASE_ECO)/rtl.patch
$(STAMPS)/eco-rtl-$(RELEASE_ECO).sum: FORCE
	$(call stamp,$(TOP_RTL) eco/$(RELEASE_ECO)/rtl.patch)

$(RELEASE_TOP_NETLIST): $(STAMPS)/syn-top-$(RELEASE_ECO).sum
	$(call synthesize,sicuani_demod,$(@D),$(TOP_SDC),$(TOP_SYN_OPTIONS),$(RELEASE_TOP_RTL))
$(STAMPS)/syn-top-$(RELEASE_ECO).sum: FORCE $(RELEASE_TOP_RTL)
	$(call stamp,$(RELEASE_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tie_gate_test.py,$(FLOW_SETTINGS) $(TOP_SYN_OPTIONS) $(SYNTH_THREADS))

# the locked bench on the patched copy, at both grades' periods
$(STAMPS)/bench-top-$(RELEASE_ECO): $(STAMPS)/bench-top-$(RELEASE_ECO).sum
	$(foreach grade,115 130,$(call run_bench,sicuani_demod,sicuani_demod_tb,$(RELEASE_TOP_RTL) $(TOP_BENCH) $(TOP_BENCH_MODELS),$(word 1,$(GRADE_$(grade))),sicuani_demod-$(RELEASE_ECO)-$(grade)) && ) true
	touch $@
$(STAMPS)/bench-top-$(RELEASE_ECO).sum: FORCE $(RELEASE_TOP_RTL)
	$(call stamp,designs/sicuani_demod.json $(RELEASE_TOP_RTL) $(TOP_BENCH) $(TOP_BENCH_MODELS) $(CASES),$(TOOL_VERSIONS) $(GRADE_115) $(GRADE_130))

# the ECO's netlist must shift every scan chain, checked with the partition's final netlist
$(STAMPS)/eco-scan-$(RELEASE_ECO): $(STAMPS)/eco-scan-$(RELEASE_ECO).sum
	$(MAKE) --no-print-directory check-scan-top AS_BUILT=1 CHECK_DIR=$(RELEASE_TOP_DIR)/checks \
		TOP_SCAN_NETLIST=$(RELEASE_TOP_DIR)/6_final.v BRANCH_SCAN_NETLIST=$(BRANCH_DIR)/6_final.v
	touch $@
$(STAMPS)/eco-scan-$(RELEASE_ECO).sum: FORCE $(RELEASE_TOP_DIR)/6_final.v $(BRANCH_DIR)/6_final.v
	$(call stamp,$(RELEASE_TOP_DIR)/6_final.v $(BRANCH_DIR)/6_final.v scripts/check_scan_shift.py tests/scan/scan_shift_driver.sv \
		tests/scan/sicuani_demod_scan_tb.sv,$(TOOL_VERSIONS))

.PHONY: rtl-release syn-top-release bench-top-release eco-top-release
rtl-release: $(RELEASE_TOP_RTL)
syn-top-release: $(RELEASE_TOP_NETLIST)
	@$(call synthesis_result,$(<D))
	@cat $(<D)/counts.txt
bench-top-release: $(STAMPS)/bench-top-$(RELEASE_ECO)
eco-top-release: $(RELEASE_TOP_GDS) $(STAMPS)/eco-scan-$(RELEASE_ECO)
$(eval $(call eco_level,sicuani_demod,$(TOP_SDC),$(BRANCH_VIEW_FILES),$(TOP_GDS_LEFS),$(TOP_GDS_CELLS),$(RELEASE_ECO)))

BRANCH_GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
$(eval $(call eco_level,demod_branch,$(BRANCH_SDC),,$(BRANCH_GDS_LEFS),$(KIT_PLATFORM)/gds/sg13g2_stdcell.gds,$(ECO_NAME)))
ifneq ($(ECO_NAME),$(RELEASE_ECO))
$(eval $(call eco_level,sicuani_demod,$(TOP_SDC),$(BRANCH_VIEW_FILES),$(TOP_GDS_LEFS),$(TOP_GDS_CELLS),$(ECO_NAME)))
endif

.PHONY: eco-branch eco-top
eco-branch: $(PNR_DIR)/demod_branch-$(ECO_NAME)/6_final.gds
eco-top: $(PNR_DIR)/sicuani_demod-$(ECO_NAME)/6_final.gds
