# Revision C0: A1's RTL on a rectangle at 983.04 MHz, closed by the flow; included after flow/b0.mk

# C0 runs the base's stages in a folder of its own, with flow/c0/settings.tcl
# read over flow/settings.tcl and its own floorplan script. The core period
# reaches synthesis, every layout stage and the checks through the SDC.
C0_ROOT        ?= $(BUILD_ROOT)/c0
C0_PERIOD_PS   := 1017.253
C0_SETTINGS    := $(FLOW_DIR)/c0/settings.tcl
C0_FLOORPLAN   := $(FLOW_DIR)/c0/floorplan.tcl
C0_CONFIG      ?= signoff/amagasaki_scr_c0.toml
C0_SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/c0
c0_make = CORE_PERIOD_PS=$(C0_PERIOD_PS) $(MAKE) --no-print-directory BUILD_ROOT=$(C0_ROOT) \
  RTL_FILES="$(A1_RTL_FILES)" FLOW_NETLIST=$(C0_ROOT)/syn/$(TOP_MODULE).synth.v FLOW_OVERLAY=$(C0_SETTINGS) \
  FLOW_FLOORPLAN=$(C0_FLOORPLAN) FINISH_FROM=8_takeback PIN_TABLE_NAME=final.edge_pins.txt

.PHONY: c0-syn c0-place c0-back c0 c0-signoff c0-equiv c0-early c0-handoff

c0-syn:
	$(c0_make) syn

c0-place:
	$(c0_make) syn flow-place

c0-back: c0-place
	$(c0_make) flow-back

# The base's checks but the notch pin order, which C0 has no notch for
c0: c0-back
	$(c0_make) back-check-vt back-check-pins back-check-clocks back-check-scan back-clock-tree back-check-spares \
	  back-hold-buffers back-hold-needed back-leakage

c0-handoff:
	$(MAKE) --no-print-directory handoff-c0

c0-signoff: c0-back
	cd $(PROJECT_ROOT) && $(SIGNOFF) run $(C0_CONFIG) $(SIGNOFF_FLAGS) --out $(C0_SIGNOFF_OUT)

# The routed netlist against A1's RTL, through the placed netlist's rule
c0-equiv: c0-back
	$(c0_make) place-equiv PLACED_DB=$(C0_ROOT)/flow/9_final.odb

# Constraints and taps on C0's placement
c0-early: c0-place
	$(SIGNOFF) run $(C0_CONFIG) --early $(C0_ROOT)/flow/5_detail_place.def --out $(BUILD_ROOT)/signoff/c0_early

# Any target of the base's makefiles, made for C0 (make c0-run-back-wire-rc)
c0-run-%:
	$(c0_make) $*

# Survivors of B0's third mutant draw, planted: each fails exactly the unit
# bench named after it and no run of the bench
C0_FAULTS := lane_count_bit3:rr_lanes path7_write_enable:decoder_lineage \
  path1_child4_llr:decoder_lineage post_last_enable:extract logic_bypass_select:reset_bypass
C0_FAULT_UNITS := tests/unit/rr_lanes/run.sh tests/unit/decoder_lineage/run.sh tests/unit/extract/run.sh \
  tests/unit/reset_bypass/run.sh
c0_fault_runs = $(shell python3 -c "import json; print(len(json.load(open('$(PROJECT_ROOT)/design_c0.json'))['bench']['plusargs']) + $(words $(C0_FAULT_UNITS)))")

# The copies hold no model, so the unit benches take it from the project
c0-faults:
	@mkdir -p $(C0_ROOT)/faults
	MODEL_DIR=$(PROJECT_ROOT)/model FAULT_UNITS="$(C0_FAULT_UNITS)" $(PROJECT_ROOT)/scripts/bench_faults.sh \
	  design_c0.json tb_a1/files.f amagasaki_scr_a1_tb $(C0_ROOT)/faults \
	  $(foreach fault,$(C0_FAULTS),$(PROJECT_ROOT)/tests/faults/c0_$(firstword $(subst :, ,$(fault))).patch) \
	  | tee $(C0_ROOT)/faults/summary.log
	@status=0; for fault in $(C0_FAULTS); do \
	  name=$${fault%%:*}; unit=$${fault#*:}; \
	  grep -qx "caught c0_$$name: 1 of $(c0_fault_runs) runs fail, first tests/unit/$$unit/run.sh" $(C0_ROOT)/faults/summary.log \
	    || { echo "c0-faults: c0_$$name did not fail exactly tests/unit/$$unit"; status=1; }; \
	done; exit $$status

# Reset bypass of a routed netlist in test mode. C0_RESET_NETLIST names
# another netlist (B0's, or one with a planted fault).
C0_RESET_NETLIST ?= $(C0_ROOT)/flow/9_final.v
C0_RESET_WORK    ?= $(C0_ROOT)/reset/$(basename $(notdir $(C0_RESET_NETLIST)))
c0-check-reset-bypass:
	SCAN_THREADS=$(TOOL_THREADS) $(PROJECT_ROOT)/scripts/reset_bypass.sh $(C0_RESET_NETLIST) $(C0_RESET_WORK)

# The same check on a copy with the core logic bypass's select tied high, which must fail
c0-check-reset-bypass-fault:
	@mkdir -p $(C0_ROOT)/reset
	python3 $(PROJECT_ROOT)/scripts/netlist_tie.py $(C0_RESET_NETLIST) $(C0_ROOT)/reset/logic_tied.v \
	  u_core_reset.u_logic_bypass B1 1
	@if SCAN_THREADS=$(TOOL_THREADS) $(PROJECT_ROOT)/scripts/reset_bypass.sh $(C0_ROOT)/reset/logic_tied.v \
	  $(C0_ROOT)/reset/logic_tied; then echo "c0-check-reset-bypass-fault: the tied select passed"; exit 1; \
	else echo "c0-check-reset-bypass-fault: the tied select was caught"; fi

.PHONY: c0-faults c0-check-reset-bypass c0-check-reset-bypass-fault
