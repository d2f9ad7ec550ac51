# Southerly-DPE implementation

.DEFAULT_GOAL := all

include flow/common.mk
include flow/tile/tile.mk
-include flow/top.mk

.PHONY: all ci
all: tile

# Own checks: four-state reset, scan shift through the tile's chains, Vt shares
.PHONY: own-checks
own-checks: tile-place top-place
	bash tests/own/xstate.sh
	bash tests/own/scan_shift.sh build/dpe_tile/3_place.odb
	python3 tests/own/vt_share.py build/dpe_tile/3_place.odb
	python3 tests/own/vt_share.py build/dpe/4_place.odb --macro dpe_tile=build/dpe_tile/3_place.odb

# Landing checks, as CI runs them
ci:
	bash flow/ci.sh
