# mangerite_alt: synthesis to placement, checks and CI

DESIGN := mangerite_alt
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
NUM_THREADS ?= 7
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CORE_PERIOD_NS := 8.70
CONFIG := signoff/$(DESIGN).toml
# Yosys's ABC can hang under a long TMPDIR
TMPDIR := /tmp
export DESIGN_JSON BUILD_DIR NUM_THREADS PDK_ROOT FLOW_HOME CORE_PERIOD_NS TMPDIR LANES

YOSYS := yosys
OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
KLAYOUT := klayout -zz
B := $(BUILD_DIR)

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
COMMON := flow/settings.tcl flow/load.tcl flow/spare_lib.tcl constraints/$(DESIGN).sdc

.PHONY: all synth floorplan pdn place cts route eco finish gds signoff supply-sources layout-image ci-flow check-floorplan check-floorplan-selftest ci clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
place: $(B)/placed.odb
cts: $(B)/cts.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
finish: $(B)/final.odb
gds: $(B)/final.gds

$(B):
	mkdir -p $$(readlink -m $@)

# Each stage has a stamp of its inputs' content; a stage reruns when its stamp changes
$(B)/%.stamp: FORCE | $(B)
	@flow/stamp.sh $@ $(STAGE_INPUTS)

$(B)/synth.stamp: STAGE_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl

$(B)/synth.v: $(B)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(B)/synth.log 2>&1 || { tail -30 $(B)/synth.log; exit 1; }
	@cat $(B)/synth_cells.txt

$(B)/floorplan.stamp: STAGE_INPUTS = $(B)/synth.v flow/floorplan.tcl $(COMMON)
$(B)/floorplan.stamp: $(B)/synth.v
$(B)/pdn.stamp: STAGE_INPUTS = $(B)/floorplan.odb flow/pdn.tcl $(COMMON)
$(B)/pdn.stamp: $(B)/floorplan.odb
$(B)/place.stamp: STAGE_INPUTS = $(B)/pdn.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/fanout.tcl flow/layout_image.py $(COMMON)
$(B)/place.stamp: $(B)/pdn.odb

$(B)/floorplan.odb: $(B)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(B)/floorplan.log 2>&1 || { tail -30 $(B)/floorplan.log; exit 1; }
	@grep -E "^(Area|Floorplan|Code memory|Scan flops)" $(B)/floorplan.log

$(B)/pdn.odb: $(B)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(B)/pdn.log 2>&1 || { tail -30 $(B)/pdn.log; exit 1; }

$(B)/placed.odb: $(B)/place.stamp
	$(OPENROAD) flow/place.tcl > $(B)/place.log 2>&1 || { tail -30 $(B)/place.log; exit 1; }
	@grep -E "^(Guide|worst slack|tns|Design area)" $(B)/place.log
	$(KLAYOUT) -r flow/layout_image.py -rd def_file=$(B)/placed.def -rd png_file=$(B)/placed.png -rd width=1500

$(B)/placed.def: $(B)/placed.odb

$(B)/cts.stamp: STAGE_INPUTS = $(B)/placed.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_query.tcl $(COMMON)
$(B)/cts.stamp: $(B)/placed.odb
$(B)/route.stamp: STAGE_INPUTS = $(B)/cts.odb flow/route.tcl flow/clock_balance.tcl flow/clock_query.tcl $(COMMON)
$(B)/route.stamp: $(B)/cts.odb
$(B)/eco.stamp: STAGE_INPUTS = $(B)/route.odb flow/extract.tcl flow/extraction.tcl flow/eco.tcl flow/eco_lib.tcl flow/eco_electrical.tcl flow/eco_report.tcl flow/clock_balance.tcl flow/clock_query.tcl $(COMMON)
$(B)/eco.stamp: $(B)/route.odb
$(B)/finish.stamp: STAGE_INPUTS = $(B)/eco.odb flow/finish.tcl $(COMMON)
$(B)/finish.stamp: $(B)/eco.odb

$(B)/cts.odb: $(B)/cts.stamp
	$(OPENROAD) flow/cts.tcl > $(B)/cts.log 2>&1 || { tail -30 $(B)/cts.log; exit 1; }
	@grep -E "^(worst slack|tns|Design area)" $(B)/cts.log

$(B)/route.odb: $(B)/route.stamp
	$(OPENROAD) flow/route.tcl > $(B)/route.log 2>&1 || { tail -30 $(B)/route.log; exit 1; }
	@grep -E "^(worst slack|tns)|violations" $(B)/route.log | tail -6

# Clock pads, then slew, capacitance and hold repair on the routed block's extracted
# parasitics; electrical rounds on the result's own extraction until no pin is over 90%
# of a slew or capacitance limit; the last extraction gives the figures of the result
$(B)/eco.odb: $(B)/eco.stamp
	LAYOUT=$(B)/route.odb SPEF_PREFIX=$(B)/route $(OPENROAD) flow/extract.tcl > $(B)/extract.log 2>&1 || { tail -30 $(B)/extract.log; exit 1; }
	$(OPENROAD) flow/eco.tcl > $(B)/eco.log 2>&1 || { tail -30 $(B)/eco.log; exit 1; }
	@grep -E "^(Branch|Round|Clock ECO|ECO|Antenna round)" $(B)/eco.log
	LAYOUT=$(B)/eco.odb SPEF_PREFIX=$(B)/eco $(OPENROAD) flow/extract.tcl > $(B)/eco_extract.log 2>&1 || { tail -30 $(B)/eco_extract.log; exit 1; }
	for round in 1 2 3 4; do \
	  ECO_ROUND=$$round $(OPENROAD) flow/eco_electrical.tcl > $(B)/eco_electrical_$$round.log 2>&1 || { tail -30 $(B)/eco_electrical_$$round.log; exit 1; }; \
	  grep -E "^ECO electrical" $(B)/eco_electrical_$$round.log; \
	  if grep -q "^ECO electrical round $$round: no pin" $(B)/eco_electrical_$$round.log; then break; fi; \
	  LAYOUT=$(B)/eco.odb SPEF_PREFIX=$(B)/eco $(OPENROAD) flow/extract.tcl > $(B)/eco_extract.log 2>&1 || { tail -30 $(B)/eco_extract.log; exit 1; }; \
	done
	LAYOUT=$(B)/eco.odb SPEF_PREFIX=$(B)/eco $(OPENROAD) flow/eco_report.tcl > $(B)/eco_report.log 2>&1 || { tail -30 $(B)/eco_report.log; exit 1; }
	@grep -E "^(worst slack|tns|max slew|max capacitance|max fanout|Worst)" $(B)/eco_report.log

$(B)/final.odb: $(B)/finish.stamp
	$(OPENROAD) flow/finish.tcl > $(B)/finish.log 2>&1 || { tail -30 $(B)/finish.log; exit 1; }

$(B)/final.def: $(B)/final.odb
$(B)/final.v: $(B)/final.odb

# GDS: the DEF with the kit's cell and SRAM layouts merged in, read through a copy of the
# platform's layer technology that names our LEF files
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STREAM_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
STREAM_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds

$(B)/stream.lyt: $(PLATFORM_DIR)/sg13g2.lyt | $(B)
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' $< > $@

$(B)/final.gds: $(B)/final.odb $(B)/final.def $(B)/stream.lyt flow/stream.py
	$(KLAYOUT) -rd design_name=$(DESIGN) -rd in_def=$(B)/final.def -rd in_files="$(STREAM_GDS)" \
	  -rd out_file=$@ -rd tech_file=$(B)/stream.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r flow/stream.py > $(B)/gds.log 2>&1 || { tail -20 $(B)/gds.log; exit 1; }
	@grep -E "^GDS" $(B)/gds.log

# Picture of the final layout, for the run records and the README
layout-image: $(B)/final.png

$(B)/final.png: $(B)/final.def flow/layout_image.py
	$(KLAYOUT) -r flow/layout_image.py -rd def_file=$(B)/final.def -rd png_file=$@ -rd width=800

# Synthesis through placement; the stages stop on an SDC name that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply pin
ci-flow: place

FLOORPLAN_LAYOUT ?= $(B)/placed.odb
FLOORPLAN_DEF ?= $(B)/placed.def

check-floorplan: $(FLOORPLAN_LAYOUT)
	LAYOUT=$(FLOORPLAN_LAYOUT) $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a placed DEF with one north-row bank flipped, on one with a
# chain flop named as a spare, and on one with a spare flop named as a plain flop
FLOORPLAN_CASES := floorplan_flipped_macro floorplan_false_spare floorplan_unstitched_flop

check-floorplan-selftest: $(FLOORPLAN_DEF)
	@status=0; \
	for case in $(FLOORPLAN_CASES); do \
	  sed -f tests/cases/$$case.sed $(FLOORPLAN_DEF) > $(B)/$$case.def; \
	  if cmp -s $(FLOORPLAN_DEF) $(B)/$$case.def; then echo "check-floorplan-selftest: $$case changed nothing"; status=1; continue; fi; \
	  if LAYOUT=$(B)/$$case.def $(OPENROAD) flow/check_floorplan.tcl > $(B)/$$case.log 2>&1; then \
	    echo "check-floorplan-selftest: $$case passed the check"; status=1; continue; \
	  fi; \
	  missing=0; \
	  while read -r pattern; do \
	    grep -Eq "$$pattern" $(B)/$$case.log || { echo "check-floorplan-selftest: $$case: no line matches '$$pattern'"; missing=1; }; \
	  done < tests/cases/$$case.expected; \
	  if [ $$missing = 0 ]; then echo "check-floorplan-selftest: $$case was caught"; else cat $(B)/$$case.log; status=1; fi; \
	done; \
	exit $$status

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow
	signoff run $(CONFIG) --early $(B)/placed.odb
	$(MAKE) check-floorplan
	$(MAKE) check-spares
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-spares-selftest spares-selftest
	$(MAKE) photons-saturation photons-saturation-selftest
	$(MAKE) trace-compare trace-compare-selftest

# Every level from a clean checkout to GDS, then the sign-off command and the project's
# own checks. Every step runs, and the target fails if any of them failed.
OWN_CHECKS := check-floorplan check-spares check-spares-final check-clocks scan-shift-sim xcheck-sim antenna-strict check-lef \
  check-liberty check-latency check-sdc check-floorplan-selftest check-spares-selftest spares-selftest check-clocks-selftest \
  scan-shift-sim-selftest xcheck-sim-selftest antenna-strict-selftest check-lef-selftest check-liberty-selftest \
  check-latency-selftest check-sdc-selftest

# Feed points of the IR drop analysis, where the chip's TopMetal2 straps cross our
# TopMetal1 pins. The file is committed, because the sign-off configuration includes it.
SOURCES := signoff/$(DESIGN).sources.toml

supply-sources: $(B)/final.odb
	LAYOUT=$(B)/final.odb SOURCES=$(SOURCES) $(OPENROAD) flow/supply_sources.tcl

# A release run of over 10,000 cells leaves the kit's extra DRC rules out, so a run of drc
# alone, without --release, reads them beside the release run. Every step runs, and the
# target fails if any of them failed.
EXTRA_DRC_OUT := build/signoff/$(DESIGN)_extra_drc
SIGNOFF_CHECKS := $(OWN_CHECKS) photons-saturation photons-saturation-selftest trace-compare trace-compare-selftest \
  initial-states initial-states-selftest gate-resets fill-measure fill-measure-selftest search-timing \
  search-timing-selftest

signoff: $(B)/final.gds $(B)/final.v supply-sources congestion-map views
	@status=0; \
	signoff run $(CONFIG) --only drc --out $(EXTRA_DRC_OUT) > $(B)/extra_drc.log 2>&1 & extra_drc=$$!; \
	signoff run $(CONFIG) --release || status=1; \
	$(MAKE) engine-compare || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check LAYOUT=$(B)/final.odb || { echo "$$check: FAIL"; status=1; }; \
	done; \
	wait $$extra_drc || { echo "drc with the kit's extra rules: FAIL"; status=1; }; \
	tail -4 $(B)/extra_drc.log; \
	exit $$status

# runs/signoff.csv from a run of its own, since a release run only compares with it
.PHONY: signoff-record
signoff-record: $(B)/final.gds $(B)/final.v supply-sources congestion-map views
	signoff run $(CONFIG) --record --out build/signoff/$(DESIGN)_record

# The flow's timing against sign-off's, over the worst endpoints
.PHONY: engine-compare
engine-compare:
	python3 flow/engine_compare.py $(B) build/signoff/$(DESIGN)/timing/func 100

clean:
	rm -rf $(B)

# The kit's antenna deck counts a gate as protected by any diode on its net, even one
# that only a higher metal joins. This run-time copy protects a gate only by a diode
# of its own, which shows the SRAM inputs. The reading is held to the rule's ratio of 200.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_LIMIT := 200

$(B)/antenna_strict.drc: $(ANTENNA_DECKS)/antenna.drc | $(B)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@

antenna-strict: $(B)/final.gds $(B)/antenna_strict.drc
	rm -f $(B)/antenna_strict.lyrdb
	@# The deck takes a relative report path from the GDS's folder
	/usr/bin/time -f "Antenna deck: %e s" klayout -b -r $(B)/antenna_strict.drc -rd input=$(abspath $(B))/final.gds -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(B))/antenna_strict.lyrdb > $(B)/antenna_strict.log 2>&1 || { tail -20 $(B)/antenna_strict.log; exit 1; }
	@tail -1 $(B)/antenna_strict.log
	python3 flow/antenna_ratios.py $(B)/antenna_strict.lyrdb $(ANTENNA_STRICT_LIMIT)

# The summary must fail on a report with one gate over the limit
antenna-strict-selftest:
	! python3 flow/antenna_ratios.py tests/cases/antenna_over_limit.lyrdb $(ANTENNA_STRICT_LIMIT) > $(B)/antenna_over_limit.log 2>&1
	@grep -Eq "$$(cat tests/cases/antenna_over_limit.expected)" $(B)/antenna_over_limit.log || { cat $(B)/antenna_over_limit.log; exit 1; }
	@echo "antenna-strict-selftest: the gate over the limit was caught"

# Clock tree targets that sign-off does not measure, on a database after the tree
.PHONY: antenna-strict antenna-strict-selftest check-clocks check-clocks-selftest scan-shift-sim scan-shift-sim-selftest xcheck-sim xcheck-sim-selftest
LAYOUT ?= $(B)/cts.odb

check-clocks: $(LAYOUT)
	LAYOUT=$(LAYOUT) $(OPENROAD) flow/check_clocks.tcl

# The check must fail on a tree with the correlator's gate bypassed, and on one with a
# clocked flop named as a spare
CLOCK_CASES := clocks_bypassed_gate clocks_false_spare

check-clocks-selftest: $(LAYOUT)
	@status=0; \
	for case in $(CLOCK_CASES); do \
	  LAYOUT_IN=$(LAYOUT) LAYOUT_OUT=$(B)/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > $(B)/$${case}_edit.log 2>&1 \
	    || { echo "check-clocks-selftest: $$case: the edit failed"; tail -20 $(B)/$${case}_edit.log; status=1; continue; }; \
	  if LAYOUT=$(B)/$$case.odb $(OPENROAD) flow/check_clocks.tcl > $(B)/$$case.log 2>&1; then \
	    echo "check-clocks-selftest: $$case passed the check"; status=1; continue; \
	  fi; \
	  missing=0; \
	  while read -r pattern; do \
	    grep -Eq "$$pattern" $(B)/$$case.log || { echo "check-clocks-selftest: $$case: no line matches '$$pattern'"; missing=1; }; \
	  done < tests/cases/$$case.expected; \
	  if [ $$missing = 0 ]; then echo "check-clocks-selftest: $$case was caught"; else cat $(B)/$$case.log; status=1; fi; \
	done; \
	exit $$status

# Scan shift through every chain of a netlist, against the chain lengths that placement printed
NETLIST ?= $(B)/final.v
SCAN_LOG ?= $(B)/place.log

scan-shift-sim: $(NETLIST) $(SCAN_LOG)
	tests/scan_shift.sh $(NETLIST) $(SCAN_LOG) $(B)/scan_shift

# The simulation must fail on a netlist with chain 3 cut from its scan input
scan-shift-sim-selftest: $(NETLIST) $(SCAN_LOG)
	sed -f tests/cases/scan_chain_broken.sed $(NETLIST) > $(B)/scan_chain_broken.v
	! tests/scan_shift.sh $(B)/scan_chain_broken.v $(SCAN_LOG) $(B)/scan_shift_broken > $(B)/scan_chain_broken.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/scan_chain_broken.log || { echo "scan-shift-sim-selftest: no line matches '$$pattern'"; cat $(B)/scan_chain_broken.log; exit 1; }; \
	done < tests/cases/scan_chain_broken.expected
	@echo "scan-shift-sim-selftest: the broken chain was caught"

# No control output unknown after each reset, alone and together, in a four-state RTL simulation
XCHECK_ROOT ?= .

xcheck-sim: $(DESIGN_JSON) $(RTL_FILES) | $(B)
	DESIGN_JSON=design.json tests/xcheck.sh $(XCHECK_ROOT) $(B)/xcheck

# The simulation must fail on a copy of the RTL whose record valid flag has lost its reset
xcheck-sim-selftest: $(DESIGN_JSON) $(RTL_FILES) | $(B)
	rm -rf $(B)/xcheck_no_reset && mkdir -p $(B)/xcheck_no_reset && cp -r $(XCHECK_ROOT)/rtl $(B)/xcheck_no_reset/
	patch -s -p1 -d $(B)/xcheck_no_reset < tests/cases/xcheck_rec_valid_no_reset.patch
	! DESIGN_JSON=design.json tests/xcheck.sh $(B)/xcheck_no_reset $(B)/xcheck_no_reset/work > $(B)/xcheck_no_reset.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/xcheck_no_reset.log || { echo "xcheck-sim-selftest: no line matches '$$pattern'"; cat $(B)/xcheck_no_reset.log; exit 1; }; \
	done < tests/cases/xcheck_rec_valid_no_reset.expected
	@echo "xcheck-sim-selftest: the missing reset was caught"

# Power by class, by unit and cell group, and SRAM accesses, from sign-off's reports
.PHONY: power-breakdown
power-breakdown: $(B)/unit_map.csv
	python3 flow/power_breakdown.py build/signoff/$(DESIGN) $(B)/unit_map.csv

# PHOTONS saturation, from a count preloaded in simulation
.PHONY: photons-saturation photons-saturation-selftest
photons-saturation: $(DESIGN_JSON) $(RTL_FILES) | $(B)
	tests/photons_saturation.sh . $(B)/photons

# The bench must fail on a copy whose count wraps instead of saturating
photons-saturation-selftest: $(DESIGN_JSON) $(RTL_FILES) | $(B)
	rm -rf $(B)/photons_no_saturation && mkdir -p $(B)/photons_no_saturation
	cp -r rtl tb $(B)/photons_no_saturation/
	patch -s -p1 -d $(B)/photons_no_saturation < tests/cases/photons_no_saturation.patch
	! tests/photons_saturation.sh $(B)/photons_no_saturation $(B)/photons_no_saturation/work > $(B)/photons_no_saturation.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/photons_no_saturation.log || { echo "photons-saturation-selftest: no line matches '$$pattern'"; cat $(B)/photons_no_saturation.log; exit 1; }; \
	done < tests/cases/photons_no_saturation.expected
	@echo "photons-saturation-selftest: the wrapping count was caught"

# Search timing of the RTL at every P from 256 to 2,048, at each lane count of
# SEARCH_LANES: UPDATE_CYCLES and its steps, the clear against the decision, and the
# search busy flag after the record
SEARCH_LANES ?= 24 26 29 32 37

.PHONY: search-timing search-timing-selftest
search-timing: $(DESIGN_JSON) $(RTL_FILES) | $(B)
	@mkdir -p $(B)/search_timing; status=0; pids=""; \
	for lanes in $(SEARCH_LANES); do \
	  tests/search_timing.sh $$lanes $(B)/search_timing/l$$lanes > $(B)/search_timing/l$$lanes.txt 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for lanes in $(SEARCH_LANES); do cat $(B)/search_timing/l$$lanes.txt; done; \
	exit $$status

# The harness must fail at 40 lanes, where the clear of a short period ends after the decision
search-timing-selftest: $(DESIGN_JSON) $(RTL_FILES) | $(B)
	! tests/search_timing.sh 40 $(B)/search_timing_40 256 259 > $(B)/search_timing_40.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/search_timing_40.log || { echo "search-timing-selftest: no line matches '$$pattern'"; cat $(B)/search_timing_40.log; exit 1; }; \
	done < tests/cases/search_timing_40_lanes.expected
	@echo "search-timing-selftest: the late clear was caught"

# Congestion map of the global route, trunk figures, pin map, hand-off views, the
# floorplan picture, the fill measurement and the spare checks
include flow/congestion.mk flow/figures.mk flow/views.mk flow/latency.mk flow/sdc.mk flow/floorplan_image.mk flow/trace.mk flow/initial.mk flow/fill.mk flow/spares.mk
