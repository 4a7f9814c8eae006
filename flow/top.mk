# back end of the top, a stage restarting from the database before it:
# $(1) script, $(2) database read, $(3) database written
TOP_DIR := $(PNR_DIR)/sicuani_demod
define top_stage
$(TOP_DIR)/$(3).odb $(TOP_DIR)/$(3).def &: $(STAMPS)/pnr-sicuani_demod-$(1).sum
	$$(call run_stage,sicuani_demod,$(1),$(TOP_NETLIST),$(TOP_SDC),slow)
$(STAMPS)/pnr-sicuani_demod-$(1).sum: FORCE $(TOP_DIR)/$(2).odb $(BRANCH_VIEW_FILES)
	$$(call stamp,$(TOP_DIR)/$(2).odb $(TOP_SDC) $(if $(filter shift,$(1)),constraints/sicuani_demod.shift.sdc) \
		$(BRANCH_VIEW_FILES) $(FLOW_LIB) $(PNR_HOOKS) flow/sicuani_demod/setup.tcl flow/sicuani_demod/$(1).tcl,$(FLOW_SETTINGS_sicuani_demod))
endef

$(eval $(call top_stage,cts,3_spares,4_cts))
$(eval $(call top_stage,global_route,4_cts,5_1_grt))
$(eval $(call top_stage,route,5_1_grt,5_2_route))
$(eval $(call top_stage,eco,5_2_route,5_3_eco))
$(eval $(call top_stage,shift,5_3_eco,5_4_shift))
$(eval $(call top_stage,fill,5_4_shift,5_5_fill))
$(eval $(call top_stage,final,5_5_fill,6_final))

# GDS of the top, streamed from the final DEF with the layouts of the kit's
# cells, the SRAMs and the routed partition
SRAM_DIR := $(KIT_LIB)/sg13g2_sram
TOP_GDS := $(TOP_DIR)/6_final.gds
TOP_GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(BRANCH_VIEWS)/demod_branch.lef
TOP_GDS_CELLS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(BRANCH_GDS)
$(TOP_GDS): $(STAMPS)/gds-sicuani_demod.sum
	klayout -zz -r flow/lib/stream_gds.py -rd def=$(TOP_DIR)/6_final.def -rd gds=$@ \
		-rd tech=$(KIT_PLATFORM)/sg13g2.lyt -rd lyt=$(TOP_DIR)/sg13g2.lyt \
		-rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(TOP_GDS_CELLS)" > $(TOP_DIR)/logs/gds.log 2>&1 || \
		{ tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }
$(STAMPS)/gds-sicuani_demod.sum: FORCE $(TOP_DIR)/6_final.def $(BRANCH_GDS)
	$(call stamp,$(TOP_DIR)/6_final.def $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) flow/lib/stream_gds.py,$(shell klayout -v))

# pictures of the clock tree and of the routed top, with the spare cells
# marked, cut to a small palette
TOP_PICTURES := doc/img/sicuani_demod_clock.png doc/img/sicuani_demod_routed.png
$(TOP_PICTURES) &: $(TOP_DIR)/6_final.def flow/sicuani_demod/pictures.tcl flow/lib/mark_spares.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=$(PICTURE_WIDTH) FLOW_BLOCK_VIEWS=$(BRANCH_VIEWS) \
		PICTURE_CLOCK=$(TOP_DIR)/clock.png PICTURE_ROUTED=$(TOP_DIR)/routed.png \
		openroad -exit flow/sicuani_demod/pictures.tcl > $(TOP_DIR)/logs/pictures.log 2>&1
	convert $(TOP_DIR)/clock.png -colors 48 PNG8:doc/img/sicuani_demod_clock.png
	python3 flow/lib/mark_spares.py --def $< --picture $(TOP_DIR)/routed.png --output $(TOP_DIR)/routed_spares.png --size 9
	convert $(TOP_DIR)/routed_spares.png -colors 48 PNG8:doc/img/sicuani_demod_routed.png

.PHONY: cts-top grt-top route-top final-top gds-top pictures-top
cts-top: $(TOP_DIR)/4_cts.def
grt-top: $(TOP_DIR)/5_1_grt.def
route-top: $(TOP_DIR)/5_2_route.def
final-top: $(TOP_DIR)/6_final.def
gds-top: $(TOP_GDS)
pictures-top: $(TOP_PICTURES)
