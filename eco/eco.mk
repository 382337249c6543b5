# B0 ECO
# Each level's B0 layout is its routed A0 layout with the B0 repairs. The top
# takes the B0 partitions' views and layouts.

ECO_LEVELS := bkh_slice bkh_comp bkh_top
ECO_VIEWS_bkh_top_b0 := build/bkh_slice_b0/views/bkh_slice.lef build/bkh_slice_b0/views/bkh_slice_SS.lib \
                        build/bkh_comp_b0/views/bkh_comp.lef build/bkh_comp_b0/views/bkh_comp_SS.lib
ECO_VIEW_FILES_bkh_top_b0 := $(ECO_VIEWS_bkh_top_b0) $(foreach level,bkh_slice bkh_comp,$(foreach corner,TT FF,build/$(level)_b0/views/$(level)_$(corner).lib))
ECO_GDS_PARTS_bkh_top_b0 := build/bkh_slice_b0/final/bkh_slice.gds build/bkh_comp_b0/final/bkh_comp.gds

# The hold cell lists of the layout before are copied for the reports; they
# are not an input of the repair itself.
# $(call eco_command,LEVEL,FOLDER,START FOLDER[,OTHER SETTINGS])
eco_command = rm -f build/$(2)/hold_cells_*.txt && $(call pnr_command,eco/eco.tcl,build/$(2)/logs/eco.log, \
	FLOW_LEVEL=$(1) FLOW_OUT=build/$(2)/place FLOW_NETLIST=$(call layout_netlist,$(1)) FLOW_SDC=$(call layout_sdc,$(1)) \
	$(call layout_extra_setting,$(1)) FLOW_BLOCK_VIEWS="$(ECO_VIEWS_$(2))" ECO_SDC=eco/b0.sdc ECO_START_DIR=$(3) \
	ECO_START_ODB=$(3)/final/$(1).odb ECO_START_SPEF=$(3)/final/$(1).spef $(4))
eco_outputs = build/$(2)/final/$(1).def build/$(2)/final/$(1).odb build/$(2)/final/$(1).spef \
	build/$(2)/final/$(1).v build/$(2)/final/8_fill.odb

$(foreach level,$(ECO_LEVELS),$(eval $(call layout_stage,$(level)_b0,eco, \
	$$(call eco_command,$(level),$(level)_b0,build/$(level)), \
	$(call eco_outputs,$(level),$(level)_b0), \
	build/$(level)/final/$(level).odb build/$(level)/final/$(level).spef $(ECO_VIEW_FILES_$(level)_b0), \
	$$(call layout_sources,$(level),eco/eco.tcl) eco/b0.sdc)))

# $(call eco_stream_stage,LEVEL,FOLDER)
eco_stream_stage = $(eval $(call layout_stage,$(2),stream, \
	$$(call stream_command,build/$(2)/final/$(1).def,build/$(2)/final/$(1).gds, \
	$(filter %.lef,$(ECO_VIEWS_$(2))),$(ECO_GDS_PARTS_$(2)),build/$(2)/logs/stream.log), \
	build/$(2)/final/$(1).gds, \
	build/$(2)/final/$(1).def $(filter %.lef,$(ECO_VIEWS_$(2))) $(ECO_GDS_PARTS_$(2)),$$(stream_sources)))
$(foreach level,$(ECO_LEVELS),$(call eco_stream_stage,$(level),$(level)_b0))

# Each corner's view in a session of its own, as for A0.
$(foreach level,bkh_slice bkh_comp,$(call view_stages,$(level),$(level)_b0))

.PHONY: eco-b0 eco-slice eco-comp eco-top
eco-slice: build/bkh_slice_b0/final/bkh_slice.gds $(foreach corner,SS TT FF,build/bkh_slice_b0/views/bkh_slice_$(corner).lib)
eco-comp: build/bkh_comp_b0/final/bkh_comp.gds $(foreach corner,SS TT FF,build/bkh_comp_b0/views/bkh_comp_$(corner).lib)
eco-top: build/bkh_top_b0/final/bkh_top.gds
eco-b0: eco-slice eco-comp eco-top

# B1 RTL
# B1 is the frozen RTL with one patch to the compositor lane. The patched file
# is made in the build, so that A0 and B0 read the frozen files as they are.
B1_LANE := build/rtl_b1/bkh_comp_lane.sv
RTL_COMP_B1 = $(filter-out rtl/comp/bkh_comp_lane.sv,$(RTL_COMP)) $(B1_LANE)
bkh_comp_b1_MADE_FROM := rtl/comp/bkh_comp_lane.sv rtl/b1/bkh_comp_lane.patch

$(B1_LANE): $(bkh_comp_b1_MADE_FROM)
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=- $^ > $@.new && mv $@.new $@

.PHONY: rtl-b1 rtl-manifest check-rtl-freeze check-rtl-freeze-bad
rtl-b1: $(B1_LANE)

# The frozen files must hash as at the freeze, and the patch must apply to
# them exactly. The manifest is written from the freeze commit itself.
FREEZE_COMMIT := a8d4d86
check-rtl-freeze:
	scripts/check_rtl_freeze.sh rtl

rtl-manifest:
	{ echo "# Written by make rtl-manifest from the RTL of commit $(FREEZE_COMMIT), the freeze."; \
	  for file in $$(git ls-tree -r --name-only $(FREEZE_COMMIT) rtl); do \
	    printf '%s  %s\n' "$$(git show $(FREEZE_COMMIT):$$file | sha256sum | cut -d' ' -f1)" "$$file"; \
	  done; } > rtl/frozen.sha256

# A copy of the RTL with one character changed in the lane must fail it.
check-rtl-freeze-bad:
	rm -rf build/rtl_bad && mkdir -p build/rtl_bad && cp -r rtl build/rtl_bad/
	sed -i '0,/capture_keep <=/s/capture_keep <=/capture_keep  <=/' build/rtl_bad/rtl/comp/bkh_comp_lane.sv
	! scripts/check_rtl_freeze.sh build/rtl_bad/rtl > build/rtl_bad/check.log 2>&1
	@grep -h 'FAILED' build/rtl_bad/check.log

# B1 ECO
# Only the compositor changes. Its B0 layout takes the cones of the registers
# whose next state B1 changes, copied from a synthesis of the B1 RTL, and then
# the B0 repairs. The top keeps its B0 layout and takes the B1 compositor's
# views and layout, and the slice stays as in B0.
# Only the kept share's three low bits change, since the share is below 8 at
# any coverage of 4,089 or more. The equivalence checks of the patched
# netlist prove that no other register changes.
B1_REGISTERS := *.capture_keep[[]0[]]* *.capture_keep[[]1[]]* *.capture_keep[[]2[]]*
B1_PATCH := build/bkh_comp_b1/patch/patch.tcl
ECO_PATCH_LIBS := $(filter %_SS_nldm_211120.lib.gz %_SS_nldm_220122.lib.gz %_SS_nldm_220123.lib,$(LAYOUT_KIT)) $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib
b1_patch_command = mkdir -p $(dir $(B1_PATCH)) && python3 scripts/eco_patch.py --old build/bkh_comp/synth/bkh_comp.v \
	--new build/bkh_comp_b1/synth/bkh_comp.v --libs $(ECO_PATCH_LIBS) --registers $(foreach pattern,$(B1_REGISTERS),'$(pattern)') \
	--out $(B1_PATCH) > $(dir $(B1_PATCH))patch.log

$(eval $(call layout_stage,bkh_comp_b1,patch,$$(b1_patch_command),$(B1_PATCH), \
	build/bkh_comp/synth/bkh_comp.v build/bkh_comp_b1/synth/bkh_comp.v,scripts/eco_patch.py))

$(eval $(call layout_stage,bkh_comp_b1,eco, \
	$$(call eco_command,bkh_comp,bkh_comp_b1,build/bkh_comp_b0,ECO_PATCH=$(B1_PATCH)), \
	$(call eco_outputs,bkh_comp,bkh_comp_b1), \
	build/bkh_comp_b0/final/bkh_comp.odb build/bkh_comp_b0/final/bkh_comp.spef $(B1_PATCH), \
	$$(call layout_sources,bkh_comp,eco/eco.tcl) eco/b0.sdc))
$(call eco_stream_stage,bkh_comp,bkh_comp_b1)
$(call view_stages,bkh_comp,bkh_comp_b1)

# The top's B1 layout is its B0 layout, streamed with the B1 compositor.
ECO_VIEWS_bkh_top_b1 := build/bkh_slice_b0/views/bkh_slice.lef build/bkh_slice_b0/views/bkh_slice_SS.lib \
                        build/bkh_comp_b1/views/bkh_comp.lef build/bkh_comp_b1/views/bkh_comp_SS.lib
ECO_VIEW_FILES_bkh_top_b1 := $(ECO_VIEWS_bkh_top_b1) build/bkh_slice_b0/views/bkh_slice_TT.lib build/bkh_slice_b0/views/bkh_slice_FF.lib \
                             build/bkh_comp_b1/views/bkh_comp_TT.lib build/bkh_comp_b1/views/bkh_comp_FF.lib
ECO_GDS_PARTS_bkh_top_b1 := build/bkh_slice_b0/final/bkh_slice.gds build/bkh_comp_b1/final/bkh_comp.gds
b1_top_copy = mkdir -p build/bkh_top_b1/final && $(foreach file,$(notdir $(call eco_outputs,bkh_top,bkh_top_b0)),cp build/bkh_top_b0/final/$(file) build/bkh_top_b1/final/$(file) &&) true
$(eval $(call layout_stage,bkh_top_b1,copy,$$(b1_top_copy),$(call eco_outputs,bkh_top,bkh_top_b1), \
	$(call eco_outputs,bkh_top,bkh_top_b0),))
$(call eco_stream_stage,bkh_top,bkh_top_b1)

.PHONY: eco eco-b1 eco-comp-b1 eco-top-b1
eco-comp-b1: build/bkh_comp_b1/final/bkh_comp.gds $(foreach corner,SS TT FF,build/bkh_comp_b1/views/bkh_comp_$(corner).lib)
eco-top-b1: build/bkh_top_b1/final/bkh_top.gds
eco-b1: eco-comp-b1 eco-top-b1
eco: eco-b0
	$(MAKE) eco-b1
