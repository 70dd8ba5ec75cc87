# Timing ECO of the routed base at 983.04 MHz, included after flow/backend.mk

# ECO_BASE holds the routed base (9_final.odb), ECO_BUILD the round's results.
# The sign-off configuration reads build/eco, so trials go elsewhere.
ECO_BASE ?= $(BACK_BUILD)
ECO_BUILD ?= $(BUILD_ROOT)/eco
ECO_PERIOD_PS ?= 1017.253
ECO_CONFIG ?= signoff/amagasaki_scr_eco.toml
ECO_SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/eco
ECO_NETLIST := $(ECO_BUILD)/$(TOP_MODULE).eco.v

$(ECO_BUILD)/9_eco.odb: $(FLOW_DIR)/eco.tcl $(BACK_COMMON) $(SDC_FUNC) $(ECO_BASE)/9_final.odb
	@mkdir -p $(ECO_BUILD)
	cd $(ECO_BUILD) && FLOW_BUILD=$(ECO_BASE) ECO_BUILD=$(ECO_BUILD) CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(FLOW_DIR)/eco.tcl > $(ECO_BUILD)/9_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/9_eco.log; echo "ECO failed, see $(ECO_BUILD)/9_eco.log"; exit 1; }

$(ECO_BUILD)/final.def: $(ECO_BUILD)/9_eco.odb
	cp $(ECO_BUILD)/9_eco.def $@

$(ECO_BUILD)/final.gds: $(FLOW_DIR)/merge_gds.py $(ECO_BUILD)/final.def
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(ECO_BUILD)/final.def --top $(TOP_MODULE) \
	  --platform $(ASAP7_DIR) --macro-lefs $(MACRO_LEFS) \
	  --cell-gds $(foreach flavour,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --out $@ > $(ECO_BUILD)/final.gds.log 2>&1 || { cat $(ECO_BUILD)/final.gds.log; exit 1; }
	@tail -n 1 $(ECO_BUILD)/final.gds.log

# Cell leakage at SS and TT, and the threshold shares, of the ECO's layout
eco-leakage: $(ECO_BUILD)/9_eco.odb
	cd $(ECO_BUILD) && FLOW_BUILD=$(ECO_BASE) LEAK_DB=$(ECO_BUILD)/9_eco.odb LEAK_SPEF=$(ECO_BUILD)/9_eco.spef LEAK_LABEL=eco \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/leakage.tcl > $(ECO_BUILD)/leakage.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/leakage.log; exit 1; }
	@grep "^leakage " $(ECO_BUILD)/leakage.log

# Picture of the ECO's layout with the cells that the round touched in black;
# not part of `make eco`, so a release build runs the same steps as before
$(ECO_BUILD)/final.layout.png: $(PROJECT_ROOT)/scripts/layout_picture.py $(ECO_BUILD)/final.def
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/layout_picture.py --def $(ECO_BUILD)/final.def --out $@ \
	  --title "$(TOP_MODULE), timing ECO at 983.04 MHz" \
	  --lef $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS) \
	  --mark $(ECO_BUILD)/eco_touched.txt --mark-label "cells the ECO touched"

eco-picture: $(ECO_BUILD)/final.layout.png

.PHONY: eco eco-check-vt eco-check-frozen eco-equiv eco-signoff eco-clean eco-picture eco-leakage

# The round's record ends with the SLVT share of its layout.
eco: $(ECO_BUILD)/final.gds eco-check-vt eco-check-frozen
	@cat $(ECO_BUILD)/eco_record.txt

eco-check-vt: $(ECO_BUILD)/final.def
	@$(PYTHON) $(PROJECT_ROOT)/scripts/check_vt.py --def $(ECO_BUILD)/final.def --max-share 25 \
	  > $(ECO_BUILD)/vt.txt; status=$$?; cat $(ECO_BUILD)/vt.txt; \
	  sed -i '/^threshold voltages/,$$d' $(ECO_BUILD)/eco_record.txt; \
	  { echo; echo "threshold voltages"; cat $(ECO_BUILD)/vt.txt; } >> $(ECO_BUILD)/eco_record.txt; exit $$status

# Macros, the power grid below M8 and the spare cells as the base left them
eco-check-frozen: $(ECO_BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_frozen_layout.py --start $(ECO_BUILD)/start.def --end $(ECO_BUILD)/final.def

# The routed netlist against the RTL, as the placed one is proved. It holds
# SLVT cells, and its stitched scan outputs are compared in neither.
eco-equiv: $(ECO_BUILD)/9_eco.odb
	$(MAKE) --no-print-directory syn-equiv EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_WORK=$(ECO_BUILD)/equiv \
	  EQUIV_REMOVE_PORTS=scan_out SYNTH_LIBS="$(SYNTH_LIBS) $(LIBS_SS_SLVT)"

eco-signoff: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	cd $(PROJECT_ROOT) && $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

eco-clean:
	rm -rf $(ECO_BUILD)
