# Hand-off of the routed block to the repeater's top, one folder a revision;
# included after flow/eco.mk

HANDOFF_DIR     ?= $(BUILD_ROOT)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SCRIPTS := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/parasitics.tcl

# Revisions: the routed base, the timing ECO made on it, and revision A1
HANDOFF_DB_base     = $(BACK_BUILD)/9_final.odb
HANDOFF_SPEF_base   = $(BACK_BUILD)/9_final.spef
HANDOFF_GDS_base    = $(BACK_BUILD)/final.gds
HANDOFF_PERIOD_base = 1050.067
HANDOFF_DB_eco      = $(ECO_BUILD)/9_eco.odb
HANDOFF_SPEF_eco    = $(ECO_BUILD)/9_eco.spef
HANDOFF_GDS_eco     = $(ECO_BUILD)/final.gds
HANDOFF_PERIOD_eco  = $(ECO_PERIOD_PS)
HANDOFF_DB_a1       = $(A1_BUILD)/9_a1.odb
HANDOFF_SPEF_a1     = $(A1_BUILD)/9_a1.spef
HANDOFF_GDS_a1      = $(A1_BUILD)/final.gds
HANDOFF_PERIOD_a1   = 1050.067
HANDOFF_DB_b0       = $(B0_ROOT)/flow/9_final.odb
HANDOFF_SPEF_b0     = $(B0_ROOT)/flow/9_final.spef
HANDOFF_GDS_b0      = $(B0_ROOT)/flow/final.gds
HANDOFF_PERIOD_b0   = 1050.067
HANDOFF_DB_b0_eco     = $(B0_ROOT)/eco/9_eco.odb
HANDOFF_SPEF_b0_eco   = $(B0_ROOT)/eco/9_eco.spef
HANDOFF_GDS_b0_eco    = $(B0_ROOT)/eco/final.gds
HANDOFF_PERIOD_b0_eco = $(ECO_PERIOD_PS)
HANDOFF_DB_c0       = $(C0_ROOT)/flow/9_final.odb
HANDOFF_SPEF_c0     = $(C0_ROOT)/flow/9_final.spef
HANDOFF_GDS_c0      = $(C0_ROOT)/flow/final.gds
HANDOFF_PERIOD_c0   = $(C0_PERIOD_PS)
# C0's pins stand on three outer edges, so its hand-off carries their order.
HANDOFF_PINS_c0     = $(C0_ROOT)/flow/final.edge_pins.txt
HANDOFF_DB_d0       = $(D0_ROOT)/flow/9_final.odb
HANDOFF_SPEF_d0     = $(D0_ROOT)/flow/9_final.spef
HANDOFF_GDS_d0      = $(D0_ROOT)/flow/final.gds
HANDOFF_PERIOD_d0   = $(D0_PERIOD_PS)
HANDOFF_PINS_d0     = $(D0_ROOT)/flow/final.edge_pins.txt

# One session of the views script: revision, log name, settings
define handoff_view
	cd $(HANDOFF_DIR)/logs/$(1) && VIEW_DB=$(HANDOFF_DB_$(1)) VIEW_SPEF=$(HANDOFF_SPEF_$(1)) \
	  VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_WORK=$(HANDOFF_DIR)/logs/$(1) CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) $(3) \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(HANDOFF_DIR)/logs/$(1)/$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)/$(2).log; echo "handoff $(1): $(2) failed"; exit 1; }
endef

# The databases are checked, not made: a rule on them would start the layout
# flow again wherever an earlier stage is missing from their folder. Their
# names, sizes and times are kept in sources.txt, which changes, and so
# renews the folder, only when one of them does.
define handoff_revision
$(HANDOFF_DIR)/$(1)/sources.txt: handoff-always
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	@$(foreach file,$(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(HANDOFF_GDS_$(1)),\
	  test -f $(file) || { echo "handoff $(1): $(file) is missing, build it first"; exit 1; };)
	@stat -c '%n  %s bytes  %y' $(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(HANDOFF_GDS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1)/$(TOP_MODULE).odb: $(HANDOFF_DIR)/$(1)/sources.txt
	cp $(HANDOFF_DB_$(1)) $$@

$(HANDOFF_DIR)/$(1)/$(TOP_MODULE).spef: $(HANDOFF_DIR)/$(1)/sources.txt
	cp $(HANDOFF_SPEF_$(1)) $$@

$(HANDOFF_DIR)/$(1)/$(TOP_MODULE).gds: $(HANDOFF_DIR)/$(1)/sources.txt
	cp $(HANDOFF_GDS_$(1)) $$@

$(HANDOFF_DIR)/$(1)/$(TOP_MODULE).v: $(HANDOFF_DIR)/$(1)/sources.txt $(PROJECT_ROOT)/scripts/write_netlist.tcl
	cd $(HANDOFF_DIR)/logs/$(1) && NETLIST_DB=$(HANDOFF_DB_$(1)) NETLIST_OUT=$$@ NETLIST_REMOVE="$(PHYSICAL_CELLS)" \
	  $(PNR_RUN) $(PROJECT_ROOT)/scripts/write_netlist.tcl > $(HANDOFF_DIR)/logs/$(1)/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)/netlist.log; echo "handoff $(1): netlist failed"; exit 1; }

# Timing views, one session a corner. With several corners loaded, the fast
# view would take the slow clock-to-output and hide hold misses at the top.
$(HANDOFF_DIR)/$(1)/$(TOP_MODULE)_$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(TOP_MODULE).lef &: \
    $(HANDOFF_DIR)/$(1)/sources.txt $(HANDOFF_SCRIPTS) $(SDC_FUNC)
	$(call handoff_view,$(1),slow,VIEW_CORNER=slow VIEW_LIBRARY=$(TOP_MODULE)_$(1)_slow)

$(HANDOFF_DIR)/$(1)/$(TOP_MODULE)_$(1)_%.lib: $(HANDOFF_DIR)/$(1)/sources.txt $(HANDOFF_SCRIPTS) $(SDC_FUNC)
	$(call handoff_view,$(1),$$*,VIEW_CORNER=$$* VIEW_LIBRARY=$(TOP_MODULE)_$(1)_$$*)

# Constraints of both modes as the timer resolves them on this layout
$(HANDOFF_DIR)/$(1)/$(TOP_MODULE).func.sdc: $(HANDOFF_DIR)/$(1)/sources.txt $(HANDOFF_SCRIPTS) $(SDC_FUNC)
	$(call handoff_view,$(1),func_sdc,VIEW_CORNER=slow VIEW_SDC=$(SDC_FUNC))
	@grep -q -- "-name core_clk -period $(HANDOFF_PERIOD_$(1))" $$@ \
	  || { echo "handoff $(1): $$@ does not give core_clk $(HANDOFF_PERIOD_$(1)) ps"; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/$(TOP_MODULE).shift.sdc: $(HANDOFF_DIR)/$(1)/sources.txt $(HANDOFF_SCRIPTS) $(SDC_SHIFT)
	$(call handoff_view,$(1),shift_sdc,VIEW_CORNER=slow VIEW_SDC=$(SDC_SHIFT))

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(TOP_MODULE),.odb .gds .lef .v .spef .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(1)_$(corner).lib) $(if $(HANDOFF_PINS_$(1)),.pins.txt))

$(HANDOFF_DIR)/$(1)/$(TOP_MODULE).pins.txt: $(HANDOFF_DIR)/$(1)/sources.txt
	test -f $(HANDOFF_PINS_$(1)) || { echo "handoff $(1): $(HANDOFF_PINS_$(1)) is missing, run its pin check first"; exit 1; }
	cp $(HANDOFF_PINS_$(1)) $$@

$(HANDOFF_DIR)/$(1)/README.txt: $$(HANDOFF_FILES_$(1))
	@{ echo "$(TOP_MODULE), $(1) revision: core_clk $(HANDOFF_PERIOD_$(1)) ps on clk, reg_clk twice that on s_axi_aclk"; \
	  echo; echo "Made from"; cat $(HANDOFF_DIR)/$(1)/sources.txt; \
	  echo; echo "Files"; \
	  echo "  $(TOP_MODULE).odb       routed database"; \
	  echo "  $(TOP_MODULE).gds       layout with the cells and macros merged"; \
	  echo "  $(TOP_MODULE).lef       abstract, supply pins VDD and VSS on M9"; \
	  echo "  $(TOP_MODULE).v         netlist without taps, fillers and decaps"; \
	  echo "  $(TOP_MODULE).spef      extracted parasitics"; \
	  echo "  $(TOP_MODULE).func.sdc  function mode, written out resolved"; \
	  echo "  $(TOP_MODULE).shift.sdc scan shift mode, written out resolved"; \
	  echo "  $(TOP_MODULE)_$(1)_slow.lib, _typical.lib, _fast.lib"; \
	  echo "      timing models at SS, TT and FF, each written alone, without the port driver"; \
	  $(if $(HANDOFF_PINS_$(1)),echo "  $(TOP_MODULE).pins.txt  pin order along each edge from its south or west end";) \
	  echo; echo "Checksums"; \
	  cd $(HANDOFF_DIR)/$(1) && sha256sum $$(notdir $$(HANDOFF_FILES_$(1))); } > $$@
	@echo "handoff $(1): $(HANDOFF_DIR)/$(1)"
endef

$(eval $(call handoff_revision,base))
$(eval $(call handoff_revision,eco))
$(eval $(call handoff_revision,a1))
$(eval $(call handoff_revision,b0))
$(eval $(call handoff_revision,b0_eco))
$(eval $(call handoff_revision,c0))
$(eval $(call handoff_revision,d0))

.PHONY: handoff handoff-base handoff-eco handoff-a1 handoff-b0 handoff-b0_eco handoff-c0 handoff-d0 handoff-clean handoff-always

handoff: handoff-base handoff-eco handoff-a1
handoff-base: $(HANDOFF_DIR)/base/README.txt
handoff-eco: $(HANDOFF_DIR)/eco/README.txt
handoff-a1: $(HANDOFF_DIR)/a1/README.txt
handoff-b0: $(HANDOFF_DIR)/b0/README.txt
handoff-b0_eco: $(HANDOFF_DIR)/b0_eco/README.txt
handoff-c0: $(HANDOFF_DIR)/c0/README.txt
handoff-d0: $(HANDOFF_DIR)/d0/README.txt

# A revision's abstract against the base's, for the repeater's top
LEF_REFERENCE ?= $(FLOW_DIR)/b0/a0_abstract.lef
define lef_check
handoff-check-lef-$(1): $(HANDOFF_DIR)/$(1)/$(TOP_MODULE).lef
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_lef_pins.py $(LEF_REFERENCE) $$<
endef
$(foreach revision,base eco a1 b0 b0_eco,$(eval $(call lef_check,$(revision))))

.PHONY: handoff-check-lef-base handoff-check-lef-a1 handoff-check-lef-b0 handoff-check-lef-b0_eco

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# D0 keeps C0's pins, so its abstract is held against C0's
handoff-check-lef-d0: $(HANDOFF_DIR)/d0/$(TOP_MODULE).lef $(HANDOFF_DIR)/c0/$(TOP_MODULE).lef
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_lef_pins.py $(HANDOFF_DIR)/c0/$(TOP_MODULE).lef $<

.PHONY: handoff-check-lef-d0

# Reset pins to the handshake outputs through the synchronizers' clears, on
# each revision's routed layout
reset-outputs-%:
	@test -f $(HANDOFF_DB_$*) && test -f $(HANDOFF_SPEF_$*) || { echo "reset outputs $*: the routed layout is missing"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs/$*
	cd $(HANDOFF_DIR)/logs/$* && RESET_DB=$(HANDOFF_DB_$*) RESET_SPEF=$(HANDOFF_SPEF_$*) CORE_PERIOD_PS=$(HANDOFF_PERIOD_$*) \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/reset_outputs.tcl > $(HANDOFF_DIR)/logs/$*/reset_outputs.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/$*/reset_outputs.log; echo "reset outputs $*: failed"; exit 1; }
	@grep "^reset" $(HANDOFF_DIR)/logs/$*/reset_outputs.log
