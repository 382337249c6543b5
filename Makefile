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
signoff-bench: rtl-b1
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants || exit 1; done
	$(SIGNOFF) run signoff/bkh_comp_b1.toml -j $(SIGNOFF_CORES) --only design,bench,coverage
	$(SIGNOFF) run signoff/bkh_top_b1.toml -j $(SIGNOFF_CORES) --only design,bench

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
	$(MAKE) check-rtl-freeze
	$(MAKE) check-rtl-freeze-bad
	$(MAKE) prefetch-underrun-bad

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

# Up to three runs side by side, each top after its partitions' runs, since
# it reads their reports. A run's verdict is kept in build/signoff/NAME.status
# and read at the end, so that one failing level stops no other.
SIGNOFF_CONFIGS := bkh_slice bkh_comp bkh_top bkh_slice_b0 bkh_comp_b0 bkh_top_b0 bkh_comp_b1 bkh_top_b1
signoff_parts_bkh_top := bkh_slice bkh_comp
signoff_parts_bkh_top_b0 := bkh_slice_b0 bkh_comp_b0
signoff_parts_bkh_top_b1 := bkh_slice_b0 bkh_comp_b1
.PHONY: signoff-configs $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
$(foreach config,$(SIGNOFF_CONFIGS),$(eval signoff-run-$(config): $(addprefix signoff-run-,$(signoff_parts_$(config)))))
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@$(SIGNOFF) run signoff/$*.toml -j $(SIDE_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	echo $$? > build/signoff/$*.status; \
	echo "$*: $$(tail -1 build/signoff/$*.log)"

signoff-configs:
	@mkdir -p build/signoff
	rm -f $(foreach config,$(SIGNOFF_CONFIGS),build/signoff/$(config).status)
	$(MAKE) -j3 $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  [ "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 ] || { echo "sign-off of $$config did not pass"; status=1; }; \
	done; exit $$status

signoff: layout
	status=0; \
	$(MAKE) signoff-configs || status=1; \
	for stepping in a0 b0 b1; do \
	  $(MAKE) own-checks CHECKS_SOURCE=signoff CHECKS_STEPPING=$$stepping || status=1; \
	done; \
	exit $$status

# CONTENT STAMPS
# Every makefile has named its sources stamps by here. Including this file
# makes GNU make bring them up to date before it plans, even under make -n.
include $(STAMPS_UPDATE)
$(STAMPS_UPDATE): $(SOURCE_STAMPS)
	@test -e $@ || { mkdir -p $(@D); touch $@; }
