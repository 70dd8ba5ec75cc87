# Amagasaki-SCR build, from RTL to the routed database and sign-off

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.DEFAULT_GOAL := all

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/flow.mk
-include $(PROJECT_ROOT)/flow/backend.mk
-include $(PROJECT_ROOT)/flow/eco.mk
-include $(PROJECT_ROOT)/flow/a1.mk
-include $(PROJECT_ROOT)/flow/b0.mk
-include $(PROJECT_ROOT)/flow/c0.mk
-include $(PROJECT_ROOT)/flow/d0.mk
-include $(PROJECT_ROOT)/flow/d0_tests.mk
-include $(PROJECT_ROOT)/flow/d0_compare.mk
-include $(PROJECT_ROOT)/flow/d0_equiv.mk
-include $(PROJECT_ROOT)/flow/power.mk
-include $(PROJECT_ROOT)/flow/handoff.mk

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/amagasaki_scr.toml
OUT     := $(BUILD_ROOT)

.PHONY: all cases model-test units xcheck place early ci signoff signoff-a0 signoff-b0 signoff-c0 signoff-d0 clean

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
	tests/unit/result_queue/run.sh
	tests/unit/top/run.sh
	tests/unit/queue_proof/run.sh
	tests/unit/rr_lanes/run.sh
	tests/unit/decoder_lineage/run.sh
	tests/unit/reset_bypass/run.sh
	tests/unit/mask_ready/run.sh

# Four-state check: no control output unknown after reset
xcheck:
	@mkdir -p $(BUILD_ROOT)
	$(MAKE) -s sim SIM_FILES=tb/xcheck_files.f SIM_TOP=amagasaki_scr_xcheck_tb > $(BUILD_ROOT)/xcheck.log 2>&1 || { tail $(BUILD_ROOT)/xcheck.log; exit 1; }
	@grep -v "^make" $(BUILD_ROOT)/xcheck.log | tail -n 1 | grep -qx "BENCH PASS" || { tail $(BUILD_ROOT)/xcheck.log; exit 1; }
	@tail -n 3 $(BUILD_ROOT)/xcheck.log | grep -v "^make"

# Placement for CI: the flow through detailed placement with its checks
place: flow-place

# Constraints and taps on the placed design
early: flow-detail-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_detail_place.def --out $(OUT)/signoff/early

# Continuous integration: function, synthesis, placement, equivalence, early sign-off
ci:
	scripts/ci.sh

# Everything from a clean checkout, in four parts that may run side by side:
# signoff-a0 builds the base to GDS with its own checks and sign-off, then
# the timing ECO and revision A1 with theirs; signoff-b0 builds revision B0
# and its speed grade in build/b0; signoff-c0 builds revision C0 in
# build/c0, and signoff-d0 revision D0 in build/d0. A part goes on after a
# failed level, but ends non-zero when any level failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change of figures.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) signoff-a0 || status=1; \
	$(MAKE) signoff-b0 || status=1; \
	$(MAKE) signoff-c0 || status=1; \
	$(MAKE) signoff-d0 || status=1; \
	exit $$status

signoff-a0: model-test xcheck units
	$(MAKE) syn flow-place flow-back back-check
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(OUT)/signoff/full || { status=1; echo "make signoff: base sign-off failed"; }; \
	$(MAKE) eco eco-equiv eco-signoff || { status=1; echo "make signoff: ECO or its sign-off failed"; }; \
	$(MAKE) a1 a1-equiv a1-check-scan a1-signoff || { status=1; echo "make signoff: A1 or its sign-off failed"; }; \
	$(MAKE) handoff back-hold-buffers handoff-check-lef-base handoff-check-lef-a1 || { status=1; echo "make signoff: hand-off views failed"; }; \
	$(MAKE) reset-outputs-base reset-outputs-eco reset-outputs-a1 || { status=1; echo "make signoff: reset path to the handshake outputs failed"; }; \
	exit $$status

signoff-b0:
	$(MAKE) b0 b0-faults
	@status=0; \
	$(MAKE) b0-equiv b0-signoff || { status=1; echo "make signoff: B0's equivalence or sign-off failed"; }; \
	$(MAKE) b0-eco b0-eco-equiv b0-eco-signoff || { status=1; echo "make signoff: B0's ECO or its sign-off failed"; }; \
	$(MAKE) b0-handoff handoff-check-lef-b0 handoff-check-lef-b0_eco || { status=1; echo "make signoff: B0's hand-off views failed"; }; \
	$(MAKE) reset-outputs-b0 reset-outputs-b0_eco || { status=1; echo "make signoff: B0's reset path to the handshake outputs failed"; }; \
	exit $$status

signoff-c0:
	$(MAKE) c0 c0-faults c0-check-reset-bypass
	@status=0; \
	$(MAKE) c0-equiv c0-signoff || { status=1; echo "make signoff: C0's equivalence or sign-off failed"; }; \
	$(MAKE) c0-handoff || { status=1; echo "make signoff: C0's hand-off views failed"; }; \
	$(MAKE) reset-outputs-c0 || { status=1; echo "make signoff: C0's reset path to the handshake outputs failed"; }; \
	exit $$status

signoff-d0:
	$(MAKE) d0 d0-tests
	@status=0; \
	$(MAKE) d0-equiv d0-signoff || { status=1; echo "make signoff: D0's equivalence or sign-off failed"; }; \
	$(MAKE) d0-handoff handoff-check-lef-d0 || { status=1; echo "make signoff: D0's hand-off views failed"; }; \
	$(MAKE) reset-outputs-d0 || { status=1; echo "make signoff: D0's reset path to the handshake outputs failed"; }; \
	exit $$status

clean:
	rm -rf $(BUILD_ROOT)/*
