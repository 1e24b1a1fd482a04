# Trunk figures and pin map for chip integration, from a routed layout

FIGURE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FIGURES_LAYOUT ?= $(B)/final.odb
FIGURES_DIR ?= $(B)/figures
RUN_NAME ?=
RUN_COMMIT ?= $(shell git rev-parse --short=7 HEAD)

# Parasitics of each corner, from one extraction with the slow and fast corners'
# wire capacitance (flow/extraction.tcl)
SPEF_slow_1p08V_125C ?= $(FIGURES_DIR)/rc_slow.spef
SPEF_typ_1p20V_25C ?= $(FIGURES_DIR)/rc_typ.spef
SPEF_fast_1p32V_m40C ?= $(FIGURES_DIR)/rc_fast.spef

TRUNK_FIGURES := $(foreach corner,$(FIGURE_CORNERS),$(FIGURES_DIR)/trunk_$(corner).txt)
TRUNK_SCRIPTS := flow/trunk_figures.tcl flow/clock_query.tcl flow/clock_balance.tcl flow/settings.tcl constraints/$(DESIGN).sdc

# The generated files name the run, so it must be given before anything is measured
ifneq ($(filter trunk-figures pin-map,$(MAKECMDGOALS)),)
ifeq ($(RUN_NAME),)
$(error give RUN_NAME, the run that made $(FIGURES_LAYOUT), for example RUN_NAME=r08)
endif
endif

.PHONY: trunk-figures pin-map

trunk-figures: $(TRUNK_FIGURES) flow/trunk_table.tcl
	tclsh flow/trunk_table.tcl doc/trunk_figures.rst $(RUN_NAME) $(RUN_COMMIT) $(TRUNK_FIGURES)

pin-map: $(FIGURES_LAYOUT) flow/pin_table.tcl | $(FIGURES_DIR)
	LAYOUT=$(FIGURES_LAYOUT) PIN_MAP=doc/pin_map.rst RUN_NAME=$(RUN_NAME) RUN_COMMIT=$(RUN_COMMIT) \
	  $(OPENROAD) flow/pin_table.tcl > $(FIGURES_DIR)/pin_map.log 2>&1 || { tail -30 $(FIGURES_DIR)/pin_map.log; exit 1; }
	@tail -1 $(FIGURES_DIR)/pin_map.log

$(FIGURES_DIR):
	mkdir -p $@

# One openroad session for each corner, with only that corner's Liberty views
$(FIGURES_DIR)/trunk_slow_1p08V_125C.txt: $(SPEF_slow_1p08V_125C)
$(FIGURES_DIR)/trunk_typ_1p20V_25C.txt: $(SPEF_typ_1p20V_25C)
$(FIGURES_DIR)/trunk_fast_1p32V_m40C.txt: $(SPEF_fast_1p32V_m40C)

$(FIGURES_DIR)/trunk_%.txt: $(FIGURES_LAYOUT) $(TRUNK_SCRIPTS) | $(FIGURES_DIR)
	CORNER=$* LAYOUT=$(FIGURES_LAYOUT) SPEF=$(SPEF_$*) FIGURES=$@ \
	  $(OPENROAD) flow/trunk_figures.tcl > $(FIGURES_DIR)/trunk_$*.log 2>&1 || { tail -30 $(FIGURES_DIR)/trunk_$*.log; exit 1; }
	@tail -1 $(FIGURES_DIR)/trunk_$*.log

# Extraction in a session of its own, as for the clock ECO
$(FIGURES_DIR)/rc_slow.spef $(FIGURES_DIR)/rc_fast.spef: $(FIGURES_DIR)/rc_typ.spef

$(FIGURES_DIR)/rc_typ.spef: $(FIGURES_LAYOUT) flow/extract.tcl flow/extraction.tcl $(COMMON) | $(FIGURES_DIR)
	LAYOUT=$(FIGURES_LAYOUT) SPEF_PREFIX=$(FIGURES_DIR)/rc $(OPENROAD) flow/extract.tcl > $(FIGURES_DIR)/extract.log 2>&1 || { tail -30 $(FIGURES_DIR)/extract.log; exit 1; }
