# Scan shift through the 17 chains of the top and its 16 tiles

OWN_SCAN_TOP_DESIGN ?= $(BUILD)/dpe/4_place.odb
OWN_SCAN_TILE_DESIGN ?= $(BUILD)/dpe_tile/3_place.odb
OWN_SCAN_TOP_CHAINS ?= $(BUILD)/dpe/reports/scan_chains.txt
OWN_SCAN_TILE_CHAINS ?= $(BUILD)/dpe_tile/reports/3_2_scan_chains.txt
OWN_SCAN_SIMULATOR ?= verilator
# Its own count: the script takes 1 to 4, and OPENROAD_THREADS may be more
OWN_SCAN_THREADS ?= 4
OWN_SCAN_DIR ?= $(BUILD)/own/scan_top

.PHONY: own-scan-top
own-scan-top: $(OWN_SCAN_TOP_DESIGN) $(OWN_SCAN_TILE_DESIGN)
	SCAN_SIMULATOR=$(OWN_SCAN_SIMULATOR) SCAN_THREADS=$(OWN_SCAN_THREADS) SCAN_OUT=$(OWN_SCAN_DIR) \
		bash tests/own/scan_shift_top.sh $(OWN_SCAN_TOP_DESIGN) $(OWN_SCAN_TILE_DESIGN) \
		$(OWN_SCAN_TOP_CHAINS) $(OWN_SCAN_TILE_CHAINS)
