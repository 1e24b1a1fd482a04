# Bench runs from zeros, ones and random initial states of every flop and memory

INITIAL_ROOT ?= .

.PHONY: initial-states initial-states-selftest

initial-states: $(DESIGN_JSON) $(RTL_FILES) | $(B)
	tests/initial_states.sh $(B)/initial $(INITIAL_ROOT)

# The runs must fail on a copy whose AXI write gate stays closed in reset
initial-states-selftest: $(DESIGN_JSON) $(RTL_FILES) | $(B)
	rm -rf $(B)/initial_write_gate && mkdir -p $(B)/initial_write_gate
	cp -r $(INITIAL_ROOT)/rtl $(B)/initial_write_gate/
	sed -i -f tests/cases/initial_write_gate_no_reset.sed $(B)/initial_write_gate/rtl/mng_axi.sv
	grep -Eq "^ *assign write_clock_en = s_axi_awready;" $(B)/initial_write_gate/rtl/mng_axi.sv || { echo "initial-states-selftest: the write gate enable was not found"; exit 1; }
	! tests/initial_states.sh $(B)/initial_write_gate/work $(B)/initial_write_gate > $(B)/initial_write_gate.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/initial_write_gate.log || { echo "initial-states-selftest: no line matches '$$pattern'"; cat $(B)/initial_write_gate.log; exit 1; }; \
	done < tests/cases/initial_write_gate_no_reset.expected
	@grep -E "^FAIL" $(B)/initial_write_gate.log
	@echo "initial-states-selftest: the closed write gate was caught"

# Local gates whose reset term test=code needs after the power-up reset. Each copy
# without its term must fail that run from some initial state. The code gate fails
# from few states, hence the 100 random ones.
GATE_RESET_CASES := marker discard record code
GATE_RESET_STATES ?= 100

.PHONY: gate-resets
gate-resets: $(addprefix gate-reset-,$(GATE_RESET_CASES))

gate-reset-%: tests/cases/gate_reset_%.sed tests/cases/gate_reset_%.expected $(DESIGN_JSON) $(RTL_FILES) | $(B)
	rm -rf $(B)/gate_reset_$* && mkdir -p $(B)/gate_reset_$*
	cp -r $(INITIAL_ROOT)/rtl $(B)/gate_reset_$*/
	sed -i -f tests/cases/gate_reset_$*.sed $(B)/gate_reset_$*/rtl/*.sv
	@changed=$$(diff -r $(INITIAL_ROOT)/rtl $(B)/gate_reset_$*/rtl | grep -c "^>"); \
	  [ "$$changed" = 1 ] || { echo "gate-reset-$*: the case changed $$changed lines of rtl/, not one"; exit 1; }
	! INITIAL_RUNS=test=code INITIAL_RANDOM_STATES=$(GATE_RESET_STATES) \
	  tests/initial_states.sh $(B)/gate_reset_$*/work $(B)/gate_reset_$* > $(B)/gate_reset_$*.log 2>&1
	@grep -h "MISMATCH" $(B)/gate_reset_$*/work/runs/*/*.log >> $(B)/gate_reset_$*.log || true
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/gate_reset_$*.log || { echo "gate-reset-$*: no line matches '$$pattern'"; cat $(B)/gate_reset_$*.log; exit 1; }; \
	done < tests/cases/gate_reset_$*.expected
	@grep -E "^FAIL|MISMATCH" $(B)/gate_reset_$*.log
	@echo "gate-reset-$*: the gate without its reset term was caught"
