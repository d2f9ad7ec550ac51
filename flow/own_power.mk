# Idle against sustained power of dpe from gate-level activity of the workload on the final netlists

POWER_DIR ?= $(BUILD)/own/power
POWER_TOP_NETLIST ?= $(BUILD)/dpe/8_final.v
POWER_TILE_NETLIST ?= $(BUILD)/dpe_tile/6_final.v
POWER_TOP_SPEF ?= $(BUILD)/dpe/8_final.spef
POWER_TILE_SPEF ?= $(BUILD)/dpe_tile/6_final.spef
POWER_IDLE_LIMIT_PCT ?= 15
POWER_THREADS ?= 4
POWER_STA ?= sta -no_init -no_splash -threads $(POWER_THREADS) -exit

power_sim_sources := tb/dpe_check_pkg.sv tb/dpe_tb.sv tests/own/power_sim.sh tests/own/power_main.cpp \
	tests/own/power_netlist.py tests/own/power_cells.v
power_sources := tests/own/power.tcl tests/own/flat_design.tcl flow/common/platform.tcl constraints/dpe.func.sdc

.PHONY: own-power own-power-sim
own-power: $(POWER_DIR)/power.done
own-power-sim: $(POWER_DIR)/activity/windows.done

# Gate-level simulator, with the tile verilated once for its 16 instances
$(POWER_DIR)/sim/obj/Vdpe_tb: $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(power_sim_sources)
	POWER_SIM_THREADS=$(POWER_THREADS) bash tests/own/power_sim.sh build $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) \
		$(POWER_DIR)/sim

# Workload run, then the same run again with SAIF over the sustained and idle windows
$(POWER_DIR)/activity/windows.done: $(POWER_DIR)/sim/obj/Vdpe_tb tests/own/power_saif.py
	bash tests/own/power_sim.sh run $(POWER_DIR)/sim $(POWER_DIR)/activity
	touch $@

# Stall latency of the final netlist, from the bench's stall_latency test
STALL_LATENCY_LIMIT ?= 4
.PHONY: own-stall-latency
own-stall-latency: $(POWER_DIR)/sim/obj/Vdpe_tb
	bash tests/own/power_sim.sh latency $(POWER_DIR)/sim $(STALL_LATENCY_LIMIT)

# Power of each window at TT with both SPEFs, and the ratio against its limit
$(POWER_DIR)/power.done: $(POWER_DIR)/activity/windows.done $(filter-out none,$(POWER_TOP_SPEF)) $(POWER_TILE_SPEF) \
	$(power_sources)
	rm -f $@
	POWER_DIR=$(POWER_DIR) POWER_ACTIVITY=$(POWER_DIR)/activity POWER_IDLE_LIMIT_PCT=$(POWER_IDLE_LIMIT_PCT) \
		FLAT_TOP_NETLIST=$(POWER_TOP_NETLIST) FLAT_TILE_NETLIST=$(POWER_TILE_NETLIST) \
		FLAT_TOP_SPEF=$(POWER_TOP_SPEF) FLAT_TILE_SPEF=$(POWER_TILE_SPEF) \
		$(POWER_STA) tests/own/power.tcl 2>&1 | tee $(POWER_DIR)/power.log
	touch $@
