# OWN SIGN-OFF CHECKS
VERILATOR ?= verilator
YOSYS ?= yosys
CHECK_THREADS ?= 4

# GLOBAL-ROUTE OVERFLOW
# The last global route of each level's flow (A0) or ECO (B0) must end with no
# gcell edge over the adjusted capacity; tools/route_overflow.py reads it from
# the stage's log.
route_overflow_logs = $(if $(filter b0,$(CHECKS_STEPPING)), \
	$(foreach level,$(CHECK_LEVELS),$(level)_b0=build/$(level)_b0/logs/eco.log), \
	$(foreach level,$(CHECK_LEVELS),$(level)=build/$(level)/logs/global_route.log))
ROUTE_OVERFLOW_CASES := over unfinished garbled
.PHONY: route-overflow route-overflow-bad
route-overflow:
	python3 tools/route_overflow.py $(route_overflow_logs)

# Each bad log must fail the check.
route-overflow-bad:
	@for case in $(ROUTE_OVERFLOW_CASES); do \
	  if python3 tools/route_overflow.py $$case=tools/route_overflow_cases/$$case.log; then \
	    echo "route-overflow passed the bad log $$case"; exit 1; \
	  fi; \
	done; \
	echo "route-overflow failed each of its $(words $(ROUTE_OVERFLOW_CASES)) bad logs"
