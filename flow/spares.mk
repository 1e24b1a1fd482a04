# Spare cell checks and their self-tests; included by the Makefile, which defines B and OPENROAD
SPARES_PLACED ?= $(B)/placed.odb
SPARES_FINAL ?= $(B)/final.odb

.PHONY: check-spares check-spares-final check-spares-selftest spares-selftest

check-spares: $(SPARES_PLACED)
	LAYOUT=$(SPARES_PLACED) SPARE_LIST=$(B)/spares_placed.txt $(OPENROAD) flow/check_spares.tcl

# The placed list is the reference, so that a spare moved or resized after placement fails
check-spares-final: $(SPARES_FINAL) check-spares
	LAYOUT=$(SPARES_FINAL) SPARE_LIST=$(B)/spares_final.txt REFERENCE=$(B)/spares_placed.txt $(OPENROAD) flow/check_spares.tcl

# The check must fail on a copy of the placed database with one group moved away
check-spares-selftest: $(SPARES_PLACED)
	LAYOUT=$(SPARES_PLACED) SPARE_LIST=$(B)/spares_selftest_reference.txt $(OPENROAD) flow/check_spares.tcl > $(B)/spares_selftest_reference.log 2>&1 \
	  || { echo "check-spares-selftest: the check fails on the placed database itself"; tail -20 $(B)/spares_selftest_reference.log; exit 1; }
	LAYOUT_IN=$(SPARES_PLACED) LAYOUT_OUT=$(B)/spares_group_moved.odb $(OPENROAD) tests/cases/spares_group_moved.tcl > $(B)/spares_group_moved_edit.log 2>&1 \
	  || { tail -20 $(B)/spares_group_moved_edit.log; exit 1; }
	@grep -E "^Moved" $(B)/spares_group_moved_edit.log
	! LAYOUT=$(B)/spares_group_moved.odb SPARE_LIST=$(B)/spares_group_moved.txt REFERENCE=$(B)/spares_selftest_reference.txt \
	  $(OPENROAD) flow/check_spares.tcl > $(B)/spares_group_moved.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/spares_group_moved.log || { echo "check-spares-selftest: no line matches '$$pattern'"; cat $(B)/spares_group_moved.log; exit 1; }; \
	done < tests/cases/spares_group_moved.expected
	@echo "check-spares-selftest: the moved group was caught"

# Scan stitching and the unclocked register check must stop on a spare-named cell that
# is not a spare and on an unclocked flop that is not a spare, each case in a session of its own
SPARE_CASES := constrained_plain_spare constrained_false_spare stitch_false_spare stitch_plain_spare stitch_plain_group

spares-selftest: $(SPARES_PLACED)
	@status=0; \
	for case in $(SPARE_CASES); do \
	  if CASE=$$case LAYOUT=$(SPARES_PLACED) $(OPENROAD) tests/spare_case.tcl > $(B)/spares_$$case.log 2>&1; then \
	    echo "spares-selftest: $$case went on"; status=1; continue; \
	  fi; \
	  missing=0; \
	  while read -r pattern; do \
	    grep -Eq "$$pattern" $(B)/spares_$$case.log || { echo "spares-selftest: $$case: no line matches '$$pattern'"; missing=1; }; \
	  done < tests/cases/spares_$$case.expected; \
	  if [ $$missing = 0 ]; then echo "spares-selftest: $$case stopped the flow"; else tail -20 $(B)/spares_$$case.log; status=1; fi; \
	done; \
	exit $$status
