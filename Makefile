# mangerite_alt: synthesis to placement, checks and CI

DESIGN := mangerite_alt
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
NUM_THREADS ?= 4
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

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
COMMON := flow/settings.tcl flow/load.tcl constraints/$(DESIGN).sdc

.PHONY: all synth floorplan pdn place ci-flow check-floorplan check-floorplan-selftest ci clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
place: $(B)/placed.odb

$(B):
	mkdir -p $$(readlink -m $@)

# Each stage has a stamp of its inputs' content; a stage reruns when its stamp changes
$(B)/%.stamp: FORCE | $(B)
	@flow/stamp.sh $@ $(STAGE_INPUTS)

$(B)/synth.stamp: STAGE_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl
$(B)/floorplan.stamp: STAGE_INPUTS = $(B)/synth.v flow/floorplan.tcl $(COMMON)
$(B)/floorplan.stamp: $(B)/synth.v
$(B)/pdn.stamp: STAGE_INPUTS = $(B)/floorplan.odb flow/pdn.tcl $(COMMON)
$(B)/pdn.stamp: $(B)/floorplan.odb
$(B)/place.stamp: STAGE_INPUTS = $(B)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/layout_image.py $(COMMON)
$(B)/place.stamp: $(B)/pdn.odb

$(B)/synth.v: $(B)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(B)/synth.log 2>&1 || { tail -30 $(B)/synth.log; exit 1; }
	@cat $(B)/synth_cells.txt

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

# Synthesis through placement; the stages stop on an SDC name that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply pin
ci-flow: place

check-floorplan: $(B)/placed.odb
	LAYOUT=$(B)/placed.odb $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a placed DEF with one north-row bank flipped
check-floorplan-selftest: $(B)/placed.def
	sed -f tests/cases/floorplan_flipped_macro.sed $(B)/placed.def > $(B)/flipped_macro.def
	! LAYOUT=$(B)/flipped_macro.def $(OPENROAD) flow/check_floorplan.tcl > $(B)/flipped_macro.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/flipped_macro.log || { echo "check-floorplan-selftest: no line matches '$$pattern'"; cat $(B)/flipped_macro.log; exit 1; }; \
	done < tests/cases/floorplan_flipped_macro.expected
	@echo "check-floorplan-selftest: the flipped bank was caught"

ci:
	signoff run $(CONFIG) --only lock,design,bench
	$(MAKE) ci-flow
	signoff run $(CONFIG) --early $(B)/placed.odb
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest

clean:
	rm -rf $(B)
