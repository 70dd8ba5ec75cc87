# Amagasaki-SCR build, from RTL to the routed database and sign-off

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.DEFAULT_GOAL := all

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/flow.mk

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/amagasaki_scr.toml
OUT     := $(BUILD_ROOT)

.PHONY: all cases model-test units bench xcheck place early floorplan-check ci signoff clean

all: flow-place

# Reference model and vectors
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# Unit benches
units:
	tests/unit/decoder/run.sh
	tests/unit/rate_recovery/run.sh
	tests/unit/extract/run.sh
	tests/unit/beam_sched/run.sh
	tests/unit/top/run.sh

# Placement for CI: the flow through detailed placement with its checks
place: flow-place

# Constraints and taps on the placed design
early: flow-detail-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_detail_place.def --out $(OUT)/signoff/early

clean:
	rm -rf $(BUILD_ROOT)/*
