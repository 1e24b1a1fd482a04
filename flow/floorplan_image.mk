# Floorplan picture of the final layout for the README; included by the Makefile, which
# defines B and KLAYOUT
FLOORPLAN_OPENROAD := openroad -no_init -threads 4 -exit
RUN_NAME ?=

.PHONY: floorplan-image
floorplan-image: $(B)/floorplan.png

$(B)/unit_map.csv: $(B)/final.odb flow/unit_map.tcl flow/settings.tcl flow/clock_query.tcl flow/spare_lib.tcl
	LAYOUT=$(B)/final.odb UNIT_MAP=$@ $(FLOORPLAN_OPENROAD) flow/unit_map.tcl > $(B)/unit_map.log 2>&1 || { tail -30 $(B)/unit_map.log; exit 1; }
	@grep -E "^Floorplan" $(B)/unit_map.log

$(B)/floorplan.png: $(B)/unit_map.csv flow/floorplan_image.py
	$(KLAYOUT) -r flow/floorplan_image.py -rd unit_map=$< -rd png_file=$@ -rd width=800 -rd run=$(RUN_NAME)
