# Stages of the ECO's build folder, read by the Makefile in place of release 1.1's: the
# patched copy's synthesis, the netlist edit and the layout ECO on release 1.1's database
override DESIGN_JSON := $(B)/src/design.json
START := build/$(DESIGN)

# Own checks of the ECO layout
FLOORPLAN_LAYOUT := $(B)/final.odb
FLOORPLAN_DEF := $(B)/final.def
XCHECK_ROOT := $(B)/src

# Netlist edit: the registers whose next state changed, their cones from the patched
# netlist, and the sweep of the gates that the change leaves dead
$(B)/netlist.stamp: STAGE_INPUTS = $(START)/eco.odb $(START)/synth.v $(B)/synth.v flow/eco_cones.py flow/eco_netlist.tcl flow/views_netlist.tcl
$(B)/netlist.stamp: $(B)/synth.v

$(B)/netlist/netlist.odb: $(B)/netlist.stamp
	LAYOUT=$(START)/eco.odb NETLIST_OUT=$(B)/start.v $(OPENROAD) flow/views_netlist.tcl > $(B)/start_netlist.log 2>&1 || { tail -20 $(B)/start_netlist.log; exit 1; }
	python3 flow/eco_cones.py --release $(START)/synth.v --patched $(B)/synth.v --start $(B)/start.v --out $(B)/cones > $(B)/cones.log 2>&1 || { tail -30 $(B)/cones.log; exit 1; }
	ECO_START=$(START)/eco.odb ECO_DELTA=$(B)/cones/eco_delta.txt ECO_OUT=$(B)/netlist $(OPENROAD) flow/eco_netlist.tcl > $(B)/netlist.log 2>&1 || { tail -30 $(B)/netlist.log; exit 1; }
	@cat $(B)/cones/eco_summary.txt

# PHOTONS saturation, from a count preloaded in simulation, in the patched copy
photons-saturation: $(DESIGN_JSON) | $(B)
	DESIGN_JSON=design.json tests/photons_saturation.sh $(B)/src $(B)/photons

# The bench must fail on a copy whose count wraps instead of saturating
photons-saturation-selftest: $(DESIGN_JSON) | $(B)
	rm -rf $(B)/photons_no_saturation && mkdir -p $(B)/photons_no_saturation
	cp -r $(B)/src/rtl $(B)/src/tb $(B)/photons_no_saturation/
	patch -s -p1 -d $(B)/photons_no_saturation < tests/cases/photons_no_saturation.patch
	! DESIGN_JSON=design.json tests/photons_saturation.sh $(B)/photons_no_saturation $(B)/photons_no_saturation/work > $(B)/photons_no_saturation.log 2>&1
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(B)/photons_no_saturation.log || { echo "photons-saturation-selftest: no line matches '$$pattern'"; cat $(B)/photons_no_saturation.log; exit 1; }; \
	done < tests/cases/photons_no_saturation.expected
	@echo "photons-saturation-selftest: the wrapping count was caught"

# Layout ECO: placement of the new cells beside their cones, scan, clock leaves, routing,
# repair rounds each routed and extracted, and fill
SCAN_LOG := $(B)/eco.log
$(B)/eco.stamp: STAGE_INPUTS = $(B)/netlist/netlist.odb $(START)/eco.odb flow/eco_photon_count.tcl flow/eco_photon_round.tcl flow/eco_photon_common.tcl flow/extract.tcl \
  flow/extraction.tcl flow/clock_query.tcl flow/clock_balance.tcl $(COMMON)
$(B)/eco.stamp: $(B)/netlist/netlist.odb

$(B)/final.odb: $(B)/eco.stamp
	ECO_EDITED=$(B)/netlist/netlist.odb ECO_START=$(START)/eco.odb ECO_START_SPEF=$(START)/eco \
	  $(OPENROAD) flow/eco_photon_count.tcl > $(B)/eco.log 2>&1 || { tail -30 $(B)/eco.log; exit 1; }
	@grep -E "^(ECO step|ECO check|ECO result|Clock check)" $(B)/eco.log

$(B)/final.def: $(B)/final.odb
$(B)/final.v: $(B)/final.odb

# The sign-off configuration's [frozen] except list, from this ECO's list
.PHONY: photon-count-frozen
photon-count-frozen: $(B)/final.odb flow/frozen_except.py
	python3 flow/frozen_except.py $(B)/eco_pc_frozen_except.txt signoff/$(DESIGN)_photon_count.frozen.toml
