# Southerly-DPE implementation

.DEFAULT_GOAL := all

include flow/common.mk
include flow/tile/tile.mk
-include flow/top.mk

CI_TARGETS += ci-tile

.PHONY: all ci
all: tile

ci: $(CI_TARGETS)
