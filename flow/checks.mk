# Project checks

.PHONY: scan-sim scan-sim-fault scan-sim-top scan-sim-top-fault scan-lockup-fault four-state four-state-fault axil-powerup axil-powerup-fault

# Scan shift through every chain of the placed partition
scan-sim: carrier-place
	scripts/scan_shift_sim

# The scan check must reject a netlist with one flop taken out of a chain
scan-sim-fault: scan-sim
	@mkdir -p build/scan_sim/fault
	SCAN_DB=$(CARRIER_PLACED_ODB) FAULT_NETLIST=build/scan_sim/fault/fault.v \
	  openroad -exit -no_init -threads 1 scripts/plant_scan_fault.tcl
	@if SCAN_WORK=build/scan_sim/fault scripts/scan_shift_sim build/scan_sim/fault/fault.v; then \
	  echo "scan-sim-fault: the check passed a broken chain"; exit 1; \
	elif grep -q '^chain [0-9]*: .*FAIL' build/scan_sim/fault/sim.log; then \
	  echo "scan-sim-fault: the check rejected the broken chain, as it must"; \
	else \
	  echo "scan-sim-fault: the check failed without naming a chain"; exit 1; \
	fi

# Stage of the top and netlist of the partition for the top's scan shift
SCAN_TOP_STAGE ?= final
SCAN_TOP_DB ?= $(if $(filter eco,$(SCAN_TOP_STAGE)),$(TOP_LAYOUT)/6_final.odb,build/top/results/asap7/dlfb_top/base/$(flow_result_$(SCAN_TOP_STAGE)))
SCAN_CARRIER_NETLIST ?= $(CARRIER_LAYOUT)/6_final.v
scan_sim_top = SCAN_LEVEL=top SCAN_DB=$(SCAN_TOP_DB) SCAN_CARRIER_NETLIST=$(SCAN_CARRIER_NETLIST)

# Scan shift through every chain of the top and its partitions
scan-sim-top: top-$(SCAN_TOP_STAGE) carrier-eco
	$(scan_sim_top) scripts/scan_shift_sim

# The top's scan check must name chain 3 once carrier 3 is taken out of it
scan-sim-top-fault: scan-sim-top
	@mkdir -p build/scan_sim_top/fault
	SCAN_DB=$(SCAN_TOP_DB) FAULT_NETLIST=build/scan_sim_top/fault/fault.v \
	  openroad -exit -no_init -threads 1 scripts/plant_scan_top_fault.tcl
	@if $(scan_sim_top) SCAN_WORK=build/scan_sim_top/fault scripts/scan_shift_sim build/scan_sim_top/fault/fault.v; then \
	  echo "scan-sim-top-fault: the check passed a broken chain"; exit 1; \
	elif [ "$$(grep -o '^chain [0-9]*: .*FAIL' build/scan_sim_top/fault/sim.log | cut -d: -f1 | sort -u)" = "chain 3" ]; then \
	  echo "scan-sim-top-fault: the check rejected chain 3 alone, as it must"; \
	else \
	  echo "scan-sim-top-fault: the check did not name chain 3 alone"; exit 1; \
	fi

# The top's chain trace must reject a chain that changes branch of the shift
# clock once a lock-up latch is taken out of it
scan-lockup-fault: scan-sim-top
	@mkdir -p build/scan_lockup/fault
	SCAN_DB=$(SCAN_TOP_DB) FAULT_DB=build/scan_lockup/fault/fault.odb \
	  openroad -exit -no_init -threads 1 scripts/plant_lockup_fault.tcl
	@if SCAN_LEVEL=top SCAN_DB=build/scan_lockup/fault/fault.odb SCAN_WORK=build/scan_lockup/fault \
	    SCAN_CARRIER=build/scan_sim_top/carrier openroad -exit -no_init -threads 1 scripts/scan_trace.tcl \
	    > build/scan_lockup/fault/trace.log 2>&1; then \
	  echo "scan-lockup-fault: the trace passed a chain without its lock-up latch"; exit 1; \
	elif [ "$$(grep -c '^scan_trace: chain [0-9]* changes branch .* without a lock-up latch' build/scan_lockup/fault/trace.log)" = 1 ]; then \
	  grep '^scan_trace: chain [0-9]* changes branch' build/scan_lockup/fault/trace.log; \
	  echo "scan-lockup-fault: the trace rejected the branch change without a latch, as it must"; \
	else \
	  grep '^scan_trace' build/scan_lockup/fault/trace.log; \
	  echo "scan-lockup-fault: the trace did not name exactly one branch change without a latch"; exit 1; \
	fi
	@mkdir -p build/scan_lockup/clock_fault
	LOCKUP_FAULT=clock SCAN_DB=$(SCAN_TOP_DB) FAULT_DB=build/scan_lockup/clock_fault/fault.odb \
	  openroad -exit -no_init -threads 1 scripts/plant_lockup_fault.tcl
	@if SCAN_LEVEL=top SCAN_DB=build/scan_lockup/clock_fault/fault.odb SCAN_WORK=build/scan_lockup/clock_fault \
	    SCAN_CARRIER=build/scan_sim_top/carrier openroad -exit -no_init -threads 1 scripts/scan_trace.tcl \
	    > build/scan_lockup/clock_fault/trace.log 2>&1; then \
	  echo "scan-lockup-fault: the trace passed a lock-up latch on the wrong clock"; exit 1; \
	elif grep -q '^scan_trace: chain [0-9]* lock-up latch .* is clocked on' build/scan_lockup/clock_fault/trace.log; then \
	  grep '^scan_trace: chain [0-9]* lock-up latch' build/scan_lockup/clock_fault/trace.log; \
	  echo "scan-lockup-fault: the trace rejected the latch on the wrong clock, as it must"; \
	else \
	  grep '^scan_trace' build/scan_lockup/clock_fault/trace.log; \
	  echo "scan-lockup-fault: the trace did not name the latch on the wrong clock"; exit 1; \
	fi

# No control output unknown after the resets, on the RTL
four-state:
	scripts/four_state_sim

# The four-state check must name axil_bvalid once its reset is removed
four-state-fault: four-state
	scripts/plant_reset_fault build/four_state/fault
	@if FOUR_STATE_WORK=build/four_state/fault scripts/four_state_sim build/four_state/fault/rtl; then \
	  echo "four-state-fault: the check passed an unreset valid flop"; exit 1; \
	elif grep -q '^four_state: axil_bvalid unknown' build/four_state/fault/sim.log; then \
	  echo "four-state-fault: the check rejected the unreset valid flop, as it must"; \
	else \
	  echo "four-state-fault: the check did not name axil_bvalid"; exit 1; \
	fi

# No register written by a request that the AXI4-Lite slave holds at power-up
axil-powerup:
	scripts/axil_powerup_sim

# The power-up check must reject a slave that keeps a held request
axil-powerup-fault: axil-powerup
	scripts/plant_powerup_fault build/axil_powerup/fault
	@if AXIL_POWERUP_WORK=build/axil_powerup/fault scripts/axil_powerup_sim build/axil_powerup/fault/rtl; then \
	  echo "axil-powerup-fault: the check passed a slave that keeps a held request"; exit 1; \
	elif grep -q 'reads 00123456, expected its reset value' build/axil_powerup/fault/sim_0.log; then \
	  echo "axil-powerup-fault: the check rejected the held request, as it must"; \
	else \
	  echo "axil-powerup-fault: the check did not name FRAME_LEN[0]"; exit 1; \
	fi
