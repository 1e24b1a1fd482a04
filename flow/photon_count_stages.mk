# Stages of the ECO's build folder, read by the Makefile in place of release 1.1's: the
# patched copy's synthesis, the netlist edit and the layout ECO on release 1.1's database
override DESIGN_JSON := $(B)/src/design.json
START := build/$(DESIGN)

# Own checks of the ECO layout
FLOORPLAN_LAYOUT := $(B)/final.odb
FLOORPLAN_DEF := $(B)/final.def
XCHECK_ROOT := $(B)/src
