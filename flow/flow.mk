# LAYOUT THROUGH PLACEMENT
# The router is called as $(PNR), which tools/tools.mk sets.

FLOW_HOME ?= /opt/orfs/flow
PNR_THREADS ?= 8
LAYOUT_LEVELS := slice comp top

SLICE_NETLIST ?= build/bkh_slice/synth/bkh_slice.v
COMP_NETLIST ?= build/bkh_comp/synth/bkh_comp.v
TOP_NETLIST ?= build/bkh_top/synth/bkh_top.v
SLICE_SDC ?= constraints/bkh_slice.func.sdc
COMP_SDC ?= constraints/bkh_comp.func.sdc
TOP_SDC ?= constraints/bkh_top.func.sdc

# What CI takes from the layout: the slice through global placement, its DEF
# and netlist, and the floorplan check on it.
SLICE_PLACE_TARGET := gpl-slice
SLICE_PLACED_DEF := build/bkh_slice/place/2_global_place.def
SLICE_PLACED_NETLIST := build/bkh_slice/place/2_global_place.v
FLOORPLAN_CHECK_TARGET := check-floorplan

LAYOUT_COMMON := flow/common.tcl flow/settings/libraries.tcl flow/settings/floorplan.tcl flow/settings/place.tcl

export FLOW_HOME

layout_netlist = $(if $(filter bkh_slice,$(1)),$(SLICE_NETLIST),$(if $(filter bkh_comp,$(1)),$(COMP_NETLIST),$(TOP_NETLIST)))
layout_sdc = $(if $(filter bkh_slice,$(1)),$(SLICE_SDC),$(if $(filter bkh_comp,$(1)),$(COMP_SDC),$(TOP_SDC)))

# The top's layout stages read the exceptions with which its layout was made
# after its constraints (constraints/bkh_top.layout.sdc).
TOP_LAYOUT_SDC ?= constraints/bkh_top.layout.sdc
layout_extra_sdc = $(if $(filter bkh_top,$(1)),$(TOP_LAYOUT_SDC))
layout_extra_setting = $(if $(call layout_extra_sdc,$(1)),FLOW_LAYOUT_SDC=$(call layout_extra_sdc,$(1)))

# KIT
# The kit's files that the stages read are hashed once, into a stamp that
# every layout stage hashes in turn. The files that the constraints source
# count with them.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBRARY_GROUPS := AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib
LAYOUT_KIT := $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_128x64,$(KIT_DIR)/lef/$(lef).lef) \
	$(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(foreach group,$(KIT_LIBRARY_GROUPS),$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(subst %s,$(vt)_$(corner),$(group))))) \
	$(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib \
	$(KIT_DIR)/setRC.tcl $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/rcx_patterns.rules \
	$(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/KLayout/asap7.lyp \
	$(sort $(shell sed -n -E 's/^source +([^ ]+).*/\1/p' constraints/*.sdc eco/b0.sdc))
LAYOUT_KIT_STAMP := build/stamps/kit.sources

SOURCE_STAMPS += $(LAYOUT_KIT_STAMP)
$(LAYOUT_KIT_STAMP): FORCE
	$(call write_stamp,$@,$(KIT_DIR),$(LAYOUT_KIT))

# STAGE SOURCES
# The project's Tcl files that a script sources, the script included, found
# by its lines "source $flow_dir/NAME" and
# "source [file join [file dirname [info script]] PARTS]". A new script that
# a stage sources is so picked up without a change here.
sourced_files = $(patsubst $(CURDIR)/%,%,$(abspath $(shell sed -n -E \
	-e 's|.*source +\$$flow_dir/([^] ;}]+).*|flow/\1|p' \
	-e 's|.*source +\[file join \[file dirname \[info script\]\] +([^]]+)\].*|$(dir $(1))\1|p' $(1) | tr ' ' /)))
find_flow_sources = $(sort $(1) $(foreach file,$(call sourced_files,$(1)),$(call flow_sources,$(file))))
flow_sources = $(or $(flow_sources_of_$(1)),$(eval flow_sources_of_$(1) := $(call find_flow_sources,$(1)))$(flow_sources_of_$(1)))

# A layout stage reads its Tcl files, its level's constraints and the kit.
# $(1) level, $(2) script
layout_sources = $(call flow_sources,$(2)) $(call layout_sdc,$(1)) $(call layout_extra_sdc,$(1)) $(LAYOUT_KIT_STAMP)

# LAYOUT STAGES
# Each stage has a sources stamp, remade as the makefiles are read, and
# a rule that depends on it and on the upstream outputs (scripts/stamp.mk).
# The stamp's settings are the stage's command line without the thread count.
# $(call layout_stage,LEVEL,STAGE,COMMAND,OUTPUTS,UPSTREAM OUTPUTS,SOURCES)
define layout_stage
SOURCE_STAMPS += build/$(1)/stamps/$(2).sources
build/$(1)/stamps/$(2).sources: FORCE | $(LAYOUT_KIT_STAMP)
	$$(call write_stamp,$$@,$$(call stamp_settings,$(3),-threads $$(PNR_THREADS)),$(6))

$(firstword $(4)): build/$(1)/stamps/$(2).sources $(5)
	$$(call stage_run,build/$(1)/stamps/$(2).inputs,$(4),$(3))
$(call stage_outputs,$(4))
endef

# One run of the router: $(call pnr_command,SCRIPT,LOG,SETTINGS)
pnr_command = mkdir -p $(dir $(2)) && $(3) $(PNR) -threads $(PNR_THREADS) -log $(2) -exit $(1)

# Placement steps, with the log in place/logs: $(call layout_command,LEVEL,SCRIPT[,LOG NAME[,OTHER SETTINGS]])
layout_command = $(call pnr_command,$(2),build/$(1)/place/logs/$(or $(3),$(basename $(notdir $(2)))).log,$(4) FLOW_LEVEL=$(1) \
	FLOW_OUT=build/$(1)/place FLOW_NETLIST=$(call layout_netlist,$(1)) FLOW_SDC=$(call layout_sdc,$(1)) \
	$(call layout_extra_setting,$(1)) FLOW_SLICE_OUTLINE=build/bkh_slice/place/outline.tcl FLOW_BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))")

# FLOORPLANS
# The top's floorplan lists where its V6 land on the partitions' pins, for
# the partitions' routed views.
PIN_LANDINGS := build/bkh_top/place/pin_landings.csv
BLOCK_VIEWS_bkh_top := build/bkh_slice/place/bkh_slice.lef build/bkh_slice/place/bkh_slice_SS.lib \
                       build/bkh_comp/place/bkh_comp.lef build/bkh_comp/place/bkh_comp_SS.lib

$(eval $(call layout_stage,bkh_slice,1_floorplan,$$(call layout_command,bkh_slice,flow/floorplan_slice.tcl), \
	build/bkh_slice/place/1_floorplan.odb build/bkh_slice/place/outline.tcl,$(SLICE_NETLIST), \
	$$(call layout_sources,bkh_slice,flow/floorplan_slice.tcl)))
$(eval $(call layout_stage,bkh_comp,1_floorplan,$$(call layout_command,bkh_comp,flow/floorplan_comp.tcl), \
	build/bkh_comp/place/1_floorplan.odb,$(COMP_NETLIST) build/bkh_slice/place/outline.tcl, \
	$$(call layout_sources,bkh_comp,flow/floorplan_comp.tcl)))
$(eval $(call layout_stage,bkh_top,1_floorplan,$$(call layout_command,bkh_top,flow/floorplan_top.tcl), \
	build/bkh_top/place/1_floorplan.odb $(PIN_LANDINGS),$(TOP_NETLIST) $(BLOCK_VIEWS_bkh_top), \
	$$(call layout_sources,bkh_top,flow/floorplan_top.tcl)))

# PLACEMENT STAGES
# Each stage starts from the database of the one before, so make reruns only
# the stages whose inputs changed.
$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call layout_stage,$(level),2_global_place, \
	$$(call layout_command,$(level),flow/global_place.tcl), \
	build/$(level)/place/2_global_place.odb build/$(level)/place/2_global_place.def build/$(level)/place/2_global_place.v, \
	build/$(level)/place/1_floorplan.odb,$$(call layout_sources,$(level),flow/global_place.tcl))))

$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call layout_stage,$(level),3_repair_design, \
	$$(call layout_command,$(level),flow/repair_design.tcl), \
	build/$(level)/place/3_repair_design.odb, \
	build/$(level)/place/2_global_place.odb,$$(call layout_sources,$(level),flow/repair_design.tcl))))

$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call layout_stage,$(level),4_detail_place, \
	$$(call layout_command,$(level),flow/detail_place.tcl), \
	build/$(level)/place/4_detail_place.odb build/$(level)/place/4_detail_place.def, \
	build/$(level)/place/3_repair_design.odb,$$(call layout_sources,$(level),flow/detail_place.tcl))))

# PARTITION VIEWS FOR THE TOP
# Each corner's view in a run of its own; the SS run also writes the LEF.
$(foreach level,bkh_slice bkh_comp,$(eval $(call layout_stage,$(level),abstract_SS, \
	$$(call layout_command,$(level),flow/abstract.tcl), \
	build/$(level)/place/$(level).lef build/$(level)/place/$(level)_SS.lib, \
	build/$(level)/place/4_detail_place.odb,$$(call layout_sources,$(level),flow/abstract.tcl))))

$(foreach level,bkh_slice bkh_comp,$(foreach corner,TT FF,$(eval $(call layout_stage,$(level),abstract_$(corner), \
	$$(call layout_command,$(level),flow/abstract.tcl,abstract_$(corner),FLOW_CORNER=$(corner)), \
	build/$(level)/place/$(level)_$(corner).lib, \
	build/$(level)/place/4_detail_place.odb,$$(call layout_sources,$(level),flow/abstract.tcl)))))

.PHONY: views
views: $(foreach level,bkh_slice bkh_comp,$(foreach corner,SS TT FF,build/$(level)/place/$(level)_$(corner).lib))

# TARGETS
.PHONY: $(foreach l,$(LAYOUT_LEVELS),floorplan-$(l) gpl-$(l) place-$(l) check-floorplan-$(l)) check-floorplan

floorplan-slice: build/bkh_slice/place/1_floorplan.odb
floorplan-comp: build/bkh_comp/place/1_floorplan.odb
floorplan-top: build/bkh_top/place/1_floorplan.odb
gpl-slice: build/bkh_slice/place/2_global_place.odb
gpl-comp: build/bkh_comp/place/2_global_place.odb
gpl-top: build/bkh_top/place/2_global_place.odb
place-slice: build/bkh_slice/place/4_detail_place.odb
place-comp: build/bkh_comp/place/4_detail_place.odb
place-top: build/bkh_top/place/4_detail_place.odb

check-floorplan: build/bkh_slice/place/2_global_place.def
	python3 scripts/check_floorplan.py bkh_slice --def $<
check-floorplan-slice: build/bkh_slice/place/4_detail_place.odb
	python3 scripts/check_floorplan.py bkh_slice --def build/bkh_slice/place/4_detail_place.def
check-floorplan-comp: build/bkh_comp/place/4_detail_place.odb
	python3 scripts/check_floorplan.py bkh_comp --def build/bkh_comp/place/4_detail_place.def
check-floorplan-top: build/bkh_top/place/4_detail_place.odb
	python3 scripts/check_floorplan.py bkh_top --def build/bkh_top/place/4_detail_place.def

# PICTURES
# Small pictures of each placed level for the run records, drawn by OpenROAD.
runs/images/%_place.png: build/%/place/4_detail_place.odb flow/image.tcl
	FLOW_LEVEL=$* FLOW_OUT=build/$*/place FLOW_DEF=build/$*/place/4_detail_place.def FLOW_IMAGE=$@ \
	  FLOW_IMAGE_WIDTH=$(if $(filter bkh_comp,$*),1100,500) FLOW_BLOCK_VIEWS="$(filter %.lef,$(BLOCK_VIEWS_$*))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > build/$*/place/logs/image.log 2>&1

.PHONY: layout-images
layout-images: $(foreach level,bkh_slice bkh_comp bkh_top,runs/images/$(level)_place.png)

# CLOCK TREE, ROUTING AND FILL
# The top takes the partitions' routed views from here on.
FINAL_VIEWS_bkh_top := build/bkh_slice/views/bkh_slice.lef build/bkh_slice/views/bkh_slice_SS.lib \
                       build/bkh_comp/views/bkh_comp.lef build/bkh_comp/views/bkh_comp_SS.lib
FINAL_VIEW_FILES_bkh_top := $(FINAL_VIEWS_bkh_top) $(foreach level,bkh_slice bkh_comp,$(foreach corner,TT FF,build/$(level)/views/$(level)_$(corner).lib))
ROUTE_COMMON := $(LAYOUT_COMMON) flow/reports.tcl flow/settings/route.tcl

# GDS merge: the DEF with the kit's cell layouts, and at the top the partitions' own.
STREAM_LEFS := $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
STREAM_CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PARTS_bkh_top := build/bkh_slice/final/bkh_slice.gds build/bkh_comp/final/bkh_comp.gds

# Routed steps, with the log in logs/: $(call routed_command,LEVEL,SCRIPT)
routed_command = $(call pnr_command,$(2),build/$(1)/logs/$(basename $(notdir $(2))).log,FLOW_LEVEL=$(1) \
	FLOW_OUT=build/$(1)/place FLOW_NETLIST=$(call layout_netlist,$(1)) FLOW_SDC=$(call layout_sdc,$(1)) \
	$(call layout_extra_setting,$(1)) FLOW_BLOCK_VIEWS="$(FINAL_VIEWS_$(1))")

# $(call stream_command,DEF,GDS,LEFS,PARTS,LOG)
stream_command = mkdir -p $(dir $(5)) && QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream.py \
	-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd layout_def=$(1) -rd layout_gds=$(2) \
	-rd lefs="$(STREAM_LEFS) $(3)" -rd libraries="$(STREAM_CELL_GDS) $(4)" > $(5) 2>&1 || { tail -20 $(5); false; }
stream_sources = flow/stream.py $(LAYOUT_KIT_STAMP)

$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call layout_stage,$(level),5_clock_tree, \
	$$(call routed_command,$(level),flow/clock_tree.tcl), \
	build/$(level)/cts/5_clock_tree.odb, \
	build/$(level)/place/4_detail_place.odb $(FINAL_VIEW_FILES_$(level)),$$(call layout_sources,$(level),flow/clock_tree.tcl))))

$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call layout_stage,$(level),6_global_route, \
	$$(call routed_command,$(level),flow/global_route.tcl), \
	build/$(level)/route/6_global_route.odb, \
	build/$(level)/cts/5_clock_tree.odb,$$(call layout_sources,$(level),flow/global_route.tcl))))

$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call layout_stage,$(level),7_detail_route, \
	$$(call routed_command,$(level),flow/detail_route.tcl), \
	build/$(level)/route/7_detail_route.odb, \
	build/$(level)/route/6_global_route.odb,$$(call layout_sources,$(level),flow/detail_route.tcl))))

$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call layout_stage,$(level),8_finish, \
	$$(call routed_command,$(level),flow/finish.tcl), \
	build/$(level)/final/$(level).def build/$(level)/final/$(level).odb build/$(level)/final/$(level).spef \
	build/$(level)/final/$(level).v build/$(level)/final/8_fill.odb, \
	build/$(level)/route/7_detail_route.odb,$$(call layout_sources,$(level),flow/finish.tcl))))

$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call layout_stage,$(level),stream, \
	$$(call stream_command,build/$(level)/final/$(level).def,build/$(level)/final/$(level).gds, \
	$(filter %.lef,$(FINAL_VIEWS_$(level))),$(GDS_PARTS_$(level)),build/$(level)/logs/stream.log), \
	build/$(level)/final/$(level).gds, \
	build/$(level)/final/$(level).def $(filter %.lef,$(FINAL_VIEWS_$(level))) $(GDS_PARTS_$(level)),$$(stream_sources))))

# ROUTED PARTITION VIEWS
# The LEF and each corner's Liberty come from the filled layout, each corner
# in a session of its own; the SS session also writes the LEF, whose supply
# pins are the pieces on which the top's V6 land.
# $(call view_command,LEVEL,STEPPING FOLDER,CORNER)
view_command = $(call pnr_command,flow/abstract.tcl,build/$(2)/logs/views_$(3).log,FLOW_CORNER=$(3) FLOW_VIEW_STAGE=8_fill \
	FLOW_LEVEL=$(1) FLOW_OUT=build/$(2)/place FLOW_NETLIST=$(call layout_netlist,$(1)) FLOW_SDC=$(call layout_sdc,$(1)) \
	$(if $(filter SS,$(3)),FLOW_PIN_LANDINGS=$(PIN_LANDINGS)))

# $(call view_stages,LEVEL,STEPPING FOLDER)
view_stages = $(foreach corner,SS TT FF,$(eval $(call layout_stage,$(2),views_$(corner), \
	$$(call view_command,$(1),$(2),$(corner)), \
	build/$(2)/views/$(1)_$(corner).lib $(if $(filter SS,$(corner)),build/$(2)/views/$(1).lef), \
	build/$(2)/final/8_fill.odb build/$(2)/final/$(1).spef $(if $(filter SS,$(corner)),$(PIN_LANDINGS)),$$(call layout_sources,$(1),flow/abstract.tcl))))
$(foreach level,bkh_slice bkh_comp,$(call view_stages,$(level),$(level)))

.PHONY: $(foreach l,$(LAYOUT_LEVELS),cts-$(l) grt-$(l) route-$(l) final-$(l) gds-$(l) views-$(l))
$(foreach l,$(LAYOUT_LEVELS),$(eval cts-$(l): build/bkh_$(l)/cts/5_clock_tree.odb))
$(foreach l,$(LAYOUT_LEVELS),$(eval grt-$(l): build/bkh_$(l)/route/6_global_route.odb))
$(foreach l,$(LAYOUT_LEVELS),$(eval route-$(l): build/bkh_$(l)/route/7_detail_route.odb))
$(foreach l,$(LAYOUT_LEVELS),$(eval final-$(l): build/bkh_$(l)/final/bkh_$(l).def))
$(foreach l,$(LAYOUT_LEVELS),$(eval gds-$(l): build/bkh_$(l)/final/bkh_$(l).gds))
$(foreach l,slice comp,$(eval views-$(l): $(foreach corner,SS TT FF,build/bkh_$(l)/views/bkh_$(l)_$(corner).lib)))

# ROUTED PICTURES
# The routed levels are drawn with their signal layers, the placed ones without.
define routed_image_rule
runs/images/$(1)_route.png: build/$(1)/final/$(1).def flow/image.tcl
	FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)/place FLOW_DEF=$$< FLOW_IMAGE=$$@ FLOW_IMAGE_LAYERS="M4 M5 M7" \
	  FLOW_IMAGE_WIDTH=$(if $(filter bkh_comp,$(1)),1100,380) FLOW_BLOCK_VIEWS="$(filter %.lef,$(FINAL_VIEWS_$(1)))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > build/$(1)/logs/image.log 2>&1
endef
$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call routed_image_rule,$(level))))

# The same floorplan check on each routed level, fill left out.
.PHONY: check-floorplan-routed
check-floorplan-routed: $(foreach level,bkh_slice bkh_comp bkh_top,build/$(level)/final/$(level).def)
	for level in bkh_slice bkh_comp bkh_top; do python3 scripts/check_floorplan.py $$level --def build/$$level/final/$$level.def || exit 1; done

# DIAGNOSIS SOLVE OF THE TOP'S DROP
# The top's grid solved again in OpenROAD with the kit's resistances, the
# instance powers of a sign-off run and the sources of its configuration. It
# gives each instance's voltage for tracing a drop, and does not replace the
# IR check. make ir-solve IR_RUN=build/signoff-ir-a0 [IR_STEPPING=b0]
IR_STEPPING ?= a0
IR_SUFFIX := $(if $(filter b0,$(IR_STEPPING)),_b0)
IR_RUN ?= build/signoff/bkh_top$(IR_SUFFIX)
IR_OUT ?= build/ir_solve/$(notdir $(IR_RUN))
IR_SUPPLY ?= 0.7

.PHONY: ir-solve
ir-solve:
	mkdir -p $(IR_OUT)
	python3 scripts/ir_inputs.py --config signoff/bkh_top$(IR_SUFFIX).toml --out $(IR_OUT)/inputs.tcl \
	  --run build/signoff/bkh_slice$(IR_SUFFIX) --run build/signoff/bkh_comp$(IR_SUFFIX)
	FLOW_LEVEL=bkh_top FLOW_OUT=$(IR_OUT) IR_SUPPLY=$(IR_SUPPLY) IR_INPUTS=$(IR_OUT)/inputs.tcl \
	  IR_DEF=build/bkh_top$(IR_SUFFIX)/final/bkh_top.def IR_POWER=$(IR_RUN)/power/instances.tsv \
	  FLOW_BLOCK_VIEWS="build/bkh_slice$(IR_SUFFIX)/views/bkh_slice.lef build/bkh_comp$(IR_SUFFIX)/views/bkh_comp.lef" \
	  openroad -no_splash -threads $(PNR_THREADS) -exit scripts/ir_solve.tcl > $(IR_OUT)/ir_solve.log 2>&1 || { tail -5 $(IR_OUT)/ir_solve.log; false; }
	grep "^ir_solve:" $(IR_OUT)/ir_solve.log
