# D0's RTL against A1's, each memory clock gate read as a load enable; included after flow/d0.mk

# The view of D0's RTL takes every memory clock gate out and ANDs its enable
# into the macro's own enable (ce_in, ren_in or wen_in). The checker wants a
# netlist on one side and proves only that the netlist acts as the RTL does,
# so A1's RTL and the view are both synthesized, and each netlist is proved
# against its own RTL and against the other's. Across the whole design a
# difference can end without an answer (exit 2), so each changed wrapper is
# also proved alone, where a difference shows at once at a macro pin.
D0_EQUIV_ROOT    ?= $(D0_ROOT)/rtl_equiv
D0_EQUIV_SOURCES ?= $(D0_RTL_FILES)
D0_EQUIV_VIEW    := $(D0_EQUIV_ROOT)/view_rtl
D0_EQUIV_NAMES   := $(notdir $(D0_EQUIV_SOURCES))

d0_equiv_netlist = $(D0_EQUIV_ROOT)/$(1)/syn/$(TOP_MODULE).synth.v

$(D0_EQUIV_ROOT)/view.txt: $(D0_EQUIV_SOURCES) $(PROJECT_ROOT)/scripts/gate_as_enable.py
	rm -rf $(D0_EQUIV_VIEW) && mkdir -p $(D0_EQUIV_ROOT)
	$(PYTHON) $(PROJECT_ROOT)/scripts/gate_as_enable.py --rtl $(D0_EQUIV_SOURCES) --macros $(MACRO_NAMES) \
	  --out $(D0_EQUIV_VIEW) > $@.part 2>&1 || { cat $@.part; exit 1; }
	mv $@.part $@

$(call d0_equiv_netlist,a1): $(A1_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory syn BUILD_ROOT=$(D0_EQUIV_ROOT)/a1 RTL_FILES="$(A1_RTL_FILES)"

$(call d0_equiv_netlist,view): $(D0_EQUIV_ROOT)/view.txt $(SDC_FUNC) $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory syn BUILD_ROOT=$(D0_EQUIV_ROOT)/view \
	  RTL_FILES="$(addprefix $(D0_EQUIV_VIEW)/,$(D0_EQUIV_NAMES))"

# The netlist of $(1) against the RTL copy that the synthesis of $(2) read
d0_equiv_check = $(MAKE) --no-print-directory -o $(call d0_equiv_netlist,$(1)) syn-equiv \
  BUILD_ROOT=$(D0_EQUIV_ROOT)/$(1) EQUIV_WORK=$(D0_EQUIV_ROOT)/equiv/$(1)_on_$(2) \
  SYN_RTL_COPY="$(addprefix $(D0_EQUIV_ROOT)/$(2)/syn/rtl/,$(D0_EQUIV_NAMES))"

# The view's wrapper $(1), synthesized alone, against A1's. The top's SDC names
# ports that a wrapper lacks, which synthesis only warns about.
d0_wrapper_check = SYN_KEEP= $(MAKE) --no-print-directory syn TOP_MODULE=$(1) SDC_FUNC=$(SDC_FUNC) \
    BUILD_ROOT=$(D0_EQUIV_ROOT)/wrappers/$(1) RTL_FILES=$(D0_EQUIV_VIEW)/$(1).sv && \
  $(MAKE) --no-print-directory -o $(D0_EQUIV_ROOT)/wrappers/$(1)/syn/$(1).synth.v syn-equiv TOP_MODULE=$(1) \
    SDC_FUNC=$(SDC_FUNC) BUILD_ROOT=$(D0_EQUIV_ROOT)/wrappers/$(1) \
    SYN_RTL_COPY=$(filter %/$(1).sv,$(A1_RTL_FILES)) EQUIV_CLOCKS=clk EQUIV_HOLD=

.PHONY: d0-rtl-view d0-rtl-wrappers d0-rtl-equiv

d0-rtl-view: $(D0_EQUIV_ROOT)/view.txt
	@cat $<

d0-rtl-wrappers: d0-rtl-view
	$(foreach wrapper,$(basename $(D0_CHANGED)),$(call d0_wrapper_check,$(wrapper)) && ) true

d0-rtl-equiv: d0-rtl-wrappers $(call d0_equiv_netlist,a1) $(call d0_equiv_netlist,view)
	$(call d0_equiv_check,a1,a1)
	$(call d0_equiv_check,view,view)
	$(call d0_equiv_check,a1,view)
	$(call d0_equiv_check,view,a1)
	@echo "d0-rtl-equiv: PASS: D0's RTL with its memory clock gates read as enables equals A1's RTL"
