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
