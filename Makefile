NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR NUM_CORES
export TMPDIR = /tmp

YOSYS = yosys -q
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: all clean
all: pcc_slice-place

# CI stops at placement, so its slice views come from the placed slice. This is set ahead of the
# fragments, whose prerequisites take the value as they are read.
ifneq ($(filter ci ci-%,$(MAKECMDGOALS)),)
export SLICE_VIEW_ODB := build/pcc_slice/3_place.odb
endif

include flow/slice/slice.mk
-include flow/top.mk
-include ci.mk
-include flow/check/targets.mk
-include flow/check/checks.mk
-include eco/eco.mk
-include signoff.mk
-include flow/handoff.mk
-include tests/proofs.mk

clean: clean-pcc_slice
