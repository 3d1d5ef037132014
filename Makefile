# Focsani-DLFB build

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF ?= signoff

.PHONY: all ci function early-carrier early-top check-floorplan check-floorplan-fault clean

all: carrier-place top-synth

# Check the final layouts when the goal is signoff. Set here rather than as
# target variables, since make expands a prerequisite such as
# top-$(SLVT_TOP_STAGE) with the global value.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
SLVT_CARRIER_STAGE := eco
SLVT_TOP_STAGE := eco
SCAN_TOP_STAGE := eco
endif

# Flow stages of both levels
include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/project_checks.mk
include flow/correlation.mk
include flow/handoff.mk

# Function checks on the RTL, mutants included
function:
	$(SIGNOFF) run signoff/dlfb_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Constraints and taps before routing
early-carrier: carrier-place
	$(SIGNOFF) run signoff/dlfb_carrier.toml -j $(THREADS) --early $(CARRIER_PLACED_ODB) --out build/signoff/early_carrier

early-top: top-synth
	$(SIGNOFF) run signoff/dlfb_top.toml -j $(THREADS) --early $(TOP_SYNTH_NETLIST) --out build/signoff/early_top

# Floorplan and scan targets on the placed partition

check-floorplan: carrier-place
	CHECK_DB=$(CARRIER_PLACED_ODB) openroad -exit -no_init scripts/check_floorplan.tcl

# The floorplan check must reject a placed partition with planted faults
check-floorplan-fault: carrier-place
	@mkdir -p build/check
	CHECK_DB=$(CARRIER_PLACED_ODB) FAULT_DB=build/check/fault.odb \
	  openroad -exit -no_init scripts/plant_floorplan_fault.tcl
	@if CHECK_DB=build/check/fault.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > build/check/fault.log; then \
	  cat build/check/fault.log; echo "check-floorplan-fault: the check passed a faulty floorplan"; exit 1; \
	fi
	@cat build/check/fault.log
	@for item in macro_orientation scan_in_loads; do \
	  grep -q "^FAIL $$item " build/check/fault.log || \
	    { echo "check-floorplan-fault: the check did not reject $$item"; exit 1; }; \
	done
	@echo "check-floorplan-fault: the check rejected the faulty floorplan, as it must"

# Every level to GDS, the sign-off command on each, and the project's own
# checks on the results. Run it with make -k to see every failure.
.PHONY: signoff signoff-carrier signoff-top
signoff: signoff-carrier signoff-top slvt-share channels strobe-latency flat-timing \
  rc-correlation rc-correlation-top slack-correlation scan-sim scan-sim-top four-state axil-powerup

signoff-carrier: carrier-eco
	$(SIGNOFF) run signoff/dlfb_carrier.toml -j $(THREADS) --out build/signoff/dlfb_carrier

signoff-top: top-eco signoff-carrier
	$(SIGNOFF) run signoff/dlfb_top.toml -j $(THREADS) --out build/signoff/dlfb_top

# Run the checks that read both levels' sign-off and final layouts after
# them, so that make -j keeps the order
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
flat-timing rc-correlation rc-correlation-top slack-correlation: | signoff-top
endif

# Everything that runs on each landing
ci: function early-carrier early-top check-floorplan check-floorplan-fault scan-sim scan-sim-fault \
  four-state four-state-fault axil-powerup axil-powerup-fault slvt-share-carrier slvt-share-fault strobe-latency strobe-latency-fault

clean:
	rm -rf build/*
