# Southerly-DPE implementation

.DEFAULT_GOAL := all

include flow/common.mk
include flow/tile/tile.mk
-include flow/top.mk

.PHONY: all ci
all: tile

# Landing checks, as CI runs them
ci:
	bash flow/ci.sh
