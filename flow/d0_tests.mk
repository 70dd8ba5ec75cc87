# Revision D0's tests of its memory clock gates; included after flow/d0.mk

D0_GATES_BUILD ?= $(BUILD_ROOT)/d0_gates
D0_PERIOD_NS   := $(shell awk 'BEGIN { printf "%.6f", $(D0_PERIOD_PS) / 1000 }')

.PHONY: d0-gates d0-faults

d0-gates:
	$(PROJECT_ROOT)/tests/unit/d0_gates/run.sh

# Planted faults, each with the tests that must all catch it: gates-a, -b and
# -c are the checks of tests/unit/d0_gates, and bench is the workload run of
# A1's bench on D0 alone. The memory models act only at edges with their
# enable, so a gate held open leaves the function intact and only the gate
# checks see it. An enable forced high at the gate and the macro alike keeps
# check (a), and only the idle and count checks see it.
D0_FAULTS := gate_open:gates-a,gates-b,gates-c gate_shut:bench,gates-a gate_late:bench,gates-a \
  ce_forced:gates-b,gates-c

# Each copy holds what the bench and the check read, the tools' make include
# among them. An unpatched copy runs first and must pass both, so that a copy
# that cannot run is not taken for a caught fault.
d0-faults:
	@mkdir -p $(D0_GATES_BUILD)/faults
	@status=0; for fault in clean:clean $(D0_FAULTS); do \
	  name=d0_$${fault%%:*}; tests=$$(echo $${fault#*:} | tr ',' ' '); copy=$(D0_GATES_BUILD)/faults/$$name; \
	  rm -rf $$copy && mkdir -p $$copy/tests/unit; \
	  cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/tb_a1 $(PROJECT_ROOT)/models $(PROJECT_ROOT)/tools \
	    $(PROJECT_ROOT)/design_d0.json $$copy/; \
	  cp -r $(PROJECT_ROOT)/tests/cases $$copy/tests/ && cp -r $(PROJECT_ROOT)/tests/unit/d0_gates $$copy/tests/unit/; \
	  if [ $$name != d0_clean ] && ! (cd $$copy && patch -p1 -s < $(PROJECT_ROOT)/tests/faults/$$name.patch); then \
	    echo "FAIL $$name: the patch does not apply"; status=1; continue; \
	  fi; \
	  $(MAKE) -s -C $$copy -f $$copy/tools/tools.mk sim SIM_FILES=rtl/d0/files.f SIM_TOP=amagasaki_scr_a1_tb \
	    SIM_ARGS="+test=workload +period_ns=$(D0_PERIOD_NS)" > $$copy/bench.log 2>&1; \
	  grep -v "^make" $$copy/bench.log | tail -n 1 | grep -qx "BENCH PASS" && bench=pass || bench=fail; \
	  $$copy/tests/unit/d0_gates/run.sh > $$copy/gates.log 2>&1 && gates=pass || gates=fail; \
	  for test in $$tests; do \
	    case $$test in \
	    clean) \
	      if [ $$bench = pass ] && [ $$gates = pass ]; then echo "clean copy: the bench's workload run and the gates pass"; \
	      else echo "FAIL clean copy: bench $$bench, gates $$gates, see $$copy"; status=1; fi;; \
	    bench) \
	      if [ $$bench = fail ]; then echo "caught $$name by bench: $$(grep -m 1 "BENCH FAIL" $$copy/bench.log)"; \
	      else echo "FAIL $$name: the bench's workload run passed"; status=1; fi;; \
	    gates-?) \
	      check=$${test#gates-}; \
	      if [ $$gates = fail ] && grep -q "^gates ($$check) FAIL" $$copy/gates.log; then \
	        echo "caught $$name by gates ($$check): $$(grep -m 1 "^gates error ($$check) " $$copy/gates.log)"; \
	      else echo "FAIL $$name: check ($$check) of the gates passed"; status=1; fi;; \
	    *) echo "FAIL $$name: no test $$test"; status=1;; \
	    esac; \
	  done; \
	  echo "  $$name: bench's workload run $$bench; gates $$(awk '/^[a-z_]+ \([0-9]+ s\):$$/ { printf "%s%s", sep, $$1; sep = ", " } \
	    /^gates \(.\) (PASS|FAIL)/ { sub(":", "", $$3); printf " %s %s", $$2, $$3 }' $$copy/gates.log)"; \
	done; exit $$status
