FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
SYNTH_EFFORT ?= high
EQCHECK_WALL_S ?= 1800

# LIBRARIES
# All three thresholds at the slow corner. Leakage weighs against SLVT, which took 2 to 11% of
# the cells in the first synthesis, against the specification's limit of 32%.
SYNTH_VT ?= RVT LVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT), \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
VT_LEF_TAG_RVT := R
VT_LEF_TAG_LVT := L
VT_LEF_TAG_SLVT := SL
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_LEF_TAG_$(vt))_1x_220121a.lef)

# LEVELS
RTL_PACKAGE := rtl/common/bkh_pkg.sv
RTL_COMMON = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE = $(sort $(wildcard rtl/slice/*.sv))
RTL_COMP = $(sort $(wildcard rtl/comp/*.sv))
RTL_TOP = $(sort $(wildcard rtl/top/*.sv))

bkh_slice_FILES = $(RTL_COMMON) $(RTL_SLICE)
bkh_slice_MACROS := fakeram_256x128
bkh_slice_BOXES :=
bkh_slice_CLOCKS := core_clk
bkh_slice_RESETS := rst_n
bkh_comp_FILES = $(RTL_COMMON) $(RTL_COMP)
bkh_comp_MACROS := fakeram7_128x64
bkh_comp_BOXES :=
bkh_comp_CLOCKS := core_clk
bkh_comp_RESETS := rst_n
bkh_top_FILES = $(RTL_COMMON) $(RTL_SLICE) $(RTL_COMP) $(RTL_TOP)
bkh_top_MACROS :=
bkh_top_BOXES := bkh_slice bkh_comp
bkh_top_CLOCKS := core_clk apb_clk
bkh_top_RESETS := core_rst_n apb_rst_n

# B1 builds the compositor again from the frozen RTL with the lane patched.
bkh_comp_b1_TOP := bkh_comp
bkh_comp_b1_FILES = $(RTL_COMMON) $(RTL_COMP_B1)
bkh_comp_b1_MACROS := $(bkh_comp_MACROS)
bkh_comp_b1_BOXES :=
bkh_comp_b1_CLOCKS := core_clk
bkh_comp_b1_RESETS := rst_n

# A level's design name, and its files that are made in the build rather than checked out
level_top = $(or $($(1)_TOP),$(1))
level_made_files = $(filter build/%,$($(1)_FILES))
level_sources = $(filter-out build/%,$($(1)_FILES)) $($(1)_MADE_FROM)

level_macro_libs = $(foreach macro,$($(1)_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
level_macro_lefs = $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# SYNTHESIS
# Stamps and stage runs come from scripts/stamp.mk. The settings of each
# stamp are the command line without its thread count.
synth_command = rm -rf build/$(1)/synth/stages && mkdir -p build/$(1)/synth && \
	SYNTH_TOP=$(call level_top,$(1)) \
	SYNTH_OUT=build/$(1)/synth \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(call level_macro_libs,$(1))" \
	SYNTH_LEFS="$(SYNTH_LEFS) $(call level_macro_lefs,$(1))" \
	SYNTH_BLACKBOXES="$($(1)_BOXES)" \
	SYNTH_FILES="$($(1)_FILES)" \
	SYNTH_SDC=constraints/$(call level_top,$(1)).func.sdc \
	$(GATESYN) tools/synth.tcl > build/$(1)/synth/synth.log 2>&1 || { tail -40 build/$(1)/synth/synth.log; false; }
synth_sources = $(call level_sources,$(1)) constraints/$(call level_top,$(1)).func.sdc tools/synth.tcl $(SYNTH_CELL_LIBS) $(call level_macro_libs,$(1)) \
	$(SYNTH_LEFS) $(call level_macro_lefs,$(1)) $(LAYOUT_KIT_STAMP)

define synthesis_rule
SOURCE_STAMPS += build/$(1)/stamps/synth.sources
build/$(1)/stamps/synth.sources: FORCE | $(LAYOUT_KIT_STAMP)
	$$(call write_stamp,$$@,$$(call stamp_settings,$$(call synth_command,$(1)),SYNTH_THREADS=$$(SYNTH_THREADS)),$$(call synth_sources,$(1)))

build/$(1)/synth/$(call level_top,$(1)).v: build/$(1)/stamps/synth.sources $(call level_made_files,$(1))
	$$(call stage_run,build/$(1)/stamps/synth.inputs,$$@,$$(call synth_command,$(1)))
	@grep -h "FLOW-040" build/$(1)/synth/synth.log || true
endef
$(foreach level,bkh_slice bkh_comp bkh_top bkh_comp_b1,$(eval $(call synthesis_rule,$(level))))

.PHONY: synth-slice synth-comp synth-top synth
synth-slice: build/bkh_slice/synth/bkh_slice.v
synth-comp: build/bkh_comp/synth/bkh_comp.v
synth-top: build/bkh_top/synth/bkh_top.v
synth: synth-slice synth-comp synth-top
synth-comp-b1: build/bkh_comp_b1/synth/bkh_comp.v
.PHONY: synth-comp-b1

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the resolved
# build folder with its inputs one folder below. Scan is held off (scan_en 0) and scan outputs are taken
# off both designs, since the chains are stitched after placement.
# A job also reads the synthesis stages, which change only with the synthesis stamp.
# $(1) level, $(2) job name, $(3) netlist to prove, $(4) level whose RTL is the reference (default $(1)),
# $(5) set when the job must find a difference: exit 1 with the verdict NOT-EQUIVALENT
equivalence_end = $(if $(5),[ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' eqcheck.log,exit $$status)
equivalence_command = rm -rf build/$(1)/$(2)/in build/$(1)/$(2)/out && mkdir -p build/$(1)/$(2)/in build/$(1)/$(2)/out && \
	{ $(GATESYN) ref --top $(call level_top,$(1)) $(foreach lib,$(SYNTH_CELL_LIBS) $(call level_macro_libs,$(1)),--lib $(lib)) \
		$(foreach box,$($(1)_BOXES),--blackbox $(box)) --remove-port scan_out --ignore-assertions \
		--findings build/$(1)/$(2)/in/ref.findings -o build/$(1)/$(2)/in/ref.v $($(or $(4),$(1))_FILES) \
		> build/$(1)/$(2)/ref.log 2>&1 || { tail -20 build/$(1)/$(2)/ref.log; false; }; } && \
	python3 tools/eqcheck_job.py --top $(call level_top,$(1)) --netlist $(3) --folder build/$(1)/$(2) \
		--clocks "$($(1)_CLOCKS)" --resets "$($(1)_RESETS)" --libs "$(SYNTH_CELL_LIBS) $(call level_macro_libs,$(1))" \
		--stages build/$(1)/synth/stages --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) && \
	( cd $$(realpath build/$(1)/$(2)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; $(equivalence_end) ) && \
	touch build/$(1)/$(2)/$(if $(5),differs,passed)
equivalence_sources = $(call level_sources,$(or $(4),$(1))) tools/eqcheck_job.py $(SYNTH_CELL_LIBS) $(call level_macro_libs,$(1))

define equivalence_rule
SOURCE_STAMPS += build/$(1)/stamps/$(2).sources
build/$(1)/stamps/$(2).sources: FORCE
	$$(call write_stamp,$$@,$$(call stamp_settings,$$(call equivalence_command,$(1),$(2),$(3),$(4),$(5)),--threads $$(EQCHECK_THREADS)),$$(call equivalence_sources,$(1),,,$(4)))

build/$(1)/$(2)/$(if $(5),differs,passed): build/$(1)/stamps/$(2).sources build/$(1)/stamps/synth.sources $(3) $(call level_made_files,$(or $(4),$(1)))
	$$(call stage_run,build/$(1)/stamps/$(2).inputs,$$@,$$(call equivalence_command,$(1),$(2),$(3),$(4),$(5)))
endef
$(eval $(call equivalence_rule,bkh_slice,eq_synth,build/bkh_slice/synth/bkh_slice.v))
$(eval $(call equivalence_rule,bkh_comp,eq_synth,build/bkh_comp/synth/bkh_comp.v))
$(eval $(call equivalence_rule,bkh_top,eq_synth,build/bkh_top/synth/bkh_top.v))
$(eval $(call equivalence_rule,bkh_comp_b1,eq_synth,build/bkh_comp_b1/synth/bkh_comp.v))

.PHONY: eqcheck-slice eqcheck-comp eqcheck-top eqcheck-comp-b1 equiv-slice equiv-comp equiv-top equiv
eqcheck-slice: build/bkh_slice/eq_synth/passed
eqcheck-comp: build/bkh_comp/eq_synth/passed
eqcheck-top: build/bkh_top/eq_synth/passed
eqcheck-comp-b1: build/bkh_comp_b1/eq_synth/passed
equiv-slice: eqcheck-slice
equiv-comp: eqcheck-comp
equiv-top: eqcheck-top
equiv: equiv-slice equiv-comp equiv-top

# The last netlist of the flow that CI runs: bkh_slice after global placement.
SLICE_PLACED_NETLIST ?= build/bkh_slice/place/bkh_slice.gp.v
$(eval $(call equivalence_rule,bkh_slice,eq_placed,$(SLICE_PLACED_NETLIST)))

.PHONY: eqcheck-placed-slice equiv-placed-slice
eqcheck-placed-slice: build/bkh_slice/eq_placed/passed
equiv-placed-slice: eqcheck-placed-slice

# B1 AGAINST THE FROZEN RTL
# The B1 netlist must differ from the frozen RTL; out/report.json holds the counterexample.
$(eval $(call equivalence_rule,bkh_comp_b1,eq_frozen,build/bkh_comp_b1/synth/bkh_comp.v,bkh_comp,differs))
.PHONY: eqcheck-comp-b1-frozen
eqcheck-comp-b1-frozen: build/bkh_comp_b1/eq_frozen/differs

# The same two jobs on the B1 compositor's routed netlist, the B0 layout with the patch.
$(eval $(call equivalence_rule,bkh_comp_b1,eq_final,build/bkh_comp_b1/final/bkh_comp.v))
$(eval $(call equivalence_rule,bkh_comp_b1,eq_final_frozen,build/bkh_comp_b1/final/bkh_comp.v,bkh_comp,differs))
.PHONY: eqcheck-comp-b1-final
eqcheck-comp-b1-final: build/bkh_comp_b1/eq_final/passed build/bkh_comp_b1/eq_final_frozen/differs
