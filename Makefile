SHELL := /bin/bash

.PHONY: all ci
all: synth

include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
