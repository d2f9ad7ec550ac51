# Tools, kit and conventions shared by the tile and top flows

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD_THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff
BUILD ?= build
export FLOW_HOME PLATFORM_DIR

openroad_tcl = $(OPENROAD) -exit -no_init -no_splash -threads $(OPENROAD_THREADS)
openroad_python = $(OPENROAD) -exit -no_init -no_splash -threads $(OPENROAD_THREADS) -python

COMMON_SOURCES := flow/common.mk flow/common/platform.tcl flow/common/openroad.tcl flow/common/flow.py

# Content stamps
# A stamp is rewritten only when the file's content changes, so a file that
# is touched but not changed rebuilds nothing downstream.
SUMS := $(BUILD)/sums
content = $(patsubst %,$(SUMS)/%.md5,$(1))

$(SUMS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# Stage runner: log, elapsed time, and the log's tail on failure
# $(1) build folder, $(2) stage name, $(3) command
run_stage = @mkdir -p $(1)/logs $(1)/reports; \
	start=$$(date +%s); \
	echo "$(2)"; \
	$(3) > $(1)/logs/$(2).log 2>&1 || { tail -40 $(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/stage_times.txt

.PHONY: FORCE
FORCE:
