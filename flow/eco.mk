# the ECO that eco-branch and eco-top carry out, a folder of eco/
ECO_NAME ?= rehearsal

# a metal-only change of a level's final database, written as a variant
# beside the level: $(1) level, $(2) constraints, $(3) ECO
run_eco = mkdir -p $(PNR_DIR)/$(1)-$(3)/logs $(PNR_DIR)/$(1)-$(3)/reports && \
	FLOW_OUT=$(PNR_DIR)/$(1)-$(3) FLOW_LEVEL=$(1) FLOW_START=$(PNR_DIR)/$(1)/6_final.odb FLOW_EDITS=eco/$(3)/$(1).edits \
	FLOW_THREADS=$(PNR_THREADS) FLOW_SDC='$(2)' FLOW_HOOKS=$(PNR_HOOKS) $(if $(BLOCK_VIEWS_$(1)),FLOW_BLOCK_VIEWS=$(BLOCK_VIEWS_$(1))) $(call level_grade,$(1)) \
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
		flow/$(1)/setup.tcl flow/lib/eco_metal.tcl,$(FLOW_SETTINGS_$(1)) $(BLOCK_VIEWS_$(1)))

$(PNR_DIR)/$(1)-$(6)/6_final.gds: $(STAMPS)/eco-gds-$(1)-$(6).sum
	klayout -zz -r flow/lib/stream_gds.py -rd def=$(PNR_DIR)/$(1)-$(6)/6_final.def -rd gds=$$@ \
		-rd tech=$(KIT_PLATFORM)/sg13g2.lyt -rd lyt=$(PNR_DIR)/$(1)-$(6)/sg13g2.lyt \
		-rd lefs="$(4)" -rd cells="$(5)" > $(PNR_DIR)/$(1)-$(6)/logs/gds.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/$(1)-$(6)/logs/gds.log; exit 1; }
$(STAMPS)/eco-gds-$(1)-$(6).sum: FORCE $(PNR_DIR)/$(1)-$(6)/6_final.def $(5)
	$$(call stamp,$(PNR_DIR)/$(1)-$(6)/6_final.def $(4) $(5) flow/lib/stream_gds.py,$$(shell klayout -v))
endef

BRANCH_GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
$(eval $(call eco_level,demod_branch,$(BRANCH_SDC),,$(BRANCH_GDS_LEFS),$(KIT_PLATFORM)/gds/sg13g2_stdcell.gds,$(ECO_NAME)))
$(eval $(call eco_level,sicuani_demod,$(TOP_SDC),$(BRANCH_VIEW_FILES),$(TOP_GDS_LEFS),$(TOP_GDS_CELLS),$(ECO_NAME)))

.PHONY: eco-branch eco-top
eco-branch: $(PNR_DIR)/demod_branch-$(ECO_NAME)/6_final.gds
eco-top: $(PNR_DIR)/sicuani_demod-$(ECO_NAME)/6_final.gds
