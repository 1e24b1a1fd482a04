# Congestion map of the global route, from the database that the route stage writes
# right after global routing; included by the Makefile, which defines B, OPENROAD and NUM_THREADS
PYTHON_EXE ?= python3

.PHONY: congestion-map
congestion-map: $(B)/congestion.png

# The outlines of the die and the macros are written beside the CSV for the picture
$(B)/congestion.csv: $(B)/grt.odb flow/congestion_map.tcl flow/settings.tcl
	LAYOUT=$(B)/grt.odb CSV=$@ OUTLINES=$(B)/congestion_outlines.csv $(OPENROAD) flow/congestion_map.tcl > $(B)/congestion.log 2>&1 || { tail -30 $(B)/congestion.log; exit 1; }
	@grep -E "^Congestion" $(B)/congestion.log

$(B)/congestion.png: $(B)/congestion.csv flow/congestion_image.py
	$(PYTHON_EXE) flow/congestion_image.py $< $(B)/congestion_outlines.csv $@
