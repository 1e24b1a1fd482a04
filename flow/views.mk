# Hand-off views of the final layout, into $(B)/views, and their checks

VIEWS := $(B)/views
VIEWS_WORK := $(VIEWS)/work
# Kit corner names of the cells and of the SRAMs
CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
# The signal layers of the flow settings, which the abstract obstructs over the whole outline
OBSTRUCTION_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
VIEW_COMMON := flow/settings.tcl flow/views_corner.tcl constraints/$(DESIGN).sdc

VIEW_GDS := $(VIEWS)/$(DESIGN).gds
VIEW_LEF := $(VIEWS)/$(DESIGN).lef
VIEW_NETLIST := $(VIEWS)/$(DESIGN).v
VIEW_NETLIST_PHYSICAL := $(VIEWS)/$(DESIGN)_physical.v
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
# Liberty files are named by mode, with the functional views under the block's name alone
LIBERTY_NAME_func := $(DESIGN)
LIBERTY_NAME_shift := $(DESIGN)_shift
VIEW_LIB := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LIBERTY_NAME_func)_$(CORNER_$(corner)).lib)
VIEW_LIB_MIN := $(VIEW_LIB:.lib=_min.lib)
VIEW_LIB_SHIFT := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LIBERTY_NAME_shift)_$(CORNER_$(corner)).lib)
VIEW_LIB_SHIFT_MIN := $(VIEW_LIB_SHIFT:.lib=_min.lib)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
# Committed beside their generators, as the sign-off configuration's rebuilt views
VIEWS_COMMITTED := $(VIEW_LEF) $(VIEW_LIB) $(VIEW_LIB_MIN) $(VIEW_LIB_SHIFT) $(VIEW_LIB_SHIFT_MIN) $(VIEW_SDC)

.PHONY: views views-update check-lef check-lef-selftest check-liberty check-liberty-selftest

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_NETLIST_PHYSICAL) $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_LIB_MIN) \
  $(VIEW_LIB_SHIFT) $(VIEW_LIB_SHIFT_MIN) $(VIEW_SDC)
	@ls -lL $^

# The small views into views/, where the sign-off command compares them with a rebuild
views-update: $(VIEWS_COMMITTED)
	mkdir -p views
	cp $^ views/

$(VIEWS) $(VIEWS_WORK):
	mkdir -p $$(readlink -m $@)

# The views read the final layout as it stands and never start the flow (make gds builds it).
# They rerun when its content changes.
$(VIEWS_WORK)/layout.stamp: FORCE | $(VIEWS_WORK)
	@flow/stamp.sh $@ $(B)/final.odb $(B)/final.def $(B)/final.gds $(B)/final.v

# GDS and the netlist with physical-only cells are the final layout's own files, linked,
# so that they are current whenever the layout is
$(VIEW_GDS): | $(VIEWS_WORK)/layout.stamp
	ln -sf ../final.gds $@

$(VIEW_NETLIST_PHYSICAL): | $(VIEWS_WORK)/layout.stamp
	ln -sf ../final.v $@

$(VIEW_NETLIST): $(VIEWS_WORK)/layout.stamp flow/views_netlist.tcl flow/settings.tcl
	LAYOUT=$(B)/final.odb NETLIST_OUT=$@ $(OPENROAD) flow/views_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	@grep -E "^Netlist" $(VIEWS_WORK)/netlist.log

$(VIEW_LEF): $(VIEWS_WORK)/layout.stamp flow/views_abstract.tcl flow/settings.tcl
	LAYOUT=$(B)/final.odb LEF_OUT=$@ $(OPENROAD) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@grep -E "^Abstract" $(VIEWS_WORK)/abstract.log

# One extraction, scaled to each corner
$(VIEW_SPEF) &: $(VIEWS_WORK)/layout.stamp flow/views_extract.tcl flow/extraction.tcl flow/settings.tcl
	LAYOUT=$(B)/final.odb SPEF_PREFIX=$(VIEWS)/$(DESIGN) $(OPENROAD) flow/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }

# Liberty, one session a mode and corner: the drivers' edges at the ports, then the model.
# The edges depend on the driver and the port's wiring alone, so both modes take one file.
define corner_ports
$(VIEWS_WORK)/ports_$(1).tcl: $(VIEWS_WORK)/layout.stamp $(VIEWS)/$(DESIGN)_$(1).spef flow/views_ports.tcl $(VIEW_COMMON)
	CORNER=$(1) LAYOUT=$(B)/final.odb SPEF=$(VIEWS)/$(DESIGN)_$(1).spef PORT_SLEWS=$$@ \
	  $(OPENROAD) flow/views_ports.tcl > $(VIEWS_WORK)/ports_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/ports_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_ports,$(corner))))

define mode_liberty
$(VIEWS)/$(LIBERTY_NAME_$(1))_$(CORNER_$(2)).lib $(VIEWS)/$(LIBERTY_NAME_$(1))_$(CORNER_$(2))_min.lib &: $(VIEWS_WORK)/ports_$(2).tcl flow/views_liberty.tcl flow/liberty_margins.py
	MODE=$(1) CORNER=$(2) LAYOUT=$(B)/final.odb SPEF=$(VIEWS)/$(DESIGN)_$(2).spef PORT_SLEWS=$(VIEWS_WORK)/ports_$(2).tcl \
	  MODEL_RAW=$(VIEWS_WORK)/model_$(1)_$(2).lib MARGINS=$(VIEWS_WORK)/measured_$(1)_$(2).tsv \
	  $(OPENROAD) flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_$(1)_$(2).log; exit 1; }
	python3 flow/liberty_margins.py $(VIEWS_WORK)/model_$(1)_$(2).lib $(VIEWS_WORK)/measured_$(1)_$(2).tsv \
	  $(VIEWS)/$(LIBERTY_NAME_$(1))_$(CORNER_$(2)).lib $(VIEWS)/$(LIBERTY_NAME_$(1))_$(CORNER_$(2))_min.lib \
	  $(1) $(CORNER_$(2)) $(SRAM_CORNER_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_liberty,$(mode),$(corner)))))

# Plain SDC per mode and corner, with the budgets as numbers on the routed block's clock tree
define mode_sdc
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(VIEWS_WORK)/layout.stamp $(VIEWS)/$(DESIGN)_$(2).spef flow/views_sdc.tcl $(VIEW_COMMON)
	MODE=$(1) CORNER=$(2) LAYOUT=$(B)/final.odb SPEF=$(VIEWS)/$(DESIGN)_$(2).spef SDC_OUT=$$@ \
	  $(OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$(1)_$(2).log; exit 1; }
	@grep -E "^SDC" $(VIEWS_WORK)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_sdc,$(mode),$(corner)))))

# LEF pins against the GDS pin shapes and labels
CHECK_LEF = $(KLAYOUT) -r flow/check_lef.py -rd gds_file=$(VIEW_GDS) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
  -rd design_name=$(DESIGN) -rd obstruction_layers="$(OBSTRUCTION_LAYERS)"

check-lef: $(VIEW_LEF) $(VIEW_GDS) flow/check_lef.py
	$(CHECK_LEF) -rd lef_file=$(VIEW_LEF)

# The check must fail on an abstract with one pin moved and on one with a pin renamed
LEF_CASES := lef_pin_moved lef_pin_renamed

check-lef-selftest: $(VIEW_LEF) $(VIEW_GDS) flow/check_lef.py
	@for case in $(LEF_CASES); do \
	  sed -f tests/cases/$$case.sed $(VIEW_LEF) > $(VIEWS_WORK)/$$case.lef; \
	  if cmp -s $(VIEW_LEF) $(VIEWS_WORK)/$$case.lef; then echo "check-lef-selftest: $$case changed nothing"; exit 1; fi; \
	  ! $(CHECK_LEF) -rd lef_file=$(VIEWS_WORK)/$$case.lef > $(VIEWS_WORK)/$$case.log 2>&1 || { echo "check-lef-selftest: $$case passed"; cat $(VIEWS_WORK)/$$case.log; exit 1; }; \
	  while read -r pattern; do \
	    grep -Eq "$$pattern" $(VIEWS_WORK)/$$case.log || { echo "check-lef-selftest: no line matches '$$pattern'"; cat $(VIEWS_WORK)/$$case.log; exit 1; }; \
	  done < tests/cases/$$case.expected; \
	  echo "check-lef-selftest: $$case was caught"; \
	done

# The Liberty models against flat timing of the routed block, in both modes at the slow and fast corners
LIBERTY_CHECK_CORNERS := slow fast
LIBERTY_CHECK := $(VIEWS_WORK)/liberty_check
LIBERTY_CHECK_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(mode)_$(corner)))

define liberty_check_flat
$(LIBERTY_CHECK)/flat_$(1)_$(2).tsv: $(VIEWS_WORK)/layout.stamp $(VIEWS)/$(DESIGN)_$(2).spef flow/check_liberty.tcl $(VIEW_COMMON)
	mkdir -p $(LIBERTY_CHECK)
	STAGE=flat MODE=$(1) CORNER=$(2) CHECK_DIR=$(LIBERTY_CHECK) LAYOUT=$(B)/final.odb SPEF=$(VIEWS)/$(DESIGN)_$(2).spef \
	  $(OPENROAD) flow/check_liberty.tcl > $(LIBERTY_CHECK)/flat_$(1)_$(2).log 2>&1 || { tail -20 $(LIBERTY_CHECK)/flat_$(1)_$(2).log; exit 1; }
	@grep -E "^(Reference pin|Wrapper|Flat)" $(LIBERTY_CHECK)/flat_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(eval $(call liberty_check_flat,$(mode),$(corner)))))

# Model stage: MODE, CORNER, MODEL and MODEL_MIN name the mode, the corner and the models to time
LIBERTY_MODEL = STAGE=model CHECK_DIR=$(LIBERTY_CHECK) ABSTRACT=$(VIEW_LEF) $(OPENROAD) flow/check_liberty.tcl

check-liberty: $(VIEW_LEF) $(VIEW_LIB) $(VIEW_LIB_MIN) $(VIEW_LIB_SHIFT) $(VIEW_LIB_SHIFT_MIN) \
  $(foreach run,$(LIBERTY_CHECK_RUNS),$(LIBERTY_CHECK)/flat_$(run).tsv)
	@status=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(LIBERTY_CHECK_CORNERS), \
	  MODE=$(mode) CORNER=$(corner) MODEL=$(VIEWS)/$(LIBERTY_NAME_$(mode))_$(CORNER_$(corner)).lib \
	    MODEL_MIN=$(VIEWS)/$(LIBERTY_NAME_$(mode))_$(CORNER_$(corner))_min.lib \
	    $(LIBERTY_MODEL) > $(LIBERTY_CHECK)/model_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|Liberty check|Not compared)" $(LIBERTY_CHECK)/model_$(mode)_$(corner).log || { tail -20 $(LIBERTY_CHECK)/model_$(mode)_$(corner).log; status=1; };)) \
	exit $$status

# One bad model: the slow views of mode $(1) edited by tests/cases/$(3).py with arguments $(4),
# timed as case $(2)
define liberty_case
python3 tests/cases/$(3).py $(VIEWS)/$(LIBERTY_NAME_$(1))_$(CORNER_slow).lib $(4) $(LIBERTY_CHECK)/$(2).lib
python3 tests/cases/$(3).py $(VIEWS)/$(LIBERTY_NAME_$(1))_$(CORNER_slow)_min.lib $(4) $(LIBERTY_CHECK)/$(2)_min.lib
! MODE=$(1) CORNER=slow MODEL=$(LIBERTY_CHECK)/$(2).lib MODEL_MIN=$(LIBERTY_CHECK)/$(2)_min.lib $(LIBERTY_MODEL) \
  > $(LIBERTY_CHECK)/$(2).log 2>&1 || { echo "check-liberty-selftest: $(2) passed"; cat $(LIBERTY_CHECK)/$(2).log; exit 1; }
@while read -r pattern; do \
  grep -Eq "$$pattern" $(LIBERTY_CHECK)/$(2).log || { echo "check-liberty-selftest: no line matches '$$pattern'"; cat $(LIBERTY_CHECK)/$(2).log; exit 1; }; \
done < tests/cases/$(2).expected
@echo "check-liberty-selftest: $(2) was caught"
endef

# The check must fail on a slow functional model that has lost the setup arc of rec_ready,
# on a slow shift model that has lost that of scan_in[0], and on one that asks 50 ps more
# setup of scan_in[3] while the worst slack of its port group stays the same
check-liberty-selftest: $(VIEW_LEF) $(VIEW_LIB) $(VIEW_LIB_MIN) $(VIEW_LIB_SHIFT) $(VIEW_LIB_SHIFT_MIN) \
  $(LIBERTY_CHECK)/flat_func_slow.tsv $(LIBERTY_CHECK)/flat_shift_slow.tsv \
  tests/cases/liberty_dropped_arc.py tests/cases/liberty_moved_check.py
	$(call liberty_case,func,liberty_dropped_arc,liberty_dropped_arc,rec_ready)
	$(call liberty_case,shift,liberty_shift_dropped_arc,liberty_dropped_arc,'scan_in[0]')
	$(call liberty_case,shift,liberty_shift_moved_check,liberty_moved_check,'scan_in[3]' 0.050)
