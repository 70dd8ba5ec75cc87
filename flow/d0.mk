# Revision D0: C0 with each memory's clock gated by its own enable; included after flow/c0.mk

# D0 runs the base's stages in a folder of its own, with flow/d0/settings.tcl
# (C0's, and the memory gates on the taps) read over flow/settings.tcl, and
# C0's floorplan script. Its RTL is A1's with the five memory wrappers of
# rtl/d0 in place of the base's.
D0_ROOT        ?= $(BUILD_ROOT)/d0
D0_PERIOD_PS   := 1017.253
D0_SETTINGS    := $(FLOW_DIR)/d0/settings.tcl
D0_FLOORPLAN   := $(FLOW_DIR)/c0/floorplan.tcl
D0_CONFIG      ?= signoff/amagasaki_scr_d0.toml
D0_SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/d0
D0_CHANGED     := scr_sram_128x64.sv scr_sram_256x32.sv scr_sram_256x64.sv scr_sram_64x256.sv scr_sram_64x28.sv
D0_RTL_FILES   := $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,$(D0_CHANGED)),$(A1_RTL_FILES)) \
                  $(addprefix $(PROJECT_ROOT)/rtl/d0/,$(D0_CHANGED))
d0_make = CORE_PERIOD_PS=$(D0_PERIOD_PS) $(MAKE) --no-print-directory BUILD_ROOT=$(D0_ROOT) \
  RTL_FILES="$(D0_RTL_FILES)" FLOW_NETLIST=$(D0_ROOT)/syn/$(TOP_MODULE).synth.v FLOW_OVERLAY=$(D0_SETTINGS) \
  FLOW_FLOORPLAN=$(D0_FLOORPLAN) FINISH_FROM=8_takeback PIN_TABLE_NAME=final.edge_pins.txt

.PHONY: d0-syn d0-place d0-back d0 d0-signoff d0-equiv d0-early d0-handoff

d0-syn:
	$(d0_make) syn

d0-place:
	$(d0_make) syn flow-place

d0-back: d0-place
	$(d0_make) flow-back

# C0's checks
d0: d0-back
	$(d0_make) back-check-vt back-check-pins back-check-clocks back-check-scan back-clock-tree back-check-spares \
	  back-hold-buffers back-hold-needed back-leakage

d0-signoff: d0-back
	cd $(PROJECT_ROOT) && $(SIGNOFF) run $(D0_CONFIG) $(SIGNOFF_FLAGS) --out $(D0_SIGNOFF_OUT)

d0-handoff:
	$(MAKE) --no-print-directory handoff-d0

# The routed netlist against D0's RTL, through the placed netlist's rule
d0-equiv: d0-back
	$(d0_make) place-equiv PLACED_DB=$(D0_ROOT)/flow/9_final.odb

# Constraints and taps on D0's placement
d0-early: d0-place
	$(SIGNOFF) run $(D0_CONFIG) --early $(D0_ROOT)/flow/5_detail_place.def --out $(BUILD_ROOT)/signoff/d0_early

# Any target of the base's makefiles, made for D0 (make d0-run-back-wire-rc)
d0-run-%:
	$(d0_make) $*

# D0's own tests: its memory clock gates, its ports against A1's, its routed
# netlist in four states and its RTL against A1's (flow/d0_tests.mk,
# flow/d0_compare.mk, flow/d0_equiv.mk)
d0-tests: d0-gates d0-faults d0-compare d0-xcheck d0-rtl-equiv

.PHONY: d0-tests

# Slack at every memory gate's enable, and the skew of the two-port memories'
# clock pins, on the routed layout
d0-gate-slack: d0-back
	cd $(D0_ROOT)/flow && GATE_DB=$(D0_ROOT)/flow/9_final.odb GATE_SPEF=$(D0_ROOT)/flow/9_final.spef \
	  FLOW_BUILD=$(D0_ROOT)/flow FLOW_OVERLAY=$(D0_SETTINGS) CORE_PERIOD_PS=$(D0_PERIOD_PS) \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/gate_slack.tcl > $(D0_ROOT)/flow/gate_slack.log 2>&1 \
	  || { tail -n 20 $(D0_ROOT)/flow/gate_slack.log; exit 1; }
	@grep -E "^(gate|gates|clock pins|two-port)" $(D0_ROOT)/flow/gate_slack.log

.PHONY: d0-gate-slack
