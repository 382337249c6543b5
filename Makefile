SHELL := /bin/bash

.PHONY: all ci
all: synth

LEVELS := bkh_slice bkh_comp bkh_top
SIGNOFF ?= signoff

# The stamps come first, and the layout rules next, since they name the files
# that the equivalence rules take.
include scripts/stamp.mk
-include flow/flow.mk
include eco/eco.mk
include tools/tools.mk
-include tools/sim.mk
include scripts/checks.mk
-include flow/handoff.mk

# The flow target and files that CI takes from the layout rules.
SLICE_PLACE_TARGET ?= place-slice
SLICE_PLACED_DEF ?= build/bkh_slice/place/bkh_slice.gp.def
FLOORPLAN_CHECK_TARGET ?= check-floorplan

# SIGN-OFF GROUPS
SIGNOFF_CORES ?= 8
SIDE_SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
.PHONY: signoff-bench early $(addprefix early-,$(LEVELS))
signoff-bench:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants || exit 1; done

# The placed slice is judged on its DEF; the compositor and top on their synthesized netlists.
early-bkh_slice: $(SLICE_PLACED_DEF)
	$(SIGNOFF) run signoff/bkh_slice.toml --early $<
early-bkh_comp: build/bkh_comp/synth/bkh_comp.v
	$(SIGNOFF) run signoff/bkh_comp.toml --early $<
early-bkh_top: build/bkh_top/synth/bkh_top.v
	$(SIGNOFF) run signoff/bkh_top.toml --early $<
early: $(addprefix early-,$(LEVELS))

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) signoff-bench
	$(MAKE) $(SLICE_PLACE_TARGET)
	$(MAKE) equiv-placed-slice
	$(MAKE) early
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)
	$(MAKE) route-overflow-bad

# SIGN-OFF OF EVERY LEVEL
# Partitions first, since the top's run needs their passing runs and routed
# views, and A0 ahead of the B0 ECO that starts from its routed layouts.
.PHONY: signoff layout
layout:
	$(MAKE) gds-slice gds-comp views-slice views-comp
	$(MAKE) gds-top
	$(MAKE) eco

# RECORDS OF AN EARLIER BUILD
# Takes the layouts already in build/ as made from the current sources and
# writes their stamps and records, running no stage. Use it once on a build
# made from this commit before the records existed; a stage whose record
# differs from its inputs fails.
.PHONY: adopt-build
adopt-build:
	$(MAKE) STAMP_ADOPT=1 layout

# A0 and B0 run side by side, each level after level.
SIGNOFF_LEVELS_a0 := $(LEVELS)
SIGNOFF_LEVELS_b0 := $(addsuffix _b0,$(LEVELS))
.PHONY: signoff-a0 signoff-b0
signoff-a0 signoff-b0: signoff-%:
	status=0; \
	for level in $(SIGNOFF_LEVELS_$*); do $(SIGNOFF) run signoff/$$level.toml -j $(SIDE_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$$level > build/signoff/$$level.log 2>&1 || status=1; tail -3 build/signoff/$$level.log; done; \
	exit $$status

signoff: layout
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) -j2 -k signoff-a0 signoff-b0 || status=1; \
	$(MAKE) own-checks CHECKS_SOURCE=signoff || status=1; \
	$(MAKE) own-checks CHECKS_SOURCE=signoff CHECKS_STEPPING=b0 || status=1; \
	exit $$status

# CONTENT STAMPS
# Every makefile has named its sources stamps by here. Including this file
# makes GNU make bring them up to date before it plans, even under make -n.
include $(STAMPS_UPDATE)
$(STAMPS_UPDATE): $(SOURCE_STAMPS)
	@test -e $@ || { mkdir -p $(@D); touch $@; }
