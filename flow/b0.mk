# Revision B0: A1's RTL synthesized and laid out afresh with its own settings; included after flow/a1.mk

# B0 runs the base's stages in a folder of its own, with flow/b0/settings.tcl
# read over flow/settings.tcl.
B0_ROOT        ?= $(BUILD_ROOT)/b0
B0_SETTINGS    := $(FLOW_DIR)/b0/settings.tcl
B0_CONFIG      ?= signoff/amagasaki_scr_b0.toml
B0_SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/b0
B0_FINISH_FROM ?= 8_takeback
b0_make = $(MAKE) --no-print-directory BUILD_ROOT=$(B0_ROOT) RTL_FILES="$(A1_RTL_FILES)" \
  FLOW_NETLIST=$(B0_ROOT)/syn/$(TOP_MODULE).synth.v FLOW_OVERLAY=$(B0_SETTINGS) FINISH_FROM=$(B0_FINISH_FROM)

.PHONY: b0-syn b0-place b0-back b0 b0-signoff

b0-syn:
	$(b0_make) syn

b0-place:
	$(b0_make) syn flow-place

b0-back: b0-place
	$(b0_make) flow-back

b0: b0-back
	$(b0_make) back-check back-hold-buffers back-hold-needed back-leakage

b0-signoff: b0-back
	cd $(PROJECT_ROOT) && $(SIGNOFF) run $(B0_CONFIG) $(SIGNOFF_FLAGS) --out $(B0_SIGNOFF_OUT)

# The routed netlist against A1's RTL, through the placed netlist's rule
b0-equiv: b0-back
	$(b0_make) place-equiv PLACED_DB=$(B0_ROOT)/flow/9_final.odb

# Speed grade: the timing ECO of B0's routed database at 983.04 MHz
B0_ECO_CONFIG     ?= signoff/amagasaki_scr_b0_eco.toml
B0_ECO_SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/b0_eco
b0_eco_make = $(b0_make) ECO_CONFIG=$(B0_ECO_CONFIG) ECO_SIGNOFF_OUT=$(B0_ECO_SIGNOFF_OUT)

.PHONY: b0-equiv b0-eco b0-eco-equiv b0-eco-signoff b0-handoff

b0-eco: b0-back
	$(b0_eco_make) eco

b0-eco-equiv: b0-eco
	$(b0_eco_make) eco-equiv

b0-eco-signoff: b0-eco
	$(b0_eco_make) eco-signoff

b0-handoff:
	$(MAKE) --no-print-directory handoff-b0 handoff-b0_eco

# Any target of the base's makefiles, made for B0 (make b0-run-back-wire-rc)
b0-run-%:
	$(b0_make) $*

# Each planted survivor of A0's shared logic fails a run of B0's bench or the extraction unit bench
B0_FAULTS := post_full_fail queue_slot7_valid well_formed_k2 right_llr_bit5 stage7_pointer
b0-faults:
	FAULT_UNITS=tests/unit/extract/run.sh $(PROJECT_ROOT)/scripts/bench_faults.sh design_b0.json tb_a1/files.f \
	  amagasaki_scr_a1_tb $(B0_ROOT)/faults $(foreach fault,$(B0_FAULTS),$(PROJECT_ROOT)/tests/faults/b0_$(fault).patch)

.PHONY: b0-faults

# Constraints and taps on B0's placement
b0-early: b0-place
	$(SIGNOFF) run $(B0_CONFIG) --early $(B0_ROOT)/flow/5_detail_place.def --out $(BUILD_ROOT)/signoff/b0_early

.PHONY: b0-early
