# Trunk figures and pin map for chip integration, from a routed layout

FIGURES_LAYOUT ?= $(B)/final.odb
FIGURES_DIR ?= $(B)/figures
RUN_NAME ?=
RUN_COMMIT ?= $(shell git rev-parse --short=7 HEAD)

# The trunk figures are measured on the final layout with the views' parasitics and port
# edges (flow/views.mk), so that they and the Liberty views come from the same arrivals
FIGURE_CORNERS := slow typ fast
TRUNK_FIGURES := $(foreach corner,$(FIGURE_CORNERS),$(FIGURES_DIR)/trunk_$(corner).txt)
TRUNK_SCRIPTS := flow/trunk_figures.tcl flow/clock_query.tcl flow/clock_balance.tcl flow/spare_lib.tcl flow/settings.tcl constraints/$(DESIGN).sdc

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

# One openroad session for each corner, with only that corner's Liberty views. The paths
# are spelled out because flow/views.mk, which names them, is read after this file.
$(FIGURES_DIR)/trunk_%.txt: $(B)/views/work/layout.stamp $(B)/views/work/ports_%.tcl $(B)/views/$(DESIGN)_%.spef \
  $(TRUNK_SCRIPTS) | $(FIGURES_DIR)
	CORNER=$(CORNER_$*) LAYOUT=$(B)/final.odb SPEF=$(B)/views/$(DESIGN)_$*.spef PORT_SLEWS=$(B)/views/work/ports_$*.tcl FIGURES=$@ \
	  $(OPENROAD) flow/trunk_figures.tcl > $(FIGURES_DIR)/trunk_$*.log 2>&1 || { tail -30 $(FIGURES_DIR)/trunk_$*.log; exit 1; }
	@tail -1 $(FIGURES_DIR)/trunk_$*.log
