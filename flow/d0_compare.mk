# D0 against A1 at the ports, and D0's netlist in four states; included after flow/d0.mk

.PHONY: d0-compare d0-xcheck

# Every run of A1's bench on both forms side by side from reset, then one
# form at a time from the same random starts (D0_COMPARE_SEEDS)
D0_COMPARE_SEEDS ?= 1 2 3
d0-compare:
	D0_COMPARE_SEEDS="$(D0_COMPARE_SEEDS)" TOOL_THREADS=$(TOOL_THREADS) \
	  $(PROJECT_ROOT)/tests/unit/d0_compare/run.sh

# Every register read and every schedule entry strobed after each of four
# resets, on the routed netlist unless D0_XCHECK_NETLIST names another
D0_XCHECK_NETLIST ?= $(BUILD_ROOT)/d0/flow/9_final.v
d0-xcheck:
	TOOL_THREADS=$(TOOL_THREADS) $(PROJECT_ROOT)/tests/unit/d0_xcheck/run.sh $(D0_XCHECK_NETLIST)
