# Power of each layout stage on the workload's activity, for C0 and D0; included after flow/d0.mk

# The activity comes from the workload run on the placed netlist and serves
# every later stage, so the stages differ in cells and wires alone. Nets
# that a stage adds have no activity in it, which the share of annotated
# pins shows.
STAGE_POWER_TCL    := $(PROJECT_ROOT)/scripts/stage_power.tcl
WORKLOAD_ACTIVITY  := $(PROJECT_ROOT)/scripts/workload_activity.sh
STAGE_POWER_LIMITS := $(PROJECT_ROOT)/signoff/amagasaki_scr.limits.toml
STAGE_POWER_STAGES := 5_detail_place 6_cts 7_global_route.presize 7_global_route 8_detail_route \
                      8_recover 8_takeback 9_final
STAGE_MIN_ANNOTATED ?= 80
C0_POWER_DIR ?= $(C0_ROOT)/power
D0_POWER_DIR ?= $(D0_ROOT)/power

# Arguments: revision, root folder, output folder, settings overlay, core period in ps
define stage_power_rules
$(3)/placed.v: $(2)/flow/5_detail_place.odb
	@mkdir -p $(3)
	NETLIST_DB=$$< NETLIST_OUT=$$@ NETLIST_REMOVE="$(PHYSICAL_CELLS)" \
	  $(PNR_RUN) $(PROJECT_ROOT)/scripts/write_netlist.tcl > $(3)/placed.log 2>&1 \
	  || { tail -n 20 $(3)/placed.log; rm -f $$@; exit 1; }

$(3)/workload.vcd: $(3)/placed.v $(WORKLOAD_ACTIVITY)
	CORE_PERIOD_PS=$(5) ACTIVITY_THREADS=$(TOOL_THREADS) ACTIVITY_SIM_ARGS="$(SIM_NETLIST_ARGS)" \
	  $(WORKLOAD_ACTIVITY) $$< $$@ $(3)/activity > $(3)/activity.log 2>&1 \
	  || { cat $(3)/activity.log; exit 1; }
	@cat $(3)/activity.log

$(1)-stage-power: $(3)/workload.vcd $(STAGE_POWER_TCL)
	@echo "$(1) stages: $$(notdir $$(basename $$(wildcard $$(STAGE_POWER_STAGES:%=$(2)/flow/%.odb))))"
	cd $(3) && STAGE_DBS="$$(wildcard $$(STAGE_POWER_STAGES:%=$(2)/flow/%.odb))" STAGE_TABLE=$(3)/stages.txt \
	  STAGE_VCD=$(3)/workload.vcd \
	  STAGE_MIN_ANNOTATED=$(STAGE_MIN_ANNOTATED) STAGE_LIMITS=$(STAGE_POWER_LIMITS) STAGE_THREADS=$(TOOL_THREADS) \
	  FLOW_BUILD=$(2)/flow FLOW_OVERLAY=$(4) CORE_PERIOD_PS=$(5) \
	  $(PNR_RUN) $(STAGE_POWER_TCL) > $(3)/stages.log 2>&1 \
	  || { tail -n 30 $(3)/stages.log; echo "$(1)-stage-power failed, see $(3)/stages.log"; exit 1; }
	@cat $(3)/stages.txt
endef

$(eval $(call stage_power_rules,c0,$(C0_ROOT),$(C0_POWER_DIR),$(C0_SETTINGS),$(C0_PERIOD_PS)))
$(eval $(call stage_power_rules,d0,$(D0_ROOT),$(D0_POWER_DIR),$(D0_SETTINGS),$(D0_PERIOD_PS)))

.PHONY: c0-stage-power d0-stage-power
