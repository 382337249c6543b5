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

# One step in a fresh run of the router: $(call layout_step,LEVEL,NETLIST,SDC,SCRIPT)
define layout_step
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p build/$(1)/place/logs
	$(call layout_step_line,$(1),$(2),$(3),$(4),$(basename $(notdir $(4)))) || { rm -f $@; exit 1; }
endef

# The command alone, with the log named by the fifth argument.
layout_step_line = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)/place FLOW_NETLIST=$(2) FLOW_SDC=$(3) \
	  FLOW_SLICE_OUTLINE=build/bkh_slice/place/outline.tcl FLOW_BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" \
	  $(PNR) -threads $(PNR_THREADS) -log build/$(1)/place/logs/$(5).log -exit $(4)

# FLOORPLANS
build/bkh_slice/place/1_floorplan.odb: flow/floorplan_slice.tcl flow/grid_partition.tcl flow/taps.tcl flow/scan.tcl $(LAYOUT_COMMON) $(SLICE_NETLIST) $(SLICE_SDC)
	$(call layout_step,bkh_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/floorplan_slice.tcl)

build/bkh_slice/place/outline.tcl: build/bkh_slice/place/1_floorplan.odb

build/bkh_comp/place/1_floorplan.odb: flow/floorplan_comp.tcl flow/grid_partition.tcl flow/taps.tcl flow/scan.tcl $(LAYOUT_COMMON) $(COMP_NETLIST) $(COMP_SDC) build/bkh_slice/place/outline.tcl
	$(call layout_step,bkh_comp,$(COMP_NETLIST),$(COMP_SDC),flow/floorplan_comp.tcl)

BLOCK_VIEWS_bkh_top := build/bkh_slice/place/bkh_slice.lef build/bkh_slice/place/bkh_slice_SS.lib \
                       build/bkh_comp/place/bkh_comp.lef build/bkh_comp/place/bkh_comp_SS.lib

build/bkh_top/place/1_floorplan.odb: flow/floorplan_top.tcl flow/grid_top.tcl flow/taps.tcl flow/scan.tcl $(LAYOUT_COMMON) $(TOP_NETLIST) $(TOP_SDC) $(BLOCK_VIEWS_bkh_top)
	$(call layout_step,bkh_top,$(TOP_NETLIST),$(TOP_SDC),flow/floorplan_top.tcl)

# PLACEMENT STAGES
# Each stage starts from the database of the one before, so make reruns only
# the stages whose inputs changed.
layout_netlist = $(if $(filter bkh_slice,$(1)),$(SLICE_NETLIST),$(if $(filter bkh_comp,$(1)),$(COMP_NETLIST),$(TOP_NETLIST)))
layout_sdc = $(if $(filter bkh_slice,$(1)),$(SLICE_SDC),$(if $(filter bkh_comp,$(1)),$(COMP_SDC),$(TOP_SDC)))

build/%/place/2_global_place.odb build/%/place/2_global_place.def build/%/place/2_global_place.v: build/%/place/1_floorplan.odb flow/global_place.tcl flow/scan.tcl flow/checks.tcl $(LAYOUT_COMMON)
	$(call layout_step,$*,$(call layout_netlist,$*),$(call layout_sdc,$*),flow/global_place.tcl)

build/%/place/3_repair_design.odb: build/%/place/2_global_place.odb flow/repair_design.tcl
	$(call layout_step,$*,$(call layout_netlist,$*),$(call layout_sdc,$*),flow/repair_design.tcl)

build/%/place/4_detail_place.odb: build/%/place/3_repair_design.odb flow/detail_place.tcl
	$(call layout_step,$*,$(call layout_netlist,$*),$(call layout_sdc,$*),flow/detail_place.tcl)

# PARTITION VIEWS FOR THE TOP
build/bkh_slice/place/bkh_slice.lef build/bkh_slice/place/bkh_slice_SS.lib &: build/bkh_slice/place/4_detail_place.odb flow/abstract.tcl
	$(call layout_step,bkh_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/abstract.tcl)

build/bkh_comp/place/bkh_comp.lef build/bkh_comp/place/bkh_comp_SS.lib &: build/bkh_comp/place/4_detail_place.odb flow/abstract.tcl
	$(call layout_step,bkh_comp,$(COMP_NETLIST),$(COMP_SDC),flow/abstract.tcl)

build/bkh_slice/place/bkh_slice_%.lib: build/bkh_slice/place/4_detail_place.odb flow/abstract.tcl
	FLOW_CORNER=$* $(call layout_step_line,bkh_slice,$(SLICE_NETLIST),$(SLICE_SDC),flow/abstract.tcl,abstract_$*)

build/bkh_comp/place/bkh_comp_%.lib: build/bkh_comp/place/4_detail_place.odb flow/abstract.tcl
	FLOW_CORNER=$* $(call layout_step_line,bkh_comp,$(COMP_NETLIST),$(COMP_SDC),flow/abstract.tcl,abstract_$*)

.PHONY: views
views: $(foreach level,bkh_slice bkh_comp,$(foreach corner,SS TT FF,build/$(level)/place/$(level)_$(corner).lib))

# The middle stages stay for restarts.
.SECONDARY: $(foreach level,bkh_slice bkh_comp bkh_top,$(foreach stage,1_floorplan 2_global_place 3_repair_design,build/$(level)/place/$(stage).odb))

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

# $(call routed_step,LEVEL,SCRIPT)
define routed_step
	@mkdir -p build/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)/place FLOW_NETLIST=$(call layout_netlist,$(1)) FLOW_SDC=$(call layout_sdc,$(1)) \
	  FLOW_BLOCK_VIEWS="$(FINAL_VIEWS_$(1))" \
	  $(PNR) -threads $(PNR_THREADS) -log build/$(1)/logs/$(basename $(notdir $(2))).log -exit $(2) || { rm -f $@; exit 1; }
endef

define routed_rules
build/$(1)/cts/5_clock_tree.odb: build/$(1)/place/4_detail_place.odb flow/clock_tree.tcl $(ROUTE_COMMON) $(FINAL_VIEW_FILES_$(1))
	$$(call routed_step,$(1),flow/clock_tree.tcl)

build/$(1)/route/6_global_route.odb: build/$(1)/cts/5_clock_tree.odb flow/global_route.tcl
	$$(call routed_step,$(1),flow/global_route.tcl)

build/$(1)/route/7_detail_route.odb: build/$(1)/route/6_global_route.odb flow/detail_route.tcl
	$$(call routed_step,$(1),flow/detail_route.tcl)

build/$(1)/final/$(1).def build/$(1)/final/$(1).odb build/$(1)/final/$(1).spef &: build/$(1)/route/7_detail_route.odb flow/finish.tcl
	$$(call routed_step,$(1),flow/finish.tcl)

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def flow/stream.py $(FINAL_VIEW_FILES_$(1)) $(GDS_PARTS_$(1))
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd layout_def=$$< -rd layout_gds=$$@ -rd lefs="$$(STREAM_LEFS) $(filter %.lef,$(FINAL_VIEWS_$(1)))" \
	  -rd libraries="$$(STREAM_CELL_GDS) $(GDS_PARTS_$(1))" > build/$(1)/logs/stream.log 2>&1 || { tail -20 build/$(1)/logs/stream.log; rm -f $$@; exit 1; }
endef
$(foreach level,bkh_slice bkh_comp bkh_top,$(eval $(call routed_rules,$(level))))


# ROUTED PARTITION VIEWS
# The LEF and each corner's Liberty come from the filled layout, each corner in a session of its own.
define routed_view_rule
build/$(1)/views/$(1)_%.lib: build/$(1)/final/$(1).spef flow/abstract.tcl
	@mkdir -p build/$(1)/logs
	FLOW_CORNER=$$* FLOW_VIEW_STAGE=8_fill FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)/place FLOW_NETLIST=$(call layout_netlist,$(1)) \
	  FLOW_SDC=$(call layout_sdc,$(1)) $$(PNR) -threads $$(PNR_THREADS) -log build/$(1)/logs/views_$$*.log -exit flow/abstract.tcl

build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_SS.lib
endef
$(foreach level,bkh_slice bkh_comp,$(eval $(call routed_view_rule,$(level))))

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
