# Solano-TME build
# Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
TOP := solano_tme
BUILD := build
THREADS ?= 4

.PHONY: all sim bench model synth floorplan place equiv early check-floorplan ci signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include formal/formal.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci:
	bash .ci/steps.sh

# SIGN-OFF
# From a clean checkout through the ECO to the GDS, then the whole sign-off
# run and the project's own checks of what sign-off does not measure or
# leaves to random cycles, then the flow's own final timing beside sign-off's. Every check runs even after
# another fails, and the target fails if any did.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_ARGS ?=

signoff: gds
	status=0; \
	$(SIGNOFF) run signoff/solano_tme.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) scan-shift NETLIST=$(FINAL_DIR)/$(TOP).v || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(call FLOW_DB,final) CLOCK_REPORT_DIR=$(FLOW_DIR)/clock-report-final || status=1; \
	$(MAKE) check-floorplan sim-four-state || status=1; \
	$(MAKE) equiv-offset || status=1; \
	$(MAKE) final-timing FINAL_TIMING_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	exit $$status
