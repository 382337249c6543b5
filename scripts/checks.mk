include tools/checks.mk

# OWN SIGN-OFF CHECKS
# CHECKS_SOURCE names the layouts that the checks take: signoff, the final
# netlist and each corner's parasitics that a whole sign-off run leaves;
# routed, the flow's own final netlist and extraction; placed, the detailed
# placement with parasitics estimated from it, until the levels are routed.
# CHECKS_STEPPING b0 and b1 take the ECOs' routed layouts and read the B0
# targets on top of each mode's constraints. B1 keeps the B0 slice.
CHECKS_SOURCE ?= placed
CHECKS_STEPPING ?= a0
CHECK_LEVELS := bkh_slice bkh_comp bkh_top
SIGNOFF_OUT ?= build/signoff
ifeq ($(CHECKS_STEPPING),a0)
CHECKS_DIR ?= build/checks
CHECKS_EXTRA_SDC :=
else
CHECKS_DIR ?= build/checks_$(CHECKS_STEPPING)
CHECKS_EXTRA_SDC := eco/b0.sdc
endif
stepping_folder_b0 = $(1)_b0
stepping_folder_b1 = $(1)$(if $(filter bkh_slice,$(1)),_b0,_b1)
stepping_folder = $(if $(filter a0,$(CHECKS_STEPPING)),$(1),$(call stepping_folder_$(CHECKS_STEPPING),$(1)))

ifeq ($(CHECKS_SOURCE),signoff)
check_netlist = $(SIGNOFF_OUT)/$(call stepping_folder,$(1))/layout/final.v
check_spef = $(SIGNOFF_OUT)/$(call stepping_folder,$(1))/parasitics/$(2).spef
check_def = build/$(call stepping_folder,$(1))/final/$(1).def
CHECKS_ESTIMATED := 0
else ifeq ($(CHECKS_SOURCE),routed)
check_netlist = build/$(call stepping_folder,$(1))/final/$(1).v
check_spef = build/$(call stepping_folder,$(1))/final/$(1).spef
check_def = build/$(call stepping_folder,$(1))/final/$(1).def
CHECKS_ESTIMATED := 0
else
check_netlist = $(CHECKS_DIR)/placed/$(1)/$(1).v
check_spef = $(CHECKS_DIR)/placed/$(1)/$(1).spef
check_def = build/$(1)/place/4_detail_place.def
CHECKS_ESTIMATED := 1
endif
check_chains = build/$(1)/place/scan_chains.txt

# PLACED NETLISTS AND ESTIMATED PARASITICS
# No layout file is a prerequisite here, so that a check never starts the
# layout flow. Each script fails on an input that is missing. A level is
# exported again when the hash of its database, views, scripts and the kit
# differs from the one recorded beside its export.
PLACED_EXPORT_SOURCES = $(call flow_sources,scripts/placed_parasitics.tcl) $(LAYOUT_KIT_STAMP)
.PHONY: checks-inputs checks-placed
checks-placed:
	@for level in $(CHECK_LEVELS); do \
	  out=$(CHECKS_DIR)/placed/$$level; \
	  mkdir -p $$out; \
	  database=build/$$level/place/4_detail_place.odb; \
	  views=""; \
	  if [ $$level = bkh_top ]; then views="$(BLOCK_VIEWS_bkh_top)"; fi; \
	  inputs=$$( { echo '$(PNR)'; sha256sum $$database $$views $(PLACED_EXPORT_SOURCES); } | sha256sum ); \
	  if [ -e $$out/$$level.spef ] && [ "$$inputs" = "$$(cat $$out/inputs.sha256 2>/dev/null)" ]; then continue; fi; \
	  rm -f $$out/inputs.sha256; \
	  CHECKS_OUT=$$out CHECKS_DB=$$database FLOW_LEVEL=$$level \
	    FLOW_OUT=build/$$level/place FLOW_BLOCK_VIEWS="$$views" \
	    $(PNR) -threads 1 -exit scripts/placed_parasitics.tcl > $$out/export.log 2>&1 \
	    || { tail -5 $$out/export.log; echo "no placed netlist of $$level"; exit 1; }; \
	  echo "$$inputs" > $$out/inputs.sha256; \
	done

checks-inputs: $(if $(filter placed,$(CHECKS_SOURCE)),checks-placed)

# SCAN SHIFT
# Every chain of a level shifts a walking one and random bits with scan_en
# high at 10 ns; the top runs with both partitions' netlists linked, so each
# top-level chain is shifted through the partition that holds it.
SCAN_MODELS := $(sort $(wildcard tb/macros/*.sv))
scan_levels_bkh_slice := bkh_slice
scan_levels_bkh_comp := bkh_comp
scan_levels_bkh_top := bkh_top bkh_slice bkh_comp

# $(call scan_shift_command,TOP,NETLISTS AND CHAIN REPORTS AS LEVEL=NETLIST=CHAINS,OUT)
scan_shift_command = python3 scripts/scan_shift/scan_shift.py --top $(1) \
	$(foreach entry,$(2),--netlist $(word 2,$(subst =, ,$(entry))) --chains $(word 1,$(subst =, ,$(entry)))=$(word 3,$(subst =, ,$(entry)))) \
	$(foreach lib,$(SYNTH_CELL_LIBS),--liberty $(lib)) $(foreach model,$(SCAN_MODELS),--model $(model)) \
	--liberty-reader "$(YOSYS)" --simulator "$(VERILATOR)" --threads $(CHECK_THREADS) --out $(3) | tee $(3).txt

define scan_shift_rule
.PHONY: scan-shift-$(1)
scan-shift-$(1): checks-inputs
	@mkdir -p $(CHECKS_DIR)/scan_shift
	set -o pipefail; $(call scan_shift_command,$(1),$(foreach level,$(scan_levels_$(1)),$(level)=$(call check_netlist,$(level))=$(call check_chains,$(level))),$(CHECKS_DIR)/scan_shift/$(1))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_shift_rule,$(level))))

.PHONY: scan-shift
scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

# FLAT TIMING
# Setup at SS, hold at SS and FF, in both modes, one session each.
FLAT_RUNS := func_SS shift_SS func_FF shift_FF
flat_inputs = $(foreach level,$(CHECK_LEVELS),CHECKS_NETLIST_$(level)=$(call check_netlist,$(level)) \
	CHECKS_SPEF_$(level)=$(call check_spef,$(level),$(2)))

# $(call flat_timing_command,MODE,CORNER,REPORT[,OTHER INPUTS])
flat_timing_command = rm -f $(3).txt; $(call flat_inputs,$(1),$(2)) CHECKS_MODE=$(1) CHECKS_CORNER=$(2) \
	CHECKS_SDC=constraints/bkh_top.$(1).sdc CHECKS_EXTRA_SDC=$(CHECKS_EXTRA_SDC) CHECKS_ESTIMATED=$(CHECKS_ESTIMATED) CHECKS_REPORT=$(3).txt $(4) \
	$(PNR) -threads 1 -exit scripts/flat_timing.tcl > $(3).log 2>&1

.PHONY: flat-timing
flat-timing: checks-inputs
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; \
	$(foreach run,$(FLAT_RUNS),( $(call flat_timing_command,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(CHECKS_DIR)/flat/$(run)) ) & ) \
	wait; \
	for run in $(FLAT_RUNS); do \
	  grep -h -E '^(note|FAIL)' $(CHECKS_DIR)/flat/$$run.log | sort -u; \
	  grep -h -E '^(slack|failure|verdict)' $(CHECKS_DIR)/flat/$$run.txt 2>/dev/null || { echo "verdict $$run missing"; status=1; }; \
	  grep -q -E '^verdict .* pass$$' $(CHECKS_DIR)/flat/$$run.txt 2>/dev/null || status=1; \
	done; \
	echo "flat timing ($(CHECKS_SOURCE) levels): $$(cat $(foreach run,$(FLAT_RUNS),$(CHECKS_DIR)/flat/$(run).txt) 2>/dev/null | grep -c '^verdict .* pass$$') of 4 runs pass"; \
	exit $$status

# TARGETS THE COMMAND DOES NOT MEASURE
.PHONY: check-targets
check-targets:
	python3 scripts/check_targets.py $(foreach level,$(CHECK_LEVELS),--def $(level)=$(call check_def,$(level))) \
	  --stage $(CHECKS_SOURCE) --stepping $(CHECKS_STEPPING) $(if $(filter routed signoff,$(CHECKS_SOURCE)),--clock-arrivals $(CHECKS_DIR)/flat/func_SS.clock.csv)

# BAD INPUTS
# Each check must fail on its bad input, so these targets pass only when it does.
BAD_DIR := $(CHECKS_DIR)/bad
.PHONY: checks-bad scan-shift-bad flat-timing-bad check-targets-bad
scan-shift-bad: checks-inputs
	@mkdir -p $(BAD_DIR)
	python3 tests/cases/bad_inputs/make_bad.py chain $(call check_netlist,bkh_slice) $(BAD_DIR)/bkh_slice.v
	set -o pipefail; ! $(call scan_shift_command,bkh_slice,bkh_slice=$(BAD_DIR)/bkh_slice.v=$(call check_chains,bkh_slice),$(BAD_DIR)/scan_shift_bkh_slice)

flat-timing-bad: checks-inputs
	@mkdir -p $(BAD_DIR)
	python3 tests/cases/bad_inputs/make_bad.py spef $(call check_spef,bkh_comp,SS) $(BAD_DIR)/bkh_comp_cut.spef
	! ( $(call flat_timing_command,func,SS,$(BAD_DIR)/flat_missing,CHECKS_SPEF_bkh_comp=$(BAD_DIR)/none.spef) )
	grep -h -E '^(FAIL|flat timing)' $(BAD_DIR)/flat_missing.log
	! ( $(call flat_timing_command,func,SS,$(BAD_DIR)/flat_cut,CHECKS_SPEF_bkh_comp=$(BAD_DIR)/bkh_comp_cut.spef) )
	grep -h -E '^(FAIL|flat timing)' $(BAD_DIR)/flat_cut.log
	! ( $(call flat_timing_command,func,SS,$(BAD_DIR)/flat_slew,CHECKS_EXTRA_SDC=tests/cases/bad_inputs/tight_transition.sdc) )
	grep -h -E '^(FAIL|flat timing)' $(BAD_DIR)/flat_slew.log

check-targets-bad:
	@mkdir -p $(BAD_DIR)
	python3 tests/cases/bad_inputs/make_bad.py slvt $(call check_def,bkh_slice) $(BAD_DIR)/bkh_slice_slvt.def
	set -o pipefail; ! python3 scripts/check_targets.py --def bkh_slice=$(BAD_DIR)/bkh_slice_slvt.def --stage bad | tee $(BAD_DIR)/targets.txt
	grep -E 'slvt_cells' $(BAD_DIR)/targets.txt

checks-bad: scan-shift-bad flat-timing-bad check-targets-bad route-overflow-bad prefetch-underrun-bad

# ALL OWN CHECKS
# The four-state run after reset is the bench's xcheck, from tools/sim.mk. It
# runs the RTL, which B0 leaves as it is, and the B1 RTL in B1.
OWN_CHECKS := scan-shift flat-timing check-targets route-overflow $(if $(filter b0,$(CHECKS_STEPPING)),,xcheck)
.PHONY: own-checks
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(if $(filter b1,$(CHECKS_STEPPING)),STEPPING=b1) || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# SOUTH CHANNEL OF THE TOP
# Measurements, not checks: the cells and scan steps along the top's south
# channel on one database, and the routed wires across the gcell edges that
# global routing called over capacity, from the routed DEF.
CHANNEL_DB ?= build/bkh_top/route/6_global_route.odb
CHANNEL_DEF ?= build/bkh_top/route/7_detail_route.def
CHANNEL_EDGES ?= 65.55,5.13,5.70 71.25,9.12,9.69 87.21,9.69,10.26
.PHONY: channel-report
channel-report:
	@mkdir -p build/channel
	FLOW_LEVEL=bkh_top FLOW_OUT=build/channel FLOW_SDC=constraints/bkh_top.func.sdc CHANNEL_DB=$(CHANNEL_DB) \
	  $(PNR) -threads 1 -exit scripts/channel_cells.tcl > build/channel/cells.log 2>&1 || { tail -5 build/channel/cells.log; false; }
	sed -n '/^x (um)/,$$p' build/channel/cells.log
	python3 scripts/route_edge_usage.py $(CHANNEL_DEF) $(CHANNEL_EDGES)

# CONGESTION MAP OF THE TOP
# A measurement, not a check: scripts/congestion_map.py's own estimate of each
# gcell edge's demand over its free tracks, from the guides and DEF of a
# global-route database, with the flow's layer adjustment of the top. The
# second picture is the south channel's west end.
CONGESTION_DB ?= build/bkh_top/route/6_global_route.odb
CONGESTION_DEF ?= build/bkh_top/route/6_global_route.def
CONGESTION_LEFS ?= build/bkh_slice/views/bkh_slice.lef build/bkh_comp/views/bkh_comp.lef
CONGESTION_OUT ?= build/congestion
CONGESTION_ZOOM ?= 0,0,140,40,3
CONGESTION_ADJUSTMENT = $(shell sed -n 's/^set layer_adjustment(bkh_top) {\(.*\)}$$/\1/p' flow/settings/route.tcl)
.PHONY: congestion-map
congestion-map:
	@mkdir -p $(CONGESTION_OUT)
	@test -n "$(CONGESTION_ADJUSTMENT)" || { echo "no layer_adjustment(bkh_top) in flow/settings/route.tcl"; exit 1; }
	GUIDES_DB=$(CONGESTION_DB) GUIDES_OUT=$(CONGESTION_OUT)/bkh_top.guide \
	  $(PNR) -threads 1 -exit scripts/write_guides.tcl > $(CONGESTION_OUT)/guides.log 2>&1 || { tail -5 $(CONGESTION_OUT)/guides.log; false; }
	python3 scripts/congestion_map.py --def $(CONGESTION_DEF) --guides $(CONGESTION_OUT)/bkh_top.guide \
	  $(foreach lef,$(CONGESTION_LEFS),--lef $(lef)) --adjustment "$(CONGESTION_ADJUSTMENT)" \
	  --png $(CONGESTION_OUT)/bkh_top_congestion.png --zoom $(CONGESTION_ZOOM) --zoom-png $(CONGESTION_OUT)/bkh_top_congestion_west.png \
	  --report $(CONGESTION_OUT)/bkh_top_congestion.txt $(foreach edge,$(CONGESTION_EDGES),--edge $(edge))
