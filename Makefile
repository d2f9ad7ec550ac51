# Southerly-DPE implementation

.DEFAULT_GOAL := all

include flow/common.mk
include flow/tile/tile.mk
-include flow/top.mk
include flow/own.mk
include flow/own_scan.mk
include flow/own_power.mk

.PHONY: all ci
all: tile

# Own checks: four-state reset, scan shift through the tile's chains, Vt shares
.PHONY: own-checks
own-checks: tile-place top-place
	bash tests/own/xstate.sh
	bash tests/own/scan_shift.sh $(BUILD)/dpe_tile/3_place.odb
	python3 tests/own/vt_share.py $(BUILD)/dpe_tile/3_place.odb
	python3 tests/own/vt_share.py $(BUILD)/dpe/4_place.odb --macro dpe_tile=$(BUILD)/dpe_tile/3_place.odb

# Own checks on the final databases of both levels
.PHONY: own-final
own-final: tile-final top-final
	bash tests/own/xstate.sh
	bash tests/own/scan_shift.sh $(BUILD)/dpe_tile/6_final.odb
	python3 tests/own/vt_share.py $(BUILD)/dpe_tile/6_final.odb
	python3 tests/own/vt_share.py $(BUILD)/dpe/8_final.odb --macro dpe_tile=$(BUILD)/dpe_tile/6_final.odb

# Hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF (the top's in func and shift mode),
# netlist, SPEF, SDC and the top's scan chains
HANDOFF := $(BUILD)/handoff
handoff_tile := $(BUILD)/dpe_tile/6_final.gds $(BUILD)/dpe_tile/views/dpe_tile.lef $(BUILD)/dpe_tile/views/dpe_tile_slow.lib \
	$(BUILD)/dpe_tile/views/dpe_tile_typical.lib $(BUILD)/dpe_tile/views/dpe_tile_fast.lib $(BUILD)/dpe_tile/6_final.v \
	$(BUILD)/dpe_tile/6_final.spef constraints/dpe_tile.sdc
handoff_top := $(BUILD)/dpe/8_final.gds $(BUILD)/dpe/views/dpe.lef $(TOP_VIEW_LIBS) $(BUILD)/dpe/8_final.v \
	$(BUILD)/dpe/8_final.spef constraints/dpe.func.sdc constraints/dpe.shift.sdc $(BUILD)/dpe/views/dpe_scan_chains.txt

.PHONY: handoff
handoff: $(handoff_tile) $(handoff_top)
	mkdir -p $(HANDOFF)/dpe_tile $(HANDOFF)/dpe
	cp $(handoff_tile) $(HANDOFF)/dpe_tile/
	cp $(handoff_top) $(HANDOFF)/dpe/
	cd $(HANDOFF) && md5sum */* > MD5SUMS

# The hand-off views of the top against each other, and its late and early Liberty views against flat
# timing at SS and FF in both modes
.PHONY: check-views
check-views: handoff
	$(PYTHON) tests/own/views_agree.py $(HANDOFF) --modes func shift --work $(BUILD)/own/views_agree --threads 2

# Landing checks, as CI runs them
ci:
	bash flow/ci.sh

# Both levels to GDS, the whole sign-off of each and the own checks (hours)
.PHONY: signoff
signoff:
	bash flow/signoff.sh
