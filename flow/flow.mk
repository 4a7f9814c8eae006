PNR_THREADS ?= 4
PNR_DIR := $(BUILD)/pnr
# scripts that every stage sources; the spare, ECO and picture scripts count only for their own steps
FLOW_LIB := $(filter-out flow/lib/spares.tcl flow/lib/eco_metal.tcl flow/lib/picture.tcl,$(sort $(wildcard flow/lib/*.tcl)))
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
# the functional constraints are also written at each grade besides the layout's
VIEW_GRADES := $(filter-out $(LAYOUT_GRADE),115 130)
BRANCH_VIEWS := $(PNR_DIR)/demod_branch/views
BRANCH_VIEW_FILES := $(BRANCH_VIEWS)/demod_branch.lef $(foreach corner,$(VIEW_CORNERS),$(BRANCH_VIEWS)/demod_branch_$(corner).lib)
BRANCH_HANDOFF := $(BRANCH_VIEW_FILES) $(BRANCH_VIEWS)/demod_branch.v \
	$(foreach corner,$(VIEW_CORNERS),$(BRANCH_VIEWS)/demod_branch_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(BRANCH_VIEWS)/demod_branch.$(mode).sdc) \
	$(foreach grade,$(VIEW_GRADES),$(BRANCH_VIEWS)/demod_branch.func_$(grade).sdc)

BRANCH_PLACED_NETLIST := $(PNR_DIR)/demod_branch/3_spares.v
BRANCH_PLACED_DEF := $(PNR_DIR)/demod_branch/3_spares.def
TOP_PLACED_DEF := $(PNR_DIR)/sicuani_demod/3_spares.def

# views of hardened blocks that each level reads; a partition never reads its own
BLOCK_VIEWS_sicuani_demod := $(BRANCH_VIEWS)

# one stage of a level: $(1) level, $(2) stage, $(3) netlist, $(4) constraints, $(5) corner
run_stage = mkdir -p $(PNR_DIR)/$(1)/logs && \
	FLOW_OUT=$(PNR_DIR)/$(1) FLOW_THREADS=$(PNR_THREADS) FLOW_CORNER=$(5) FLOW_NETLIST=$(3) FLOW_SDC='$(4)' \
	FLOW_HOOKS=$(PNR_HOOKS) $(if $(BLOCK_VIEWS_$(1)),FLOW_BLOCK_VIEWS=$(BLOCK_VIEWS_$(1))) $(call level_grade,$(1)) \
	$(PNR) -exit flow/$(1)/$(2).tcl > $(PNR_DIR)/$(1)/logs/$(2)_$(5).log 2>&1 || \
	{ tail -n 20 $(PNR_DIR)/$(1)/logs/$(2)_$(5).log; exit 1; }

# each stage restarts from the database of the stage before it, and is
# redone only when that database, its own scripts or the settings change.
# $(1) level, $(2) netlist, $(3) constraints, $(4) further inputs
define level_stages
$(PNR_DIR)/$(1)/1_floorplan.odb &: $(STAMPS)/pnr-$(1)-floorplan.sum
	$$(call run_stage,$(1),floorplan,$(2),$(3),slow)
$(STAMPS)/pnr-$(1)-floorplan.sum: FORCE $(2) $(4)
	$$(call stamp,$(2) $(3) $(4) $(FLOW_LIB) $(PNR_HOOKS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pins.tcl),$(FLOW_SETTINGS_$(1)) $(BLOCK_VIEWS_$(1)))

$(PNR_DIR)/$(1)/2_pdn.odb &: $(STAMPS)/pnr-$(1)-pdn.sum
	$$(call run_stage,$(1),pdn,$(2),$(3),slow)
$(STAMPS)/pnr-$(1)-pdn.sum: FORCE $(PNR_DIR)/$(1)/1_floorplan.odb
	$$(call stamp,$(PNR_DIR)/$(1)/1_floorplan.odb $(FLOW_LIB) $(PNR_HOOKS) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl,$(FLOW_SETTINGS_$(1)))

$(PNR_DIR)/$(1)/3_place.odb $(PNR_DIR)/$(1)/3_place.def $(PNR_DIR)/$(1)/3_place.v &: $(STAMPS)/pnr-$(1)-place.sum
	$$(call run_stage,$(1),place,$(2),$(3),slow)
$(STAMPS)/pnr-$(1)-place.sum: FORCE $(PNR_DIR)/$(1)/2_pdn.odb
	$$(call stamp,$(PNR_DIR)/$(1)/2_pdn.odb $(3) $(FLOW_LIB) $(PNR_HOOKS) flow/$(1)/setup.tcl flow/$(1)/place.tcl $(wildcard flow/$(1)/scan.tcl),$(FLOW_SETTINGS_$(1)))

$(PNR_DIR)/$(1)/3_spares.odb $(PNR_DIR)/$(1)/3_spares.def $(PNR_DIR)/$(1)/3_spares.v &: $(STAMPS)/pnr-$(1)-spares.sum
	$$(call run_stage,$(1),spares,$(2),$(3),slow)
$(STAMPS)/pnr-$(1)-spares.sum: FORCE $(PNR_DIR)/$(1)/3_place.odb
	$$(call stamp,$(PNR_DIR)/$(1)/3_place.odb $(3) $(FLOW_LIB) $(PNR_HOOKS) flow/lib/spares.tcl flow/$(1)/setup.tcl flow/$(1)/spares.tcl,$(FLOW_SETTINGS_$(1)))
endef

$(eval $(call level_stages,demod_branch,$(BRANCH_NETLIST),$(BRANCH_SDC),))
$(eval $(call level_stages,sicuani_demod,$(TOP_NETLIST),$(TOP_SDC),$(BRANCH_VIEW_FILES)))

# back end of the partition, a stage restarting from the database before it:
# $(1) script, $(2) database read, $(3) database written
BRANCH_DIR := $(PNR_DIR)/demod_branch
define branch_stage
$(BRANCH_DIR)/$(3).odb $(BRANCH_DIR)/$(3).def &: $(STAMPS)/pnr-demod_branch-$(1).sum
	$$(call run_stage,demod_branch,$(1),$(BRANCH_NETLIST),$(BRANCH_SDC),slow)
$(STAMPS)/pnr-demod_branch-$(1).sum: FORCE $(BRANCH_DIR)/$(2).odb
	$$(call stamp,$(BRANCH_DIR)/$(2).odb $(BRANCH_SDC) $(FLOW_LIB) $(PNR_HOOKS) flow/demod_branch/setup.tcl flow/demod_branch/$(1).tcl,$(FLOW_SETTINGS_demod_branch))
endef

$(eval $(call branch_stage,cts,3_spares,4_cts))
$(eval $(call branch_stage,grt,4_cts,5_1_grt))
$(eval $(call branch_stage,route,5_1_grt,5_2_route))
$(eval $(call branch_stage,eco,5_2_route,5_3_eco))
$(eval $(call branch_stage,fill,5_3_eco,5_4_fill))
$(eval $(call branch_stage,final,5_4_fill,6_final))

# GDS of the partition, streamed from the final DEF with the kit's cell layouts
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BRANCH_GDS := $(BRANCH_DIR)/6_final.gds
$(BRANCH_GDS): $(STAMPS)/gds-demod_branch.sum
	klayout -zz -r flow/lib/stream_gds.py -rd def=$(BRANCH_DIR)/6_final.def -rd gds=$@ \
		-rd tech=$(KIT_PLATFORM)/sg13g2.lyt -rd lyt=$(BRANCH_DIR)/sg13g2.lyt \
		-rd lefs="$(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef" \
		-rd cells="$(KIT_PLATFORM)/gds/sg13g2_stdcell.gds" > $(BRANCH_DIR)/logs/gds.log 2>&1 || \
		{ tail -n 20 $(BRANCH_DIR)/logs/gds.log; exit 1; }
$(STAMPS)/gds-demod_branch.sum: FORCE $(BRANCH_DIR)/6_final.def
	$(call stamp,$(BRANCH_DIR)/6_final.def flow/lib/stream_gds.py,$(shell klayout -v))

# partition views from the final database, one session for each corner and each mode
$(BRANCH_HANDOFF) &: $(STAMPS)/pnr-demod_branch-views.sum
	$(foreach corner,$(VIEW_CORNERS),$(call run_stage,demod_branch,abstract,$(BRANCH_NETLIST),$(BRANCH_SDC),$(corner)) && ) true
	$(foreach mode,$(VIEW_MODES),export $(call grade_settings,$(LAYOUT_GRADE)) && \
		$(call run_stage,demod_branch,constraints,$(BRANCH_NETLIST),constraints/demod_branch.$(mode).sdc,$(mode)) && ) true
	$(foreach grade,$(VIEW_GRADES),export $(call grade_settings,$(grade)) && \
		$(call run_stage,demod_branch,constraints,$(BRANCH_NETLIST),constraints/demod_branch.func.sdc,func_$(grade)) && ) true
$(STAMPS)/pnr-demod_branch-views.sum: FORCE $(BRANCH_DIR)/6_final.odb
	$(call stamp,$(BRANCH_DIR)/6_final.odb $(foreach mode,$(VIEW_MODES),constraints/demod_branch.$(mode).sdc) $(FLOW_LIB) $(PNR_HOOKS) \
		flow/demod_branch/setup.tcl flow/demod_branch/abstract.tcl flow/demod_branch/constraints.tcl,$(FLOW_SETTINGS_demod_branch) \
		$(foreach grade,115 130,$(call grade_settings,$(grade))))

# layout pictures, drawn from the placed DEF and cut to a small palette
PICTURE_WIDTH := 1000
doc/img/sicuani_demod.png: $(BRANCH_VIEW_FILES)
# spare cells are marked in lime.
doc/img/%.png: $(PNR_DIR)/%/3_spares.def flow/lib/picture.tcl flow/lib/mark_spares.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(PNR_DIR)/$*/picture.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
		FLOW_BLOCK_VIEWS=$(BRANCH_VIEWS) openroad -exit flow/lib/picture.tcl > $(PNR_DIR)/$*/logs/picture.log 2>&1
	python3 flow/lib/mark_spares.py --def $< --picture $(PNR_DIR)/$*/picture.png --output $(PNR_DIR)/$*/picture_spares.png
	convert $(PNR_DIR)/$*/picture_spares.png -colors 48 PNG8:$@

# floorplan and scan targets of each placed level
# with AS_BUILT=1 the checks here and in scripts/ take the files as they stand
# and remake none of them, because a copy of the build with a planted fault
# holds only the files that its check reads.
# The top's check reads the partition's placed layout too, for the flops of
# the partition's chains.
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) $(if $(3),CHECK_BLOCK_DEF=$(3)) FLOW_BLOCK_VIEWS=$(BRANCH_VIEWS) $(call level_grade,$(1)) \
	openroad -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/$(1)/logs/check_floorplan.log | grep -v '^\[INFO'; \
	test $${PIPESTATUS[0]} -eq 0
check-floorplan-branch: $(if $(AS_BUILT),,$(BRANCH_PLACED_DEF))
	$(call check_floorplan,demod_branch,$(BRANCH_PLACED_DEF))
check-floorplan-top: $(if $(AS_BUILT),,$(TOP_PLACED_DEF) $(BRANCH_PLACED_DEF))
	$(call check_floorplan,sicuani_demod,$(TOP_PLACED_DEF),$(BRANCH_PLACED_DEF))

.PHONY: place-branch cts-branch grt-branch route-branch final-branch gds-branch views-branch place-top pictures check-floorplan check-floorplan-branch check-floorplan-top
all: gds-branch views-branch
place-branch: $(BRANCH_PLACED_DEF)
cts-branch: $(BRANCH_DIR)/4_cts.def
grt-branch: $(BRANCH_DIR)/5_1_grt.def
route-branch: $(BRANCH_DIR)/5_2_route.def
final-branch: $(BRANCH_DIR)/6_final.def
gds-branch: $(BRANCH_GDS)
views-branch: $(BRANCH_HANDOFF)
place-top: $(TOP_PLACED_DEF)
pictures: doc/img/demod_branch.png doc/img/sicuani_demod.png
check-floorplan: check-floorplan-branch check-floorplan-top
