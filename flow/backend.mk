# Layout stages from the clock tree to GDS, and their checks; included after flow/flow.mk

# Stages read the placement from FLOW_BUILD. BACK_BUILD moves everything after
# it to another folder, for trials while the placement changes.
BACK_BUILD ?= $(FLOW_BUILD)
BACK_TIMEOUT ?= 3600
SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_BACK_OUT ?= $(BUILD_ROOT)/signoff/back

BACK_COMMON := $(FLOW_COMMON) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/extract.tcl

define back_stage
	@mkdir -p $(BACK_BUILD)
	cd $(BACK_BUILD) && FLOW_BUILD=$(BACK_BUILD) $(2) timeout $(BACK_TIMEOUT) $(PNR_RUN) $(FLOW_DIR)/$(1).tcl \
	  > $(BACK_BUILD)/$(3).log 2>&1 \
	  || { tail -n 30 $(BACK_BUILD)/$(3).log; echo "stage $(3) failed, see $(BACK_BUILD)/$(3).log"; exit 1; }
endef

ifneq ($(abspath $(BACK_BUILD)),$(abspath $(FLOW_BUILD)))
$(BACK_BUILD)/5_detail_place.odb: $(FLOW_BUILD)/5_detail_place.odb
	@mkdir -p $(BACK_BUILD)
	cp $< $@
endif

$(BACK_BUILD)/6_cts.odb: $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/macros.tcl $(BACK_COMMON) $(SDC_FUNC) \
                         $(BACK_BUILD)/5_detail_place.odb
	$(call back_stage,cts,,6_cts)

$(BACK_BUILD)/7_global_route.odb: $(FLOW_DIR)/route.tcl $(FLOW_DIR)/wire_rc.tcl $(BACK_BUILD)/6_cts.odb
	$(call back_stage,route,ROUTE_STEP=global,7_global_route)

$(BACK_BUILD)/8_detail_route.odb: $(FLOW_DIR)/route.tcl $(FLOW_DIR)/routing.tcl $(BACK_BUILD)/7_global_route.odb
	$(call back_stage,route,ROUTE_STEP=detail,8_detail_route)

$(BACK_BUILD)/8_recover.odb: $(FLOW_DIR)/recover.tcl $(BACK_BUILD)/8_detail_route.odb
	$(call back_stage,recover,,8_recover)

# Hold buffers taken back where their paths meet hold without them (B0)
$(BACK_BUILD)/8_takeback.odb: $(FLOW_DIR)/hold_takeback.tcl $(FLOW_DIR)/routing.tcl $(SDC_SHIFT) $(BACK_BUILD)/8_recover.odb
	$(call back_stage,hold_takeback,SDC_SHIFT=$(SDC_SHIFT),8_takeback)

# A revision may put stages of its own between recovery and the finish.
FINISH_FROM ?= 8_recover
$(BACK_BUILD)/9_final.odb: $(FLOW_DIR)/finish.tcl $(BACK_BUILD)/$(FINISH_FROM).odb
	$(call back_stage,finish,FINISH_FROM=$(FINISH_FROM),9_final)

# The sign-off reads these two
$(BACK_BUILD)/final.def: $(BACK_BUILD)/9_final.odb
	cp $(BACK_BUILD)/9_final.def $@

$(BACK_BUILD)/final.gds: $(FLOW_DIR)/merge_gds.py $(BACK_BUILD)/final.def
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(BACK_BUILD)/final.def --top $(TOP_MODULE) \
	  --platform $(ASAP7_DIR) --macro-lefs $(MACRO_LEFS) \
	  --cell-gds $(foreach flavour,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --out $@ > $(BACK_BUILD)/final.gds.log 2>&1 || { cat $(BACK_BUILD)/final.gds.log; exit 1; }
	@tail -n 1 $(BACK_BUILD)/final.gds.log

$(BACK_BUILD)/final.png: $(FLOW_DIR)/image.tcl $(BACK_BUILD)/final.def
	cd $(BACK_BUILD) && IMAGE_DEF=$(BACK_BUILD)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(TOOL_THREADS) -exit $(FLOW_DIR)/image.tcl > $(BACK_BUILD)/final.image.log 2>&1

# Picture of the final layout: macros by role, cells shaded by unit
$(BACK_BUILD)/final.layout.png: $(PROJECT_ROOT)/scripts/layout_picture.py $(BACK_BUILD)/final.def
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/layout_picture.py --def $(BACK_BUILD)/final.def --out $@ \
	  --title "$(TOP_MODULE), routed" \
	  --lef $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)

# Views of the block, one session a corner
VIEW_CORNERS := slow typical fast
$(BACK_BUILD)/views/$(TOP_MODULE)_%.lib: $(FLOW_DIR)/views.tcl $(SDC_FUNC) $(BACK_BUILD)/9_final.odb
	@mkdir -p $(BACK_BUILD)/views
	$(call back_stage,views,VIEW_CORNER=$*,views/$*)

# Checks of the final layout
back-check-vt: $(BACK_BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_vt.py --def $(BACK_BUILD)/final.def --max-share 25

PIN_TABLE_NAME ?= final.notch_pins.txt
back-check-pins: $(BACK_BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_pins.py --def $(BACK_BUILD)/final.def --settings $(FLOW_DIR)/settings.tcl \
	  --platform $(ASAP7_DIR) --table $(BACK_BUILD)/$(PIN_TABLE_NAME)

back-check-clocks: $(BACK_BUILD)/9_final.odb
	@status=0; for corner in $(VIEW_CORNERS); do for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  log=$(BACK_BUILD)/clock_slew.$$corner.$$(basename $$sdc .sdc).log; \
	  (cd $(BACK_BUILD) && FLOW_BUILD=$(BACK_BUILD) CLOCK_CORNER=$$corner CLOCK_SDC=$$sdc \
	    timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/clock_slew.tcl > $$log 2>&1) || status=1; \
	  grep -E "^(FAIL|clock slew|func|shift|core_clk|reg_clk|macros)" $$log || { echo "FAIL no result in $$log"; status=1; }; \
	done; done; exit $$status

# The integration notes' notch pin order against the routed DEF
back-check-pin-order: $(BACK_BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/pin_order.py --def $(BACK_BUILD)/final.def --doc $(PROJECT_ROOT)/doc/integration.rst \
	  --settings $(FLOW_DIR)/settings.tcl --platform $(ASAP7_DIR) --check

# Clock insertion, skew and macro lead at every corner and mode, and the
# register clock's mean insertion within CLOCK_BALANCE_PS of the core clock's
CLOCK_BALANCE_PS ?= 15
back-clock-tree: $(BACK_BUILD)/9_final.odb
	@status=0; for corner in $(VIEW_CORNERS); do for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; log=$(BACK_BUILD)/clock_tree.$$corner.$$mode.log; \
	  (cd $(BACK_BUILD) && FLOW_BUILD=$(BACK_BUILD) CLOCK_CORNER=$$corner CLOCK_SDC=$$sdc \
	    timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/clock_tree.tcl > $$log 2>&1) || status=1; \
	  grep -E "^(FAIL|clock )" $$log || { echo "FAIL no result in $$log"; status=1; }; \
	  awk -v limit=$(CLOCK_BALANCE_PS) -v file=$$log '$$1 == "clock" && $$2 ~ /^(core|reg)_clk$$/ { \
	      for (i = 3; i < NF; i++) if ($$i == "insertion" && $$(i + 3) == "mean") mean[$$2] = $$(i + 4) } \
	    END { if (!("core_clk" in mean) || !("reg_clk" in mean)) { print "FAIL no mean insertion in " file; exit 1 } \
	      gap = mean["reg_clk"] - mean["core_clk"]; \
	      printf "%s mean insertion reg_clk - core_clk %.1f ps (limit %.1f)\n", (gap > limit || -gap > limit) ? "FAIL" : "clock balance", gap, limit; \
	      exit (gap > limit || -gap > limit) }' $$log || status=1; \
	done; done; exit $$status

# Hold buffers by the path class they fix, at the fast corner in function
# The step that added each buffer is read from the DEFs of the repairing stages.
HOLD_STEP_DEFS = cts=$(BACK_BUILD)/6_cts.def global_route=$(BACK_BUILD)/7_global_route.def \
  detail_route=$(BACK_BUILD)/8_detail_route.def \
  $(if $(filter 8_takeback,$(FINISH_FROM)),takeback=$(BACK_BUILD)/8_takeback.def)

back-hold-buffers: $(BACK_BUILD)/9_final.odb
	cd $(BACK_BUILD) && FLOW_BUILD=$(BACK_BUILD) HOLD_SDC=$(SDC_FUNC) HOLD_TABLE=$(BACK_BUILD)/hold_buffers.tsv \
	  HOLD_STEPS="$(HOLD_STEP_DEFS)" \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/hold_buffers.tcl > $(BACK_BUILD)/hold_buffers.log 2>&1 \
	  || { tail -n 20 $(BACK_BUILD)/hold_buffers.log; exit 1; }
	@grep -E "^(FAIL|hold_buffers )" $(BACK_BUILD)/hold_buffers.log

# Whether each hold buffer left after the take-back is needed, at FF and SS
# in both modes, one session each; the last joins them in hold_needed.tsv
back-hold-needed: $(BACK_BUILD)/9_final.odb
	@status=0; for corner in fast slow; do for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; log=$(BACK_BUILD)/hold_needed.$$corner.$$mode.log; \
	  (cd $(BACK_BUILD) && FLOW_BUILD=$(BACK_BUILD) HOLD_CORNER=$$corner HOLD_SDC=$$sdc \
	    timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/hold_needed.tcl > $$log 2>&1) \
	    || { tail -n 20 $$log; status=1; }; \
	done; done; exit $$status
	@grep -hE "^(FAIL|hold_needed)" $(BACK_BUILD)/hold_needed.*.log

# Cell leakage at SS and TT, and the threshold shares, of the routed base
back-leakage: $(BACK_BUILD)/9_final.odb
	cd $(BACK_BUILD) && LEAK_DB=$(BACK_BUILD)/9_final.odb LEAK_SPEF=$(BACK_BUILD)/9_final.spef LEAK_LABEL=base \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/leakage.tcl > $(BACK_BUILD)/leakage.log 2>&1 \
	  || { tail -n 20 $(BACK_BUILD)/leakage.log; exit 1; }
	@grep "^leakage " $(BACK_BUILD)/leakage.log

# Cells of each stage by origin, and those added after synthesis
back-added-cells: $(BACK_BUILD)/9_final.odb
	cd $(BACK_BUILD) && ADDED_BUILD=$(BACK_BUILD) ADDED_NETLIST=$(FLOW_NETLIST) ADDED_TABLE=$(BACK_BUILD)/added_cells.txt \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/added_cells.tcl > $(BACK_BUILD)/added_cells.log 2>&1 \
	  || { tail -n 20 $(BACK_BUILD)/added_cells.log; exit 1; }
	@cat $(BACK_BUILD)/added_cells.txt

# Wire values per layer measured on the routed base, and the estimates at
# placement and global routing against its extraction, on the worst 1,000
# setup endpoints. WIRE_RC_OUT gets the values for flow/wire_rc.tcl.
WIRE_RC_BUILD ?= $(BACK_BUILD)/wire_rc
WIRE_RC_OUT ?= $(WIRE_RC_BUILD)/wire_rc.tcl
WIRE_RC_SOURCE ?=
wire_rc_run = cd $(BACK_BUILD) && FLOW_BUILD=$(BACK_BUILD) $(1) timeout $(BACK_TIMEOUT) $(PNR_RUN) $(PROJECT_ROOT)/scripts/wire_rc.tcl
WIRE_RC_PY = $(PYTHON) $(PROJECT_ROOT)/scripts/wire_rc.py --def $(BACK_BUILD)/9_final.def --extracted $(BACK_BUILD)/9_final.spef
back-wire-rc: $(BACK_BUILD)/9_final.odb
	@mkdir -p $(WIRE_RC_BUILD)
	$(WIRE_RC_PY) --fit-out $(WIRE_RC_BUILD)/fit.tcl > $(WIRE_RC_BUILD)/fit.txt
	$(call wire_rc_run,WIRE_OUT=$(WIRE_RC_BUILD)/fit WIRE_CANDIDATE=$(WIRE_RC_BUILD)/fit.tcl) > $(WIRE_RC_BUILD)/fit.log 2>&1 \
	  || { tail -n 20 $(WIRE_RC_BUILD)/fit.log; exit 1; }
	$(WIRE_RC_PY) --estimates candidate_global_route=$(WIRE_RC_BUILD)/fit/candidate_global_route.spef \
	  --critical $(WIRE_RC_BUILD)/fit/critical_nets.txt --scale-kind candidate_global_route --scaled-out $(WIRE_RC_OUT) \
	  $(if $(WIRE_RC_SOURCE),--source " of $(WIRE_RC_SOURCE)") \
	  > $(WIRE_RC_BUILD)/scale.txt
	$(call wire_rc_run,WIRE_OUT=$(WIRE_RC_BUILD)/scaled WIRE_CANDIDATE=$(WIRE_RC_OUT)) > $(WIRE_RC_BUILD)/scaled.log 2>&1 \
	  || { tail -n 20 $(WIRE_RC_BUILD)/scaled.log; exit 1; }
	$(WIRE_RC_PY) --estimates placement=$(WIRE_RC_BUILD)/scaled/placement.spef \
	  global_route=$(WIRE_RC_BUILD)/scaled/global_route.spef candidate_global_route=$(WIRE_RC_BUILD)/scaled/candidate_global_route.spef \
	  --critical $(WIRE_RC_BUILD)/scaled/critical_nets.txt --endpoints $(WIRE_RC_BUILD)/scaled \
	  --kinds placement global_route candidate_global_route | tee $(WIRE_RC_BUILD)/wire_rc.txt

# Spare groups: members, ties and reach, with their map
back-check-spares: $(BACK_BUILD)/final.def
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/spare_map.py --def $(BACK_BUILD)/final.def --settings $(FLOW_DIR)/settings.tcl \
	  --lef $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS) \
	  --table $(BACK_BUILD)/final.spares.rst --png $(BACK_BUILD)/final.spares.png

back-check-scan: $(BACK_BUILD)/9_final.odb
	SCAN_THREADS=$(TOOL_THREADS) $(PROJECT_ROOT)/scripts/scan_shift.sh $(BACK_BUILD)/9_final.v $(BACK_BUILD)/scan

# Wire estimates against the extraction on the final layout, one session a
# corner, and the hold gap of each repair step. GAP_SIGNOFF is a sign-off
# output folder; without its SPEFs the flow's extraction is the reference.
GAP_BUILD ?= $(BACK_BUILD)/estimate_gap
GAP_SIGNOFF ?= $(SIGNOFF_BACK_OUT)
GAP_PY = $(PYTHON) $(PROJECT_ROOT)/scripts/estimate_gap.py
gap_reference = $(if $(wildcard $(GAP_SIGNOFF)/parasitics/SS.spef),signoff,extracted)
gap_spef = $(if $(wildcard $(GAP_SIGNOFF)/parasitics/$(1).spef),GAP_SIGNOFF_SPEF=$(GAP_SIGNOFF)/parasitics/$(1).spef)
define gap_run
	cd $(BACK_BUILD) && FLOW_BUILD=$(BACK_BUILD) $(2) timeout $(BACK_TIMEOUT) $(PNR_RUN) \
	  $(PROJECT_ROOT)/scripts/estimate_gap.tcl > $(GAP_BUILD)/$(1).log 2>&1 \
	  || { tail -n 20 $(GAP_BUILD)/$(1).log; exit 1; }
endef

back-estimate-gap: $(BACK_BUILD)/9_final.odb
	@mkdir -p $(GAP_BUILD)
	$(call gap_run,final_slow,GAP_OUT=$(GAP_BUILD)/final GAP_CORNER=slow $(call gap_spef,SS))
	$(call gap_run,final_fast,GAP_OUT=$(GAP_BUILD)/final GAP_CORNER=fast $(call gap_spef,FF))
	$(GAP_PY) --dir $(GAP_BUILD)/final --reference $(gap_reference) --table $(GAP_BUILD)/estimate_gap.txt

back-hold-steps: back-estimate-gap $(BACK_BUILD)/8_detail_route.odb
	$(call gap_run,6_cts_slow,GAP_OUT=$(GAP_BUILD)/6_cts GAP_STAGE=6_cts GAP_CORNER=slow GAP_KINDS=placement)
	$(call gap_run,6_cts_fast,GAP_OUT=$(GAP_BUILD)/6_cts GAP_STAGE=6_cts GAP_CORNER=fast GAP_KINDS=placement)
	$(call gap_run,7_global_route_slow,GAP_OUT=$(GAP_BUILD)/7_global_route GAP_STAGE=7_global_route GAP_CORNER=slow GAP_KINDS=global_route)
	$(call gap_run,7_global_route_fast,GAP_OUT=$(GAP_BUILD)/7_global_route GAP_STAGE=7_global_route GAP_CORNER=fast GAP_KINDS=global_route)
	$(call gap_run,8_detail_route_slow,GAP_OUT=$(GAP_BUILD)/8_detail_route GAP_STAGE=8_detail_route GAP_CORNER=slow GAP_KINDS=extracted)
	$(call gap_run,8_detail_route_fast,GAP_OUT=$(GAP_BUILD)/8_detail_route GAP_STAGE=8_detail_route GAP_CORNER=fast GAP_KINDS=extracted)
	$(GAP_PY) --dir $(GAP_BUILD)/final --reference $(gap_reference) --checks hold:fast hold:slow --clocks --window 50 \
	  --kinds 6_cts=placement 7_global_route=global_route 8_detail_route=extracted --table $(GAP_BUILD)/hold_steps.final.txt
	$(GAP_PY) --dir $(GAP_BUILD)/final --reference $(gap_reference) --checks hold:fast hold:slow --window 50 --common \
	  --kinds 6_cts=$(GAP_BUILD)/6_cts:placement 7_global_route=$(GAP_BUILD)/7_global_route:global_route \
	  8_detail_route=$(GAP_BUILD)/8_detail_route:extracted --table $(GAP_BUILD)/hold_steps.stages.txt


.PHONY: flow-cts flow-global-route flow-detail-route flow-recover flow-final flow-gds flow-final-image flow-layout-picture flow-views flow-back \
        back-check back-check-vt back-check-pins back-check-pin-order back-check-clocks back-check-scan back-clock-tree back-hold-buffers back-check-spares back-added-cells back-wire-rc back-leakage back-estimate-gap back-hold-steps back-hold-needed \
        back-signoff back-clean

flow-cts: $(BACK_BUILD)/6_cts.odb
flow-global-route: $(BACK_BUILD)/7_global_route.odb
flow-detail-route: $(BACK_BUILD)/8_detail_route.odb
flow-recover: $(BACK_BUILD)/8_recover.odb
flow-final: $(BACK_BUILD)/final.def
flow-gds: $(BACK_BUILD)/final.gds
flow-final-image: $(BACK_BUILD)/final.png
flow-layout-picture: $(BACK_BUILD)/final.layout.png
flow-views: $(foreach corner,$(VIEW_CORNERS),$(BACK_BUILD)/views/$(TOP_MODULE)_$(corner).lib)
flow-back: flow-gds flow-final-image flow-layout-picture

back-check: back-check-vt back-check-pins back-check-pin-order back-check-clocks back-check-scan back-clock-tree back-check-spares

# Timing, limits and clocks by the sign-off, on the final DEF and GDS in build/flow
back-signoff: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
	cd $(PROJECT_ROOT) && $(SIGNOFF) run $(CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_BACK_OUT)

back-clean:
	rm -rf $(BACK_BUILD)/[6-9]_* $(BACK_BUILD)/final.* $(BACK_BUILD)/views $(BACK_BUILD)/scan $(BACK_BUILD)/clock_slew.*.log \
	  $(BACK_BUILD)/clock_tree.*.log $(BACK_BUILD)/hold_buffers.*
