# Tool names and command lines, included by the project's makefiles

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS_DIR    := $(PROJECT_ROOT)/tools

# The four tools
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

TOOL_THREADS ?= 4

# Design
TOP_MODULE ?= amagasaki_scr
RTL_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
SDC_FUNC   := $(PROJECT_ROOT)/constraints/$(TOP_MODULE).func.sdc
SDC_SHIFT  := $(PROJECT_ROOT)/constraints/$(TOP_MODULE).shift.sdc
SDC_HELPER_DIR ?= /opt/signoff

# Kit views
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
MACRO_NAMES := fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(ASAP7_LIB)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(m).lef)
STD_LIB_GROUPS := SEQ INVBUF SIMPLE AO OA
std_libs = $(foreach g,$(STD_LIB_GROUPS),$(firstword $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(g)_$(1)_$(2)_nldm_*.lib*)))
LIBS_SS_RVT  := $(call std_libs,RVT,SS)
LIBS_SS_LVT  := $(call std_libs,LVT,SS)
LIBS_SS_SLVT := $(call std_libs,SLVT,SS)
# RVT first: the first library read sets the flops' Vt
SYNTH_LIBS := $(LIBS_SS_RVT) $(LIBS_SS_LVT) $(MACRO_LIBS)

# Build folders (build/ is a link, resolved for the equivalence checker)
BUILD_ROOT   ?= $(PROJECT_ROOT)/build
SYN_DIR      := $(BUILD_ROOT)/syn
SYN_NETLIST  := $(SYN_DIR)/$(TOP_MODULE).synth.v
SYN_STAGES   := $(SYN_DIR)/stages
SYN_REPORTS  := $(SYN_DIR)/reports
SYN_RTL_COPY := $(addprefix $(SYN_DIR)/rtl/,$(notdir $(RTL_FILES)))
EQUIV_DIR    := $(SYN_DIR)/equiv

# Command lines
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_EFFORT ?= high
PNR_RUN      = $(PNR) -threads $(TOOL_THREADS) -exit
PNR_HOOKS   ?= $(TOOLS_DIR)/pnr_hooks.tcl
export PNR_HOOKS
SIM_RUN      = $(SIM) sim --threads $(TOOL_THREADS)
# Gate netlists on the kit's cell models, without their timing
SIM_NETLIST_ARGS ?= -nospecify
# A random two-state start of one module's instances, drawn by hierarchical
# name from the seed that replaces SEED; the module's name follows
SIM_RANDOM_START ?= --two-state=random:SEED --two-state-module
export SIM_RANDOM_START
EQUIV_RUN    = python3 $(TOOLS_DIR)/equiv.py --ref-tool $(SYNTH) --equiv-tool $(EQUIV) --threads $(TOOL_THREADS)
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS ?= clk s_axi_aclk
EQUIV_HOLD   ?= scan_en=0

_tools_goal := $(.DEFAULT_GOAL)

# Synthesis reads a copy of the RTL, which the equivalence check reads too, so
# that edits landing during a run cannot part the two.
$(SYN_NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)
	@rm -rf $@ $(SYN_STAGES) $(SYN_DIR)/rtl
	@mkdir -p $(SYN_DIR)/rtl && cp $(RTL_FILES) $(SYN_DIR)/rtl/
	@echo "synthesis log in $(SYN_DIR)/synth.log"
	@SYN_TOP=$(TOP_MODULE) SYN_OUT=$$(realpath $(SYN_DIR)) SYN_THREADS=$(TOOL_THREADS) \
	SYN_EFFORT=$(SYNTH_EFFORT) SYN_LIBS="$(SYNTH_LIBS)" SYN_RTL="$(SYN_RTL_COPY)" \
	SYN_SDC=$(SDC_FUNC) SYN_SDC_DIR=$(SDC_HELPER_DIR) \
	$(SYNTH_RUN) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYN_DIR)/synth.log

.PHONY: syn syn-report syn-equiv place-equiv sdc-report lint sim
syn: $(SYN_NETLIST)

syn-report: $(SYN_NETLIST)
	python3 $(PROJECT_ROOT)/scripts/unit_cells.py $(SYN_NETLIST) --lib $(SYNTH_LIBS) -o $(SYN_REPORTS)/unit_cells.txt

# Equivalence of the synthesis netlist, or of another one given as EQUIV_NETLIST
EQUIV_NETLIST ?= $(SYN_NETLIST)
EQUIV_WORK    ?= $(EQUIV_DIR)
EQUIV_REMOVE_PORTS ?=
EQUIV_IGNORED_CELLS ?=
EQUIV_RENAME ?=
syn-equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN) --top $(TOP_MODULE) --netlist $(EQUIV_NETLIST) --work $(EQUIV_WORK) \
	  --rtl $(SYN_RTL_COPY) --libs $(SYNTH_LIBS) --clocks $(EQUIV_CLOCKS) --hold $(EQUIV_HOLD) \
	  --stages $(SYN_STAGES) --wall $(EQUIV_WALL_S) \
	  $(if $(EQUIV_REMOVE_PORTS),--remove-port $(EQUIV_REMOVE_PORTS)) \
	  $(if $(EQUIV_IGNORED_CELLS),--ignore-cells $(EQUIV_IGNORED_CELLS)) \
	  $(if $(EQUIV_RENAME),--rename '$(EQUIV_RENAME)')

# Equivalence of the placed design. Taps and fillers have no function and stay
# out of the export, and the stitched scan outputs are compared in neither.
PLACED_DB      ?= $(BUILD_ROOT)/flow/5_detail_place.odb
PLACED_NETLIST := $(SYN_DIR)/placed/$(TOP_MODULE).placed.v
PHYSICAL_CELLS ?= TAPCELL_* FILLER* DECAP*
$(PLACED_NETLIST): $(PLACED_DB)
	@rm -f $@ && mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ NETLIST_REMOVE="$(PHYSICAL_CELLS)" \
	  $(PNR_RUN) $(PROJECT_ROOT)/scripts/write_netlist.tcl > $(SYN_DIR)/placed/export.log 2>&1

place-equiv: $(PLACED_NETLIST)
	$(EQUIV_RUN) --top $(TOP_MODULE) --netlist $(PLACED_NETLIST) --work $(SYN_DIR)/placed/equiv \
	  --rtl $(SYN_RTL_COPY) --libs $(SYNTH_LIBS) $(LIBS_SS_SLVT) --clocks $(EQUIV_CLOCKS) --hold $(EQUIV_HOLD) \
	  --remove-port scan_out --stages $(SYN_STAGES) --wall $(EQUIV_WALL_S)

# Both modes' constraints on the synthesis netlist, as OpenSTA reads them
sdc-report: $(SYN_NETLIST)
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  REPORT_LIBS="$(SYNTH_LIBS)" REPORT_NETLIST=$(SYN_NETLIST) REPORT_TOP=$(TOP_MODULE) REPORT_SDC=$$sdc \
	  sta -no_splash -exit $(PROJECT_ROOT)/scripts/sdc_report.tcl > $(SYN_REPORTS)/sdc_$$(basename $$sdc .sdc).txt 2>&1 || exit 1; \
	done

lint:
	verilator --lint-only --top-module $(TOP_MODULE) \
	  $(PROJECT_ROOT)/models/*.sv $(RTL_FILES)

# Simulation: SIM_FILES is a file list, SIM_TOP the bench
SIM_TOP  ?= tb
SIM_SEED ?= 1
SIM_ARGS ?=
sim:
	$(SIM_RUN) -f $(SIM_FILES) $(SIM_ARGS) --top $(SIM_TOP) --seed $(SIM_SEED)

.DEFAULT_GOAL := $(_tools_goal)
