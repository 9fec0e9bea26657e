# Own checks in poppy: scan shift through every chain, and no unknown control
# output after reset. Each has a -fails target that must see it fail.

CHECKS_DIR ?= build/checks
CHECKS_THREADS := 4
CHECKS_TIMEOUT_S ?= 900
CHECKS_SEED ?= 1
CHECKS_POPPY = timeout $(CHECKS_TIMEOUT_S) poppy sim --timescale 1ns/1ps --seed $(CHECKS_SEED) \
	--threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

.PHONY: scan-sim scan-sim-fails reset-x reset-x-fails reset-tree reset-tree-fails

# Scan shift on the stitched netlist. The routed netlist is taken when the
# layout has one, with the chains that the clock tree stage stitched by leaf,
# else the netlist after repair with the chains stitched by location.
SCAN_LAYOUT_DIR ?= build/layout
SCAN_NETLIST ?= $(firstword $(wildcard $(SCAN_LAYOUT_DIR)/final.v) $(SCAN_LAYOUT_DIR)/9_repair.v)
SCAN_STITCH_LOG ?= $(if $(wildcard $(SCAN_LAYOUT_DIR)/final.v),$(SCAN_LAYOUT_DIR)/logs/10_cts.log,$(SCAN_LAYOUT_DIR)/logs/7_stitch.log)
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_OWN_MODELS := $(sort $(wildcard tb/cells/*.v))
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_BROKEN_DIR := $(CHECKS_DIR)/scan_broken

# chain table and cell models of $(SCAN_NETLIST)
define scan_prepare
	mkdir -p $(SCAN_DIR)
	test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) \
	  --output $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/chains.log; \
	  status=$$?; cat $(SCAN_DIR)/chains.log; exit $$status
	python3 scripts/cell_models.py $(SCAN_NETLIST) $(SCAN_DIR)/cells.v --kit $(SCAN_KIT_MODELS) \
	  --own $(SCAN_OWN_MODELS) --clock-gate tb/cells/ICGx2_ASAP7_75t_L.v
endef

# netlist, run folder: simulates with the chain table of $(SCAN_NETLIST)
define scan_run
	mkdir -p $(2)
	printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_OWN_MODELS) $(sort $(wildcard tb/macros/*.v)) \
	  $(1) tb/mfe_scan_tb.sv > $(2)/files.f
	start=$$(date +%s.%N); \
	$(CHECKS_POPPY) -f $(2)/files.f --top mfe_scan_tb -nospecify --cache $(2)/cache \
	  +chains=$(SCAN_DIR)/chains.txt > $(2)/run.log 2>&1; \
	echo "$$?" > $(2)/status; \
	printf "%.1f s\n" "$$(echo "$$(date +%s.%N) - $$start" | bc)" > $(2)/time
	grep -E '^chain|FAIL|ERROR|[Ee]rror' $(2)/run.log | head -n 40
	cat $(2)/time
endef

scan-sim:
	$(scan_prepare)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR))
	@if [ "$$(cat $(SCAN_DIR)/status)" = 0 ] && [ "$$(tail -n 1 $(SCAN_DIR)/run.log)" = "SCAN PASS" ]; then \
	  echo "scan-sim PASS on $(SCAN_NETLIST)"; \
	else \
	  echo "scan-sim FAIL on $(SCAN_NETLIST), see $(SCAN_DIR)/run.log"; exit 1; \
	fi

# One scan input of chain 5 moved past its flop: chain 5 alone must fail.
scan-sim-fails:
	$(scan_prepare)
	mkdir -p $(SCAN_BROKEN_DIR)
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_BROKEN_DIR)/mfe_tile.v --chain 5 --position 100
	$(call scan_run,$(SCAN_BROKEN_DIR)/mfe_tile.v,$(SCAN_BROKEN_DIR))
	@if [ "$$(cat $(SCAN_BROKEN_DIR)/status)" = 1 ] && grep -q "chain 5 does not shift" $(SCAN_BROKEN_DIR)/run.log \
	   && [ "$$(tail -n 1 $(SCAN_BROKEN_DIR)/run.log)" = "SCAN FAIL: 1 chains" ]; then \
	  echo "scan-sim-fails PASS: the broken chain was caught"; \
	else \
	  echo "scan-sim-fails FAIL: the broken chain was not caught as expected, see $(SCAN_BROKEN_DIR)/run.log"; exit 1; \
	fi

# Reset from an all-X start, on the RTL of the design description and on the
# synthesized netlist
RESET_X_NETLIST ?= build/synth/mfe_tile.v
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_BROKEN_DIR := $(CHECKS_DIR)/reset_x_broken
RESET_X_BENCH := $(sort $(wildcard tb/macros/*.v)) $(SCAN_OWN_MODELS) tb/mfe_reset_x_tb.sv
RESET_X_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# file list, run folder, options: leaves the exit status in the folder
define reset_x_run
	mkdir -p $(2)
	printf '%s\n' $(1) > $(2)/files.f
	start=$$(date +%s.%N); \
	$(CHECKS_POPPY) -f $(2)/files.f --top mfe_reset_x_tb $(3) --cache $(2)/cache > $(2)/run.log 2>&1; \
	echo "$$?" > $(2)/status; \
	printf "%.1f s\n" "$$(echo "$$(date +%s.%N) - $$start" | bc)" > $(2)/time
	grep -E 'unknown|cycles checked|FAIL|ERROR|[Ee]rror' $(2)/run.log | head -n 20
	cat $(2)/time
endef

# exit status 0 and a last line of RESET X PASS
reset_x_passed = [ "$$(cat $(1)/status)" = 0 ] && [ "$$(tail -n 1 $(1)/run.log)" = "RESET X PASS" ]

reset-x:
	test -f $(RESET_X_NETLIST) || { echo "no netlist $(RESET_X_NETLIST)"; exit 1; }
	$(call reset_x_run,$(RESET_X_RTL) $(RESET_X_BENCH),$(RESET_X_DIR)/rtl,)
	mkdir -p $(RESET_X_DIR)/netlist
	python3 scripts/cell_models.py $(RESET_X_NETLIST) $(RESET_X_DIR)/netlist/cells.v --kit $(SCAN_KIT_MODELS) \
	  --own $(SCAN_OWN_MODELS) --clock-gate tb/cells/ICGx2_ASAP7_75t_L.v
	$(call reset_x_run,$(RESET_X_DIR)/netlist/cells.v $(RESET_X_NETLIST) $(RESET_X_BENCH),$(RESET_X_DIR)/netlist,-nospecify)
	@failed=0; \
	for run in rtl netlist; do \
	  if $(call reset_x_passed,$(RESET_X_DIR)/$$run); then echo "reset-x PASS on the $$run"; \
	  else echo "reset-x FAIL on the $$run, see $(RESET_X_DIR)/$$run/run.log"; failed=1; fi; \
	done; \
	exit $$failed

# The ring node's state register without its reset must leave ring_out_valid unknown.
reset-x-fails:
	python3 tests/cases/drop_reset.py $(RESET_X_BROKEN_DIR)/rtl --module mfe_ring_node --register state
	$(call reset_x_run,$$(cat $(RESET_X_BROKEN_DIR)/rtl/files.f) $(RESET_X_BENCH),$(RESET_X_BROKEN_DIR))
	@if [ "$$(cat $(RESET_X_BROKEN_DIR)/status)" = 1 ] && grep -q "ring_out_valid unknown" $(RESET_X_BROKEN_DIR)/run.log \
	   && [ "$$(tail -n 1 $(RESET_X_BROKEN_DIR)/run.log)" = "RESET X FAIL" ]; then \
	  echo "reset-x-fails PASS: the missing reset was caught"; \
	else \
	  echo "reset-x-fails FAIL: the missing reset was not caught as expected, see $(RESET_X_BROKEN_DIR)/run.log"; exit 1; \
	fi

# Flops that a reset pin clears drive only the next flop of their own synchronizer
RESET_TREE_NETLIST ?= build/synth/mfe_tile.v
RESET_TREE_DIR := $(CHECKS_DIR)/reset_tree

# netlist, top, reset ports, log: leaves laypnr's exit status in the log's .status
define reset_tree_run
	mkdir -p $(RESET_TREE_DIR)
	test -f $(1) || { echo "no netlist $(1)"; exit 1; }
	$(LAYOUT_ENV) RESET_TREE_NETLIST=$(1) RESET_TREE_TOP=$(2) RESET_TREE_PORTS="$(3)" \
	  laypnr -threads $(CHECKS_THREADS) -exit tools/check_reset_tree.tcl > $(4) 2>&1; echo "$$?" > $(4).status
	grep -E '^RESET TREE|endpoints$$|reaches' $(4) | head -n 20
endef

reset-tree:
	$(call reset_tree_run,$(RESET_TREE_NETLIST),mfe_tile,core_rst_n ring_rst_n,$(RESET_TREE_DIR)/check.log)
	@if [ "$$(cat $(RESET_TREE_DIR)/check.log.status)" = 0 ] && grep -q '^RESET TREE PASS' $(RESET_TREE_DIR)/check.log; then \
	  echo "reset-tree PASS on $(RESET_TREE_NETLIST)"; \
	else \
	  echo "reset-tree FAIL on $(RESET_TREE_NETLIST), see $(RESET_TREE_DIR)/check.log"; exit 1; \
	fi

# A cleared flop that drives a logic flop through a gate must fail.
reset-tree-fails:
	$(call reset_tree_run,tests/cases/reset_tree_bad.v,reset_tree_bad,rst_n,$(RESET_TREE_DIR)/bad.log)
	@if [ "$$(cat $(RESET_TREE_DIR)/bad.log.status)" = 1 ] && grep -q 'u_sync.second_stage reaches u_logic.state/D' $(RESET_TREE_DIR)/bad.log \
	   && grep -q '^RESET TREE FAIL' $(RESET_TREE_DIR)/bad.log; then \
	  echo "reset-tree-fails PASS: the gated reset was caught"; \
	else \
	  echo "reset-tree-fails FAIL: the gated reset was not caught as expected, see $(RESET_TREE_DIR)/bad.log"; exit 1; \
	fi
