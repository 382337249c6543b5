BENCH_THREADS ?= 4
BENCH_SEED ?= 1
STEPPING ?= a0
BENCH_DIR ?= build/bench$(if $(filter b1,$(STEPPING)),_b1)
BENCH_RUNS ?= workload random stalls commit resets reset_min edges narrow cases opaque
BENCH_POPPY_RUNS ?= reset_min narrow edges
RTL_DIR ?= rtl
UNDERRUN_CYCLES ?= 40

# B1 takes the patched lane that the ECO rules write to build/rtl_b1; A0 and B0 share the frozen RTL.
B1_LANE ?= build/rtl_b1/bkh_comp_lane.sv
BENCH_RTL := $(RTL_DIR)/common/bkh_pkg.sv $(filter-out $(RTL_DIR)/common/bkh_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*/*.sv)))
ifeq ($(STEPPING),b1)
BENCH_RTL := $(patsubst $(RTL_DIR)/comp/bkh_comp_lane.sv,$(B1_LANE),$(BENCH_RTL))
endif
BENCH_MODELS := $(sort $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv))
BENCH_TB := tb/bkh_tb_ref.sv tb/bkh_tb.sv tb/bkh_tb_prefetch.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/bkh_tb_tests.svh
BENCH_ARGS := +seed=$(BENCH_SEED) +period_ns=0.888 +stepping=$(STEPPING)

.PHONY: bench bench-build bench-poppy xcheck prefetch-underrun-bad

$(BENCH_DIR)/obj/Vbkh_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert --top-module bkh_tb -Itb -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -O2 --build-jobs $(BENCH_THREADS) \
	  --timescale 1ns/1ps -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/Vbkh_tb

# Each run prints its verdict; the target fails when any run does.
bench: $(BENCH_DIR)/obj/Vbkh_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vbkh_tb +verilator+seed+$(BENCH_SEED) +test=$$run $(BENCH_ARGS) \
	    > $(BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  grep -m1 'Assertion failed' $(BENCH_DIR)/$$run.log; \
	  figure=$$(grep -E '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' '); \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  printf '%-10s %-11s %6.1f s  %s\n' $$run "$${verdict:-NO VERDICT}" $$seconds "$$figure"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# The workload with slice 0's grants held low in mid-sweep must stop on the prefetch assertion.
prefetch-underrun-bad: $(BENCH_DIR)/obj/Vbkh_tb
	@$(BENCH_DIR)/obj/Vbkh_tb +verilator+seed+$(BENCH_SEED) +test=workload $(BENCH_ARGS) \
	  +underrun_cycles=$(UNDERRUN_CYCLES) > $(BENCH_DIR)/underrun.log 2>&1; \
	status=$$?; \
	grep -E '^grants|prefetch underrun' $(BENCH_DIR)/underrun.log | head -3; \
	if grep -q 'Assertion failed.*prefetch underrun' $(BENCH_DIR)/underrun.log && ! grep -q '^BENCH PASS' $(BENCH_DIR)/underrun.log; then \
	  echo "prefetch assertion fired on the forced underrun (exit $$status)"; \
	else \
	  echo "prefetch assertion did not fire on the forced underrun (exit $$status)"; exit 1; \
	fi

$(BENCH_DIR)/poppy.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' -Itb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $@

# Four-state runs; the reset run also starts the design from a random state.
bench-poppy: $(BENCH_DIR)/poppy.f
	@failed=0; \
	for run in $(BENCH_POPPY_RUNS); do \
	  extra=""; \
	  if [ $$run = reset_min ]; then extra="--two-state=random:$(BENCH_SEED) --two-state-module bkh_top"; fi; \
	  poppy sim -f $(BENCH_DIR)/poppy.f --top bkh_tb --seed $(BENCH_SEED) --timescale 1ns/1ps \
	    --build-threads $(BENCH_THREADS) $$extra +test=$$run $(BENCH_ARGS) \
	    > $(BENCH_DIR)/poppy_$$run.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/poppy_$$run.log | tail -1); \
	  printf 'poppy %-10s %s\n' $$run "$${verdict:-NO VERDICT} (exit $$status)"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Four-state run from unknown flops: the bench fails when a control output is unknown after the power-up resets.
# RTL_DIR points it at another copy of the RTL.
xcheck: $(BENCH_DIR)/poppy.f
	@poppy sim -f $(BENCH_DIR)/poppy.f --top bkh_tb --seed $(BENCH_SEED) --timescale 1ns/1ps \
	  --build-threads $(BENCH_THREADS) +test=xcheck $(BENCH_ARGS) \
	  > $(BENCH_DIR)/poppy_xcheck.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/poppy_xcheck.log | tail -1); \
	grep -E '^ERROR' $(BENCH_DIR)/poppy_xcheck.log | head -5; \
	printf 'poppy xcheck     %s\n' "$${verdict:-NO VERDICT} (exit $$status)"; \
	[ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ]
