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
