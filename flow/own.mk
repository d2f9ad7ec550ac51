# Flat timing and clock tree of dpe with its 16 tiles, in OpenSTA

FLAT_DIR := $(BUILD)/own/flat
STA ?= sta
FLAT_THREADS ?= 4

# Inputs, the final files by default
# For an earlier top stage, point the top at $(FLAT_DIR)/stages/STAGE.v and
# its SPEF at none or at STAGE.estimate.spef. Neither can pass, since an
# estimate sets FLAT_ESTIMATE, which fails every session.
FLAT_TOP_NETLIST ?= $(BUILD)/dpe/8_final.v
FLAT_TOP_SPEF ?= $(BUILD)/dpe/8_final.spef
FLAT_TILE_NETLIST ?= $(BUILD)/dpe_tile/6_final.v
FLAT_TILE_SPEF ?= $(BUILD)/dpe_tile/6_final.spef
FLAT_ESTIMATE ?= $(if $(filter %.estimate.spef,$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF)),1,0)

flat_inputs = $(filter-out none,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)) \
	tests/own/flat_design.tcl constraints/dpe.func.sdc constraints/dpe.shift.sdc
flat_env = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_OUT=$(FLAT_DIR)

# One session: $(1) folder under FLAT_DIR, $(2) script, $(3) settings
# The summary is printed whether the session passes or not.
flat_session = @mkdir -p $(FLAT_DIR)/$(1); \
	echo "$(1)"; \
	status=0; \
	$(flat_env) $(3) $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(2) \
		> $(FLAT_DIR)/$(1)/session.log 2>&1 || status=$$?; \
	if [ -f $(FLAT_DIR)/$(1)/summary.txt ]; then cat $(FLAT_DIR)/$(1)/summary.txt; else tail -20 $(FLAT_DIR)/$(1)/session.log; fi; \
	exit $$status

FLAT_TIMING := func-SS func-TT func-FF shift-SS shift-TT shift-FF
FLAT_CLOCK := SS TT FF

.PHONY: own-flat own-clock $(addprefix own-flat-,$(FLAT_TIMING)) $(addprefix own-clock-,$(FLAT_CLOCK))
own-flat: $(addprefix own-flat-,$(FLAT_TIMING))
own-clock: $(addprefix own-clock-,$(FLAT_CLOCK))

$(addprefix own-flat-,$(FLAT_TIMING)): own-flat-%: $(flat_inputs) tests/own/flat_timing.tcl
	$(call flat_session,$(subst -,_,$*),tests/own/flat_timing.tcl,FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)))

$(addprefix own-clock-,$(FLAT_CLOCK)): own-clock-%: $(flat_inputs) tests/own/clock_tree.tcl
	$(call flat_session,clock_$*,tests/own/clock_tree.tcl,FLAT_CORNER=$*)

# Clock gating levels: each level's gate delay and the insertion of the flops behind it
.PHONY: own-clock-gating $(addprefix own-clock-gating-,$(FLAT_CLOCK))
own-clock-gating: $(addprefix own-clock-gating-,$(FLAT_CLOCK))
$(addprefix own-clock-gating-,$(FLAT_CLOCK)): own-clock-gating-%: $(flat_inputs) tests/own/clock_gating.tcl
	$(call flat_session,gating_$*,tests/own/clock_gating.tcl,FLAT_CORNER=$*)

# Earlier top stages
$(FLAT_DIR)/stages/%.v $(FLAT_DIR)/stages/%.estimate.spef &: $(BUILD)/dpe/%.odb tests/own/flat_stage.tcl
	@mkdir -p $(@D)
	FLAT_STAGE_DB=$< FLAT_STAGE_NETLIST=$(FLAT_DIR)/stages/$*.v FLAT_STAGE_SPEF=$(FLAT_DIR)/stages/$*.estimate.spef \
		$(openroad_tcl) tests/own/flat_stage.tcl > $(FLAT_DIR)/stages/$*.log 2>&1 || { tail -20 $(FLAT_DIR)/stages/$*.log; exit 1; }

# Static IR drop per rail over both levels, each tile's current spread along its straps
# (tests/own/ir_levels.py). It reads the power and drop figures of both sign-off runs, so it
# runs after them, on the final databases that they judged.
.PHONY: own-ir
own-ir:
	python3 tests/own/ir_levels.py --def $(BUILD)/dpe/8_final.def --tile-lef $(BUILD)/dpe_tile/views/dpe_tile.lef \
		--top-report $(BUILD)/signoff/dpe --tile-report $(BUILD)/signoff/dpe_tile --config signoff/dpe.toml \
		--work $(BUILD)/own/ir --openroad $(OPENROAD)
