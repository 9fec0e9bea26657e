# Synthesis with gatesyn

DESC_DEPTH ?= 3
SYNTH_THREADS ?= 4
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/mfe_tile.func.sdc

# RTL files of design.json (testbench models left out), else rtl/ with the top last
RTL_FILES ?= $(or $(shell test -f design.json && python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))'),\
	$(filter-out rtl/mfe_tile.sv,$(sort $(wildcard rtl/*.sv))) rtl/mfe_tile.sv)

TECH_FILES := build/tech/tech7.lef build/tech/rc7.tcl build/tech/tracks7.tcl build/tech/layers7.map build/tech/tech7.lyt

.PHONY: tech synth

tech: $(TECH_FILES)

$(TECH_FILES) &: scripts/make_tech7.py
	python3 scripts/make_tech7.py build/tech

# Runs every time, so that a new DESC_DEPTH is never mistaken for an old netlist.
synth: $(TECH_FILES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synthesis.tcl $(DESC_DEPTH) $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	echo "mfe_tile, DESC_DEPTH $(DESC_DEPTH)" > $(SYNTH_DIR)/mfe_tile.cells.txt
	awk -f tools/cell_counts.awk $(SYNTH_DIR)/mfe_tile.counts >> $(SYNTH_DIR)/mfe_tile.cells.txt
	grep -E '^(worst slack|total negative slack)' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/mfe_tile.cells.txt
	cat $(SYNTH_DIR)/mfe_tile.cells.txt
