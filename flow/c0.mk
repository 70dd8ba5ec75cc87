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
