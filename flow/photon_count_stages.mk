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
