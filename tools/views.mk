# Hand-off views from the routed tile: GDS, LEF abstract, netlist, constraints,
# the stack script, and a Liberty model and SPEF for each corner

VIEW_DIR ?= build/views
VIEW_CORNERS := ss tt ff

.PHONY: views

# Each corner's model is written by laypnr in a session of its own.
views: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(LAYOUT_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) \
	    laypnr -threads $(LAYOUT_THREADS) -exit flow/views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	  test -s $(VIEW_DIR)/mfe_tile.$$corner.lib || { echo "no model for $$corner"; exit 1; }; \
	done
	cp $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/mfe_tile.gds
	cp $(LAYOUT_DIR)/mfe_tile.lef $(VIEW_DIR)/mfe_tile.lef
	cp $(LAYOUT_DIR)/final.v $(VIEW_DIR)/mfe_tile.v
	cp constraints/mfe_tile.func.sdc constraints/mfe_tile.shift.sdc scripts/make_tech7.py $(VIEW_DIR)/
	ls -l $(VIEW_DIR)
