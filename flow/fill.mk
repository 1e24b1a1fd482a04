# Fill's effect on the final layout, measured on a filled copy of its database
# (needs the variables of flow/views.mk, so it is read after it)

FILL_DIR := $(B)/fill
FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYOUT := $(B)/filled.odb
FILL_TIMING := build/signoff/$(DESIGN)_filled
# Sign-off's timing of the unfilled layout, from the release run
FILL_BASELINE ?= build/signoff/$(DESIGN)/report.json
FILL_STEPS := fill-timing fill-clocks fill-views fill-density
PYTHON_EXE ?= python3
DENSITY_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_TIMEOUT := 3600

.PHONY: fill fill-measure fill-measure-selftest $(FILL_STEPS)

$(FILL_DIR):
	mkdir -p $@

# Like the views, the copy reads the final layout as it stands and never starts the flow
$(B)/fill.stamp: STAGE_INPUTS = $(B)/final.odb flow/fill.tcl flow/fill_rules.py flow/extract.tcl flow/extraction.tcl \
  flow/settings.tcl flow/load.tcl $(PLATFORM_DIR)/fill.json

$(FILL_DIR)/rules.json: $(B)/fill.stamp | $(FILL_DIR)
	python3 flow/fill_rules.py $(PLATFORM_DIR)/fill.json "$(FILL_LAYERS)" > $@

# The unfilled layout is extracted again here, so that both sides come from one script
fill: $(FILL_LAYOUT)

$(FILL_LAYOUT): $(B)/fill.stamp $(FILL_DIR)/rules.json
	LAYOUT=$(B)/final.odb SPEF_PREFIX=$(FILL_DIR)/unfilled $(OPENROAD) flow/extract.tcl > $(FILL_DIR)/unfilled_extract.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/unfilled_extract.log; exit 1; }
	LAYOUT=$(B)/final.odb FILL_RULES=$(FILL_DIR)/rules.json FILL_LAYERS="$(FILL_LAYERS)" \
	  FILLED_LAYOUT=$@ FILLED_DEF=$(B)/filled.def FILLED_SPEF_PREFIX=$(FILL_DIR)/filled UNFILLED_SPEF_PREFIX=$(FILL_DIR)/unfilled \
	  $(OPENROAD) flow/fill.tcl > $(FILL_DIR)/fill.log 2>&1 || { grep -E "^(PASS|FAIL|Fill)" $(FILL_DIR)/fill.log || tail -20 $(FILL_DIR)/fill.log; exit 1; }
	@grep -E "^(PASS|FAIL|Fill)" $(FILL_DIR)/fill.log

$(B)/filled.def: $(FILL_LAYOUT)

# Every step runs, and the target fails if any of them failed
fill-measure: $(FILL_LAYOUT)
	@status=0; \
	for step in $(FILL_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "$$step: FAIL"; status=1; }; \
	done; \
	python3 flow/fill_compare.py $(FILL_BASELINE) $(FILL_TIMING)/report.json $(B)/final.odb $(FILL_LAYOUT) \
	  $(FILL_DIR)/clocks_unfilled.log $(FILL_DIR)/clocks_filled.log $(FILL_DIR)/unfilled_views $(FILL_DIR)/filled_views || status=1; \
	exit $$status

# Sign-off's timing, in both modes at every corner, on the filled copy. Sign-off extracts
# the database itself, and sees the fill through its grounded net.
fill-timing: $(FILL_DIR)/timing.passed

$(FILL_DIR)/timing.passed: $(FILL_LAYOUT) $(CONFIG) constraints/$(DESIGN).sdc
	signoff run $(CONFIG) --only timing -D layout=filled -j $(NUM_THREADS) --out $(FILL_TIMING) > $(FILL_DIR)/timing.log 2>&1 \
	  || { cat $(FILL_DIR)/timing.log; exit 1; }
	@cat $(FILL_DIR)/timing.log
	touch $@

# The clock check at the slow corner, on each side's own extraction
fill-clocks: $(FILL_LAYOUT)
	@status=0; \
	for side in unfilled filled; do \
	  layout=$$([ $$side = filled ] && echo $(FILL_LAYOUT) || echo $(B)/final.odb); \
	  LAYOUT=$$layout SPEF=$(FILL_DIR)/$${side}_slow.spef $(OPENROAD) flow/check_clocks.tcl > $(FILL_DIR)/clocks_$$side.log 2>&1 || status=1; \
	  echo "Clock check, $$side:"; grep -E "^(PASS|FAIL|Clock check)" $(FILL_DIR)/clocks_$$side.log || { tail -20 $(FILL_DIR)/clocks_$$side.log; status=1; }; \
	done; \
	exit $$status

# Liberty views of both sides, made as flow/views.mk makes the hand-off views
define fill_ports
$(FILL_DIR)/$(1)_views/ports_$(2).tcl: $(FILL_LAYOUT) flow/views_ports.tcl $(VIEW_COMMON)
	mkdir -p $(FILL_DIR)/$(1)_views
	CORNER=$(2) LAYOUT=$(3) SPEF=$(FILL_DIR)/$(1)_$(2).spef PORT_SLEWS=$$@ \
	  $(OPENROAD) flow/views_ports.tcl > $(FILL_DIR)/$(1)_views/ports_$(2).log 2>&1 || { tail -20 $(FILL_DIR)/$(1)_views/ports_$(2).log; exit 1; }
endef

define fill_liberty
$(FILL_DIR)/$(1)_views/$(LIBERTY_NAME_$(2))_$(CORNER_$(3)).lib: $(FILL_DIR)/$(1)_views/ports_$(3).tcl flow/views_liberty.tcl flow/liberty_margins.py
	MODE=$(2) CORNER=$(3) LAYOUT=$(4) SPEF=$(FILL_DIR)/$(1)_$(3).spef PORT_SLEWS=$(FILL_DIR)/$(1)_views/ports_$(3).tcl \
	  MODEL_RAW=$(FILL_DIR)/$(1)_views/model_$(2)_$(3).lib MARGINS=$(FILL_DIR)/$(1)_views/measured_$(2)_$(3).tsv \
	  $(OPENROAD) flow/views_liberty.tcl > $(FILL_DIR)/$(1)_views/liberty_$(2)_$(3).log 2>&1 || { tail -20 $(FILL_DIR)/$(1)_views/liberty_$(2)_$(3).log; exit 1; }
	python3 flow/liberty_margins.py $(FILL_DIR)/$(1)_views/model_$(2)_$(3).lib $(FILL_DIR)/$(1)_views/measured_$(2)_$(3).tsv \
	  $$@ $(FILL_DIR)/$(1)_views/$(LIBERTY_NAME_$(2))_$(CORNER_$(3))_min.lib $(2) $(CORNER_$(3)) $(SRAM_CORNER_$(3))
endef

FILL_SIDES := unfilled:$(B)/final.odb filled:$(FILL_LAYOUT)
$(foreach side,$(FILL_SIDES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call fill_ports,$(word 1,$(subst :, ,$(side))),$(corner),$(word 2,$(subst :, ,$(side)))))))
$(foreach side,$(FILL_SIDES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call fill_liberty,$(word 1,$(subst :, ,$(side))),$(mode),$(corner),$(word 2,$(subst :, ,$(side))))))))

fill-views: $(foreach side,unfilled filled,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(FILL_DIR)/$(side)_views/$(LIBERTY_NAME_$(mode))_$(CORNER_$(corner)).lib)))

# GDS of the filled copy and the kit's density rules on it
$(B)/filled.gds: $(B)/filled.def $(B)/stream.lyt flow/stream.py
	$(KLAYOUT) -rd design_name=$(DESIGN) -rd in_def=$(B)/filled.def -rd in_files="$(STREAM_GDS)" \
	  -rd out_file=$@ -rd tech_file=$(B)/stream.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r flow/stream.py > $(FILL_DIR)/gds.log 2>&1 || { tail -20 $(FILL_DIR)/gds.log; exit 1; }
	@grep -E "^GDS" $(FILL_DIR)/gds.log

# The runner exits 1 when a rule has markers, and the summary lists those, so only a
# time-out, a crash or a run that did not finish stops here
fill-density: $(FILL_DIR)/density.txt

$(FILL_DIR)/density.txt: $(B)/filled.gds flow/fill_density.py
	rm -rf $(FILL_DIR)/density
	timeout $(DENSITY_TIMEOUT) $(PYTHON_EXE) $(DENSITY_RUNNER) --path=$(abspath $(B))/filled.gds --topcell=$(DESIGN) \
	  --run_dir=$(abspath $(FILL_DIR))/density --density_only --density_thr=$(NUM_THREADS) > $(FILL_DIR)/density.log 2>&1; \
	  status=$$?; [ $$status -le 1 ] || { tail -20 $(FILL_DIR)/density.log; echo "density deck: exit $$status"; exit 1; }
	grep -q "Completed running Density checks" $(FILL_DIR)/density.log || { tail -20 $(FILL_DIR)/density.log; exit 1; }
	$(PYTHON_EXE) flow/fill_density.py $(B)/filled.gds $(DESIGN) $(FILL_DIR)/density > $@ || { cat $@; exit 1; }
	@cat $@

# The capacitance check must fail on a copy that the rules put no fill on
fill-measure-selftest: $(FILL_LAYOUT) tests/cases/fill_no_layers.json
	! LAYOUT=$(B)/final.odb FILL_RULES=tests/cases/fill_no_layers.json FILL_LAYERS="" \
	  FILLED_LAYOUT=$(FILL_DIR)/no_fill.odb FILLED_DEF=$(FILL_DIR)/no_fill.def FILLED_SPEF_PREFIX=$(FILL_DIR)/no_fill \
	  UNFILLED_SPEF_PREFIX=$(FILL_DIR)/unfilled $(OPENROAD) flow/fill.tcl > $(FILL_DIR)/no_fill.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(FILL_DIR)/no_fill.log || { echo "fill-measure-selftest: no line matches '$$pattern'"; cat $(FILL_DIR)/no_fill.log; exit 1; }; \
	done < tests/cases/fill_no_layers.expected
	@echo "fill-measure-selftest: the copy without fill was caught"
