# HAND-OFF VIEWS
# For each stepping, in build/handoff/STEPPING: the block's GDS, the top's LEF
# and Liberty at each corner, every level's final netlist and parasitics at
# each corner, and the top's constraints of each mode and corner as sign-off
# read them. The top's views and the netlists are written from the DEF that
# each sign-off configuration names; parasitics and constraints are taken
# from that configuration's sign-off run, since sign-off extracts its own
# with the kit's via resistances, which the flow's one extraction leaves out.

HANDOFF_DIR := build/handoff
HANDOFF_STEPPINGS := a0 b0 b1
HANDOFF_LEVELS := bkh_top bkh_slice bkh_comp
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 3
OPENROAD ?= openroad
MAGICK ?= magick

# Each configuration's sign-off run, as make signoff leaves it in
# build/signoff/CONFIGURATION. Another set of runs: HANDOFF_RUNS=build/signoff/PREFIX
HANDOFF_RUNS ?= build/signoff/

handoff_views_a0 = $(FINAL_VIEWS_bkh_top)
handoff_views_b0 = $(ECO_VIEWS_bkh_top_b0)
handoff_views_b1 = $(ECO_VIEWS_bkh_top_b1)
handoff_view_files_a0 = $(FINAL_VIEW_FILES_bkh_top)
handoff_view_files_b0 = $(ECO_VIEW_FILES_bkh_top_b0)
handoff_view_files_b1 = $(ECO_VIEW_FILES_bkh_top_b1)
handoff_extra_sdc_a0 :=
handoff_extra_sdc_b0 := eco/b0.sdc
handoff_extra_sdc_b1 := eco/b0.sdc

# A level's configuration and build folder in a stepping: B1 keeps the B0 slice.
# $(call handoff_config,LEVEL,STEPPING), $(call handoff_def,LEVEL,STEPPING) and $(call handoff_run,LEVEL,STEPPING)
handoff_config = $(1)$(if $(filter a0,$(2)),,$(if $(and $(filter b1,$(2)),$(filter bkh_slice,$(1))),_b0,_$(2)))
handoff_def = build/$(call handoff_config,$(1),$(2))/final/$(1).def
handoff_run = $(HANDOFF_RUNS)$(call handoff_config,$(1),$(2))

# A file of a sign-off run is never made here.
$(HANDOFF_RUNS)%:
	@echo "handoff: $@ is missing; run sign-off on that configuration first (make signoff, or make handoff-runs)"; exit 1

# $(call handoff_copy,TARGET,SOURCE[,LAYOUT]): a run's file older than its
# layout describes another layout.
define handoff_copy
$(1): $(2) $(3)
	@mkdir -p $$(@D)
	$(if $(3),@test ! $(3) -nt $(2) || { echo "handoff: $(2) is older than $(3)"; exit 1; })
	cp $(2) $$@
endef

# Written by OpenROAD itself, whose instance pins come in the order of the
# netlist that sign-off writes and proves.
define handoff_netlist
$(HANDOFF_DIR)/$(1)/$(2).v: $(call handoff_def,$(2),$(1)) flow/top_views.tcl $(filter %.lef,$(handoff_view_files_$(1)))
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	FLOW_LEVEL=$(2) FLOW_OUT=build/$(call handoff_config,$(2),$(1))/place FLOW_BLOCK_VIEWS="$(filter %.lef,$(handoff_views_$(1)))" \
	  HANDOFF_VIEW=netlist HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_DEF=$(call handoff_def,$(2),$(1)) \
	  $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/top_views.tcl > $(HANDOFF_DIR)/$(1)/logs/netlist_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/logs/netlist_$(2).log; rm -f $$@; exit 1; }
endef

define handoff_rules
# GDS
# The top's stream already holds the partitions' layouts.
$(HANDOFF_DIR)/$(1)/bkh_top.gds: build/$(call handoff_config,bkh_top,$(1))/final/bkh_top.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# NETLISTS
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(1),$(level))))

# TOP LEF AND LIBERTY
# One session a corner, on sign-off's parasitics of that corner.
$(HANDOFF_DIR)/$(1)/bkh_top_%.lib: $(call handoff_def,bkh_top,$(1)) flow/top_views.tcl $(LAYOUT_COMMON) constraints/bkh_top.func.sdc $(handoff_extra_sdc_$(1)) \
    $(handoff_view_files_$(1)) $(call handoff_run,bkh_top,$(1))/parasitics/%.spef $(call handoff_run,bkh_top,$(1))/timing/func/%/effective.sdc
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@test ! $(call handoff_def,bkh_top,$(1)) -nt $(call handoff_run,bkh_top,$(1))/parasitics/$$*.spef || { echo "handoff: the run is older than the layout"; exit 1; }
	FLOW_CORNER=$$* FLOW_LEVEL=bkh_top FLOW_OUT=build/$(call handoff_config,bkh_top,$(1))/place FLOW_SDC=constraints/bkh_top.func.sdc \
	  FLOW_BLOCK_VIEWS="$(handoff_views_$(1))" HANDOFF_VIEW=abstract HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_DEF=$(call handoff_def,bkh_top,$(1)) HANDOFF_EXTRA_SDC=$(handoff_extra_sdc_$(1)) \
	  HANDOFF_SPEF=$(call handoff_run,bkh_top,$(1))/parasitics/$$*.spef \
	  HANDOFF_REFERENCE_SDC=$(call handoff_run,bkh_top,$(1))/timing/func/$$*/effective.sdc \
	  $$(PNR) -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/$(1)/logs/views_$$*.log -exit flow/top_views.tcl > /dev/null 2>&1 || { tail -5 $(HANDOFF_DIR)/$(1)/logs/views_$$*.log; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/bkh_top.lef $(HANDOFF_DIR)/$(1)/reports/clock_reference_SS.txt: $(HANDOFF_DIR)/$(1)/bkh_top_SS.lib
$(HANDOFF_DIR)/$(1)/reports/clock_reference_%.txt: $(HANDOFF_DIR)/$(1)/bkh_top_%.lib ;

# PARASITICS AND CONSTRAINTS
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(level)_$(corner).spef,$(call handoff_run,$(level),$(1))/parasitics/$(corner).spef,$(call handoff_def,$(level),$(1))))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/bkh_top.$(mode).$(corner).sdc,$(call handoff_run,bkh_top,$(1))/timing/$(mode)/$(corner)/effective.sdc,$(call handoff_def,bkh_top,$(1))))))

# SCAN CHAINS
# B0 and B1 add no flop and keep the A0 chains.
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/reports/scan_chains_$(level).txt,build/$(level)/place/scan_chains.txt)))

HANDOFF_FILES_$(1) := $(HANDOFF_DIR)/$(1)/bkh_top.gds $(HANDOFF_DIR)/$(1)/bkh_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/bkh_top_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(1)/$(level).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(level)_$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/bkh_top.$(mode).$(corner).sdc))

$(HANDOFF_DIR)/$(1)/SHA256SUMS: $$(HANDOFF_FILES_$(1))
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$(notdir $$(HANDOFF_FILES_$(1))) > SHA256SUMS

# CLOCK INSERTION
# Flat timing of the hand-off netlists and parasitics, at SS and FF.
$(HANDOFF_DIR)/$(1)/reports/clocks_%.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(1)/$(level).v $(HANDOFF_DIR)/$(1)/$(level)_%.spef) scripts/clock_insertion.tcl
	@mkdir -p $$(@D)
	CLOCKS_CORNER=$$* CLOCKS_REPORT=$$@ CLOCKS_SDC="constraints/bkh_top.func.sdc $(handoff_extra_sdc_$(1))" \
	  $(foreach level,$(HANDOFF_LEVELS),CLOCKS_NETLIST_$(level)=$(HANDOFF_DIR)/$(1)/$(level).v CLOCKS_SPEF_$(level)=$(HANDOFF_DIR)/$(1)/$(level)_$$*.spef) \
	  $$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/clock_insertion.tcl > $(HANDOFF_DIR)/$(1)/logs/clocks_$$*.log 2>&1 || { tail -5 $(HANDOFF_DIR)/$(1)/logs/clocks_$$*.log; rm -f $$@; exit 1; }

.PHONY: handoff-$(1) check-handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/SHA256SUMS $(HANDOFF_DIR)/$(1)/reports/clocks_SS.txt $(HANDOFF_DIR)/$(1)/reports/clocks_FF.txt \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(1)/reports/scan_chains_$(level).txt)

# CHECKS AGAINST WHAT SIGN-OFF JUDGED
check-handoff-$(1): handoff-$(1)
	@status=0; \
	python3 scripts/check_handoff_gds.py --gds $(HANDOFF_DIR)/$(1)/bkh_top.gds --config signoff/$(call handoff_config,bkh_top,$(1)).toml || status=1; \
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF_DIR)/$(1)/bkh_top.lef --config signoff/$(call handoff_config,bkh_top,$(1)).toml || status=1; \
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/check_handoff_netlist.py --netlist $(HANDOFF_DIR)/$(1)/$(level).v \
	  --config signoff/$(call handoff_config,$(level),$(1)).toml --run $(call handoff_run,$(level),$(1)) || status=1;) \
	python3 scripts/check_handoff_liberty.py $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/$(1)/bkh_top_$(corner).lib \
	  --reference $(corner)=$(HANDOFF_DIR)/$(1)/reports/clock_reference_$(corner).txt) \
	  $(foreach sdc,constraints/bkh_top.func.sdc $(handoff_extra_sdc_$(1)),--sdc $(sdc)) --config signoff/$(call handoff_config,bkh_top,$(1)).toml || status=1; \
	exit $$$$status
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call handoff_rules,$(stepping))))

.PHONY: handoff check-handoff
handoff: $(addprefix handoff-,$(HANDOFF_STEPPINGS))
check-handoff: $(addprefix check-handoff-,$(HANDOFF_STEPPINGS))

# SIGN-OFF RUNS FOR THE HAND-OFF
# Where no whole run is at hand, each configuration's equivalence and
# parasitics alone give what the hand-off takes: the final netlist that
# sign-off proves, its parasitics and the constraints as it read them. Use
# them with HANDOFF_RUNS=build/signoff/handoff_.
HANDOFF_CONFIGS := $(sort $(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_config,$(level),$(stepping)))))
.PHONY: handoff-runs
handoff-runs:
	@mkdir -p build/signoff
	for config in $(HANDOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only equiv,parasitics -j $(HANDOFF_THREADS) --out build/signoff/handoff_$$config \
	    > build/signoff/handoff_$$config.log 2>&1; tail -1 build/signoff/handoff_$$config.log; \
	  grep -q "^PASS  equiv" build/signoff/handoff_$$config.log && grep -q "^PASS  parasitics" build/signoff/handoff_$$config.log || exit 1; \
	done

# BAD INPUTS
# Each hand-off check must fail on a deliberately bad copy, so these pass only when it does.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
.PHONY: check-handoff-bad
check-handoff-bad: handoff-a0
	@mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_bad_inputs.py lef-sides $(HANDOFF_DIR)/a0/bkh_top.lef $(HANDOFF_BAD)/sides.lef
	! python3 scripts/check_handoff_lef.py --lef $(HANDOFF_BAD)/sides.lef --config signoff/bkh_top.toml
	python3 scripts/handoff_bad_inputs.py lef-order $(HANDOFF_DIR)/a0/bkh_top.lef $(HANDOFF_BAD)/order.lef
	! python3 scripts/check_handoff_lef.py --lef $(HANDOFF_BAD)/order.lef --config signoff/bkh_top.toml
	python3 scripts/handoff_bad_inputs.py lef-track $(HANDOFF_DIR)/a0/bkh_top.lef $(HANDOFF_BAD)/track.lef
	! python3 scripts/check_handoff_lef.py --lef $(HANDOFF_BAD)/track.lef --config signoff/bkh_top.toml
	python3 scripts/handoff_bad_inputs.py netlist $(HANDOFF_DIR)/a0/bkh_slice.v $(HANDOFF_BAD)/bkh_slice.v
	! python3 scripts/check_handoff_netlist.py --netlist $(HANDOFF_BAD)/bkh_slice.v --config signoff/bkh_slice.toml --run $(call handoff_run,bkh_slice,a0)
	python3 scripts/handoff_bad_inputs.py gds $(HANDOFF_DIR)/a0/bkh_top.gds $(HANDOFF_BAD)/bkh_top.gds
	! python3 scripts/check_handoff_gds.py --gds $(HANDOFF_BAD)/bkh_top.gds --config signoff/bkh_top.toml
	python3 scripts/handoff_bad_inputs.py liberty $(HANDOFF_DIR)/a0/bkh_top_SS.lib $(HANDOFF_BAD)/bkh_top_SS.lib
	! python3 scripts/check_handoff_liberty.py --lib SS=$(HANDOFF_BAD)/bkh_top_SS.lib --reference SS=$(HANDOFF_DIR)/a0/reports/clock_reference_SS.txt --sdc constraints/bkh_top.func.sdc --config signoff/bkh_top.toml
	! python3 scripts/check_handoff_liberty.py --lib SS=$(HANDOFF_DIR)/a0/bkh_top_SS.lib --lib FF=$(HANDOFF_DIR)/a0/bkh_top_SS.lib \
	  --reference SS=$(HANDOFF_DIR)/a0/reports/clock_reference_SS.txt --reference FF=$(HANDOFF_DIR)/a0/reports/clock_reference_FF.txt --sdc constraints/bkh_top.func.sdc --config signoff/bkh_top.toml

# PICTURE OF THE BLOCK
# The routed A0 top with each partition's cells, drawn four times larger than
# kept, so that a standard cell row is at least a pixel high, and scaled
# down. The grid's power and ground nets are left out so the floorplan shows.
BLOCK_IMAGE_DEFS := bkh_slice=build/bkh_slice/final/bkh_slice.def bkh_comp=build/bkh_comp/final/bkh_comp.def
runs/images/bkh_top_block.png: build/bkh_top/final/bkh_top.def build/bkh_slice/final/bkh_slice.def build/bkh_comp/final/bkh_comp.def flow/image.tcl $(filter %.lef,$(FINAL_VIEWS_bkh_top))
	@mkdir -p $(HANDOFF_DIR)/images
	FLOW_LEVEL=bkh_top FLOW_OUT=build/bkh_top/place FLOW_DEF=$< FLOW_IMAGE=$(HANDOFF_DIR)/images/bkh_top_block_full.png \
	  FLOW_IMAGE_LAYERS="M1 M2 M3 M4 M5 M6 M7" FLOW_IMAGE_WIDTH=3200 FLOW_BLOCK_VIEWS="$(filter %.lef,$(FINAL_VIEWS_bkh_top))" \
	  FLOW_IMAGE_BLOCK_DEFS="$(BLOCK_IMAGE_DEFS)" \
	  FLOW_IMAGE_HIDDEN="Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Blockages Misc/Instances/Pins" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(HANDOFF_DIR)/images/block_image.log 2>&1 || { tail -5 $(HANDOFF_DIR)/images/block_image.log; exit 1; }
	$(MAGICK) $(HANDOFF_DIR)/images/bkh_top_block_full.png -filter Box -resize 800x -level 0%,55% -colors 32 PNG8:$@

.PHONY: block-image
block-image: runs/images/bkh_top_block.png
