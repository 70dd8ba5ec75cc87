# Layout stages from floorplan to detailed placement, included after tools/tools.mk

ifeq ($(strip $(PNR_RUN)),)
$(error PNR_RUN is not set: include tools/tools.mk before flow/flow.mk)
endif

FLOW_DIR     := $(PROJECT_ROOT)/flow
FLOW_BUILD   := $(BUILD_ROOT)/flow
FLOW_NETLIST ?= $(SYN_NETLIST)
OPENROAD     ?= openroad
PYTHON       ?= python3

# FLOW_OVERLAY names a revision's settings file, read after flow/settings.tcl,
# and FLOW_FLOORPLAN its floorplan script
FLOW_OVERLAY ?=
FLOW_FLOORPLAN ?= $(FLOW_DIR)/floorplan.tcl

export FLOW_DIR FLOW_BUILD FLOW_NETLIST TOP_MODULE SDC_FUNC OPENROAD FLOW_OVERLAY
export FLOW_PLATFORM := $(ASAP7_DIR)

FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/parasitics.tcl $(FLOW_OVERLAY)

# One stage: script, log, and on failure the end of the log
define flow_stage
	@mkdir -p $(FLOW_BUILD)
	cd $(FLOW_BUILD) && $(PNR_RUN) $(FLOW_DIR)/$(1).tcl > $(FLOW_BUILD)/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(2).log; echo "stage $(2) failed, see $(FLOW_BUILD)/$(2).log"; exit 1; }
endef

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_FLOORPLAN) $(FLOW_DIR)/macros.tcl $(FLOW_COMMON) $(FLOW_NETLIST)
	@mkdir -p $(FLOW_BUILD)
	cd $(FLOW_BUILD) && $(PNR_RUN) $(FLOW_FLOORPLAN) > $(FLOW_BUILD)/1_floorplan.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/1_floorplan.log; echo "stage 1_floorplan failed, see $(FLOW_BUILD)/1_floorplan.log"; exit 1; }

$(FLOW_BUILD)/2_scan.odb: $(FLOW_DIR)/scan_swap.tcl $(FLOW_BUILD)/1_floorplan.odb
	$(call flow_stage,scan_swap,2_scan)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_DIR)/pdn.tcl $(FLOW_BUILD)/2_scan.odb
	$(call flow_stage,pdn,3_pdn)

$(FLOW_BUILD)/4_global_place.odb: $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/checks.tcl \
                                  $(SDC_FUNC) $(FLOW_BUILD)/3_pdn.odb
	$(call flow_stage,global_place,4_global_place)

$(FLOW_BUILD)/5_detail_place.odb: $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/spares.tcl $(FLOW_BUILD)/4_global_place.odb
	$(call flow_stage,detail_place,5_detail_place)

$(FLOW_BUILD)/5_detail_place.png: $(FLOW_DIR)/image.tcl $(FLOW_BUILD)/5_detail_place.odb
	cd $(FLOW_BUILD) && IMAGE_DEF=$(FLOW_BUILD)/5_detail_place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(TOOL_THREADS) -exit $(FLOW_DIR)/image.tcl > $(FLOW_BUILD)/5_detail_place.image.log 2>&1

.PHONY: flow-floorplan flow-scan flow-pdn flow-global-place flow-detail-place flow-place flow-image flow-check flow-clean

flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-scan: $(FLOW_BUILD)/2_scan.odb
flow-pdn: $(FLOW_BUILD)/3_pdn.odb
flow-global-place: $(FLOW_BUILD)/4_global_place.odb
flow-detail-place: $(FLOW_BUILD)/5_detail_place.odb
flow-image: $(FLOW_BUILD)/5_detail_place.png

# Placement ends with the floorplan's own check
flow-place: flow-check flow-image

flow-check: $(FLOW_BUILD)/5_detail_place.odb
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/5_detail_place.def \
	  --settings $(FLOW_DIR)/settings.tcl --floorplan $(FLOW_FLOORPLAN) --platform $(ASAP7_DIR) \
	  --pending $(PROJECT_ROOT)/signoff/pending

flow-clean:
	rm -rf $(FLOW_BUILD)/[1-5]_*
