# OWN SIGN-OFF CHECKS
VERILATOR ?= verilator
YOSYS ?= yosys
CHECK_THREADS ?= 4

# GLOBAL-ROUTE OVERFLOW
# The last global route of each level's flow (A0) or ECO (B0, B1) must end with
# no gcell edge over the adjusted capacity; tools/route_overflow.py reads it
# from the stage's log. The top's B1 layout is its B0 layout.
route_overflow_logs = $(if $(filter a0,$(CHECKS_STEPPING)), \
	$(foreach level,$(CHECK_LEVELS),$(level)=build/$(level)/logs/global_route.log), \
	$(foreach level,$(CHECK_LEVELS),$(call route_overflow_folder,$(level))=build/$(call route_overflow_folder,$(level))/logs/eco.log))
route_overflow_folder = $(if $(filter bkh_top,$(1)),bkh_top_b0,$(call stepping_folder,$(1)))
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
