# Fill's effect on the final layout, measured on a filled copy of its database
# (needs the variables of flow/views.mk, so it is read after it)

FILL_DIR := $(B)/fill
FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYOUT := $(B)/filled.odb

.PHONY: fill fill-measure-selftest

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

# The capacitance check must fail on a copy that the rules put no fill on
fill-measure-selftest: $(FILL_LAYOUT) tests/cases/fill_no_layers.json
	! LAYOUT=$(B)/final.odb FILL_RULES=tests/cases/fill_no_layers.json FILL_LAYERS="" \
	  FILLED_LAYOUT=$(FILL_DIR)/no_fill.odb FILLED_DEF=$(FILL_DIR)/no_fill.def FILLED_SPEF_PREFIX=$(FILL_DIR)/no_fill \
	  UNFILLED_SPEF_PREFIX=$(FILL_DIR)/unfilled $(OPENROAD) flow/fill.tcl > $(FILL_DIR)/no_fill.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(FILL_DIR)/no_fill.log || { echo "fill-measure-selftest: no line matches '$$pattern'"; cat $(FILL_DIR)/no_fill.log; exit 1; }; \
	done < tests/cases/fill_no_layers.expected
	@echo "fill-measure-selftest: the copy without fill was caught"
