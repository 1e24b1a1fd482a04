# Cycle-for-cycle port trace of the bench runs against release 1.2's merged RTL

TRACE_REFERENCE ?= 96ce50a
TRACE_ROOT ?= .

.PHONY: trace-compare trace-compare-selftest

trace-compare: $(DESIGN_JSON) | $(B)
	tests/trace_compare.sh $(TRACE_REFERENCE) $(B)/trace $(TRACE_ROOT)

# The comparison must fail on a copy whose surface finder gate is enabled one cycle late
trace-compare-selftest: $(DESIGN_JSON) | $(B)
	rm -rf $(B)/trace_gate_late && mkdir -p $(B)/trace_gate_late
	cp -r $(TRACE_ROOT)/rtl $(B)/trace_gate_late/
	sed -i -f tests/cases/trace_gate_late.sed $(B)/trace_gate_late/rtl/mangerite_alt.sv
	grep -q "(sf_clock_en_late)" $(B)/trace_gate_late/rtl/mangerite_alt.sv || { echo "trace-compare-selftest: the gate enable was not found"; exit 1; }
	! tests/trace_compare.sh $(TRACE_REFERENCE) $(B)/trace_gate_late/work $(B)/trace_gate_late > $(B)/trace_gate_late.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/trace_gate_late.log || { echo "trace-compare-selftest: no line matches '$$pattern'"; cat $(B)/trace_gate_late.log; exit 1; }; \
	done < tests/cases/trace_gate_late.expected
	@grep -E "^FAIL trace test=workload|^FAIL trace compare" $(B)/trace_gate_late.log
	@echo "trace-compare-selftest: the late gate was caught"
