# B0 ECO
# Each level's B0 layout is its routed A0 layout with the B0 repairs. The top
# takes the B0 partitions' views and layouts.

ECO_LEVELS := bkh_slice bkh_comp bkh_top
ECO_VIEWS_bkh_top := build/bkh_slice_b0/views/bkh_slice.lef build/bkh_slice_b0/views/bkh_slice_SS.lib \
                     build/bkh_comp_b0/views/bkh_comp.lef build/bkh_comp_b0/views/bkh_comp_SS.lib
ECO_VIEW_FILES_bkh_top := $(ECO_VIEWS_bkh_top) $(foreach level,bkh_slice bkh_comp,$(foreach corner,TT FF,build/$(level)_b0/views/$(level)_$(corner).lib))
ECO_GDS_PARTS_bkh_top := build/bkh_slice_b0/final/bkh_slice.gds build/bkh_comp_b0/final/bkh_comp.gds
ECO_FILES := eco/b0.tcl eco/settings.tcl eco/b0.sdc $(ROUTE_COMMON)

define eco_rules
build/$(1)_b0/final/$(1).def build/$(1)_b0/final/$(1).odb build/$(1)_b0/final/$(1).spef &: build/$(1)/final/$(1).odb build/$(1)/final/$(1).spef $(ECO_FILES) $(ECO_VIEW_FILES_$(1))
	@mkdir -p build/$(1)_b0/logs
	rm -f build/$(1)_b0/hold_cells_*.txt
	FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)_b0/place FLOW_NETLIST=$(call layout_netlist,$(1)) FLOW_SDC=$(call layout_sdc,$(1)) \
	  FLOW_BLOCK_VIEWS="$(ECO_VIEWS_$(1))" ECO_SDC=eco/b0.sdc ECO_START_DIR=build/$(1) \
	  ECO_START_ODB=build/$(1)/final/$(1).odb ECO_START_SPEF=build/$(1)/final/$(1).spef \
	  $$(PNR) -threads $(PNR_THREADS) -log build/$(1)_b0/logs/eco.log -exit eco/b0.tcl || { rm -f build/$(1)_b0/final/$(1).def; exit 1; }

build/$(1)_b0/final/$(1).gds: build/$(1)_b0/final/$(1).def flow/stream.py $(ECO_VIEW_FILES_$(1)) $(ECO_GDS_PARTS_$(1))
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd layout_def=$$< -rd layout_gds=$$@ -rd lefs="$$(STREAM_LEFS) $(filter %.lef,$(ECO_VIEWS_$(1)))" \
	  -rd libraries="$$(STREAM_CELL_GDS) $(ECO_GDS_PARTS_$(1))" > build/$(1)_b0/logs/stream.log 2>&1 || { tail -20 build/$(1)_b0/logs/stream.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Each corner's view in a session of its own, as for A0.
define eco_view_rule
build/$(1)_b0/views/$(1)_%.lib: build/$(1)_b0/final/$(1).spef flow/abstract.tcl
	@mkdir -p build/$(1)_b0/logs
	FLOW_CORNER=$$* FLOW_VIEW_STAGE=8_fill FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)_b0/place FLOW_NETLIST=$(call layout_netlist,$(1)) \
	  FLOW_SDC=$(call layout_sdc,$(1)) $$(PNR) -threads $$(PNR_THREADS) -log build/$(1)_b0/logs/views_$$*.log -exit flow/abstract.tcl

build/$(1)_b0/views/$(1).lef: build/$(1)_b0/views/$(1)_SS.lib
endef
$(foreach level,bkh_slice bkh_comp,$(eval $(call eco_view_rule,$(level))))

.PHONY: eco eco-slice eco-comp eco-top
eco-slice: build/bkh_slice_b0/final/bkh_slice.gds $(foreach corner,SS TT FF,build/bkh_slice_b0/views/bkh_slice_$(corner).lib)
eco-comp: build/bkh_comp_b0/final/bkh_comp.gds $(foreach corner,SS TT FF,build/bkh_comp_b0/views/bkh_comp_$(corner).lib)
eco-top: build/bkh_top_b0/final/bkh_top.gds
eco: eco-slice eco-comp eco-top
