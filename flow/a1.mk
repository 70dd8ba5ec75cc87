# Revision A1 on the routed base: a metal-only change of function; included after flow/eco.mk

A1_BUILD ?= $(BUILD_ROOT)/a1
A1_CONFIG ?= signoff/amagasaki_scr_a1.toml
A1_SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/a1
A1_CHANGED := amagasaki_scr.sv scr_regbank.sv scr_beam_sched.sv
A1_RTL_FILES := $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,$(A1_CHANGED)),$(RTL_FILES)) \
                $(addprefix $(PROJECT_ROOT)/rtl/a1/,$(A1_CHANGED))
A1_SYN_NETLIST := $(A1_BUILD)/syn/$(TOP_MODULE).synth.v
A1_NETLIST := $(A1_BUILD)/$(TOP_MODULE).a1.v
# The start digest is that of the base's routed DEF in the current release
A1_START_DIGEST := $(PROJECT_ROOT)/flow/a1_start.sha256

# A1's RTL synthesized afresh, the reference of its equivalence
$(A1_SYN_NETLIST): $(A1_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory syn BUILD_ROOT=$(A1_BUILD) RTL_FILES="$(A1_RTL_FILES)"

$(A1_BUILD)/9_a1.odb: $(FLOW_DIR)/a1.tcl $(BACK_COMMON) $(SDC_FUNC) $(BACK_BUILD)/9_final.odb
	@mkdir -p $(A1_BUILD)
	cd $(A1_BUILD) && FLOW_BUILD=$(BACK_BUILD) A1_BUILD=$(A1_BUILD) \
	  timeout $(BACK_TIMEOUT) $(PNR_RUN) $(FLOW_DIR)/a1.tcl > $(A1_BUILD)/9_a1.log 2>&1 \
	  || { tail -n 30 $(A1_BUILD)/9_a1.log; echo "A1 failed, see $(A1_BUILD)/9_a1.log"; exit 1; }
	@cat $(A1_BUILD)/a1_paths.rpt

$(A1_BUILD)/final.def: $(A1_BUILD)/9_a1.odb
	cp $(A1_BUILD)/9_a1.def $@

$(A1_BUILD)/final.gds: $(FLOW_DIR)/merge_gds.py $(A1_BUILD)/final.def
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $(A1_BUILD)/final.def --top $(TOP_MODULE) \
	  --platform $(ASAP7_DIR) --macro-lefs $(MACRO_LEFS) \
	  --cell-gds $(foreach flavour,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --out $@ > $(A1_BUILD)/final.gds.log 2>&1 || { cat $(A1_BUILD)/final.gds.log; exit 1; }
	@tail -n 1 $(A1_BUILD)/final.gds.log

# The start is the recorded base, byte for byte
a1-check-start: $(BACK_BUILD)/final.def
	@expected=$$(awk 'NR == 1 { print $$1 }' $(A1_START_DIGEST)); actual=$$(sha256sum < $< | cut -d ' ' -f 1); \
	  if [ -n "$$expected" ] && [ "$$expected" = "$$actual" ]; then echo "start: $< is the recorded base ($$actual)"; \
	  else echo "FAIL start: $< is not the recorded base ($$actual, recorded $${expected:-nothing})"; exit 1; fi

# Macros, the grid below M8 and the spares that A1 does not use, as the base left them
a1-check-frozen: $(A1_BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_frozen_layout.py --start $(A1_BUILD)/start.def --end $(A1_BUILD)/final.def \
	  --taken $$(awk '$$1 == "spare" && $$2 == "used" { print $$3 }' $(A1_BUILD)/a1_edits.txt)

# Scan shift through all chains, the new flop among them
a1-check-scan: $(A1_BUILD)/9_a1.odb
	SCAN_THREADS=$(TOOL_THREADS) $(PROJECT_ROOT)/scripts/scan_shift.sh $(A1_BUILD)/9_a1.v $(A1_BUILD)/scan
	@grep -q "^spare flop on a chain: .*spare_17_sdfhx1_1" $(A1_BUILD)/scan/chains.txt \
	  || { echo "FAIL the sched_hold flop is on no chain"; exit 1; }

# The routed netlist against A1's RTL
a1-equiv: $(A1_BUILD)/9_a1.odb $(A1_SYN_NETLIST)
	$(MAKE) --no-print-directory -o $(A1_SYN_NETLIST) syn-equiv BUILD_ROOT=$(A1_BUILD) RTL_FILES="$(A1_RTL_FILES)" \
	  EQUIV_NETLIST=$(A1_NETLIST) EQUIV_WORK=$(A1_BUILD)/equiv \
	  EQUIV_REMOVE_PORTS=scan_out SYNTH_LIBS="$(SYNTH_LIBS) $(LIBS_SS_SLVT)" \
	  EQUIV_RENAME='spare_17_sdfhx1_1=u_regbank.cfg_sched_hold$$$$_SDFFE_PP0P_'

# A1's bench, every run as the sign-off makes them
A1_BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', '@') for a in json.load(open('$(PROJECT_ROOT)/design_a1.json'))['bench']['plusargs']))")
a1-bench:
	@mkdir -p $(A1_BUILD)/bench
	@status=0; for run in $(A1_BENCH_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); log=$(A1_BUILD)/bench/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
	  $(MAKE) -s sim SIM_FILES=tb_a1/files.f SIM_ARGS="$$args +period_ns=1.05007" SIM_TOP=amagasaki_scr_a1_tb > $$log 2>&1; \
	  if grep -v "^make" $$log | tail -n 1 | grep -qx "BENCH PASS"; then echo "PASS $$args"; \
	  else echo "FAIL $$args, see $$log"; status=1; fi; \
	done; exit $$status

# Each planted fault of the new logic fails some run of A1's bench
a1-faults:
	$(PROJECT_ROOT)/scripts/bench_faults.sh design_a1.json tb_a1/files.f amagasaki_scr_a1_tb $(A1_BUILD)/faults \
	  $(sort $(wildcard $(PROJECT_ROOT)/tests/faults/a1_*.patch))

$(A1_BUILD)/final.layout.png: $(PROJECT_ROOT)/scripts/layout_picture.py $(A1_BUILD)/final.def
	awk '$$1 == "spare" || ($$1 == "pin" && $$3 !~ /^spare_/) { split($$3, part, "/"); print part[1] }' \
	  $(A1_BUILD)/a1_edits.txt | sort -u > $(A1_BUILD)/a1_touched.txt
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/layout_picture.py --def $(A1_BUILD)/final.def --out $@ \
	  --title "$(TOP_MODULE), revision A1 at 952.32 MHz" \
	  --lef $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS) \
	  --mark $(A1_BUILD)/a1_touched.txt --mark-label "spares used and cells rewired"

.PHONY: a1 a1-check-start a1-check-frozen a1-check-scan a1-equiv a1-bench a1-faults a1-signoff a1-picture a1-clean

a1: $(A1_BUILD)/final.gds a1-check-start a1-check-frozen
	@cat $(A1_BUILD)/a1_edits.txt $(A1_BUILD)/a1_paths.rpt

# A detail of the change: the spares and rewired cells, and the wires of the nets it made
$(A1_BUILD)/final.detail.png: $(PROJECT_ROOT)/scripts/layout_picture.py $(A1_BUILD)/final.layout.png
	awk '$$1 == "net" && $$2 == "made" { print $$3 }' $(A1_BUILD)/a1_edits.txt > $(A1_BUILD)/a1_nets.txt
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/layout_picture.py --def $(A1_BUILD)/final.def --out $@ \
	  --lef $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS) \
	  --mark $(A1_BUILD)/a1_touched.txt --nets $(A1_BUILD)/a1_nets.txt --window 5 40 70 100

a1-picture: $(A1_BUILD)/final.layout.png $(A1_BUILD)/final.detail.png

a1-signoff: $(A1_BUILD)/final.def $(A1_BUILD)/final.gds $(A1_SYN_NETLIST)
	cd $(PROJECT_ROOT) && $(SIGNOFF) run $(A1_CONFIG) $(SIGNOFF_FLAGS) --out $(A1_SIGNOFF_OUT)

a1-clean:
	rm -rf $(A1_BUILD)
