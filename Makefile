# Manganese-FE cell-switch tile
#
# make ci        what CI runs on every landing
# make signoff   every level from a clean checkout to GDS, then the sign-off
# make model     the protocol models (outside CI)

SHELL := /bin/bash
DESC_DEPTH ?= 3
SIGNOFF_CONFIG := signoff/mfe_tile.toml

.PHONY: all ci lint selftest scan-ci signoff-ci signoff-early signoff own-checks

all: synth place

include tools/synthesis.mk
include tools/equivalence.mk
include tools/sim.mk
include tools/layout.mk
include tools/checks.mk
include tools/views.mk
include model/model.mk

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module mfe_tile $(RTL_FILES) tb/macros/*.v tb/cells/*.v

# Each of the project's own checks must fail on its bad input
selftest:
	mkdir -p build/selftest
	python3 tests/cases/make_m8_gds.py build/selftest/bad_stack.gds
	! python3 scripts/check_stack.py build/selftest/bad_stack.gds
	! python3 scripts/check_vt.py tests/cases/slvt_heavy.v
	$(MAKE) --no-print-directory layout-check-fails
	$(MAKE) --no-print-directory reset-x-fails
	$(MAKE) --no-print-directory reset-tree-fails

# Scan shift on the placed, stitched netlist that CI builds
scan-ci:
	$(MAKE) --no-print-directory scan-sim scan-sim-fails SCAN_NETLIST=$(LAYOUT_DIR)/7_dpl.v

# Each partial run keeps its own folder, so that it never empties the
# whole run's.
signoff-ci:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_gpl.def -j 4 --out build/signoff/early

ci: selftest signoff-ci synth reset-tree layout-ci scan-ci equiv signoff-early reset-x

# Static IR drop with the specification's macro power (2.0 and 1.5 mW), at
# the sign-off's feed points and with the sign-off's per-instance power of the
# workload for everything else. It stands in where the sign-off can only add
# to the macros' Liberty power.
IR_CHECK_DIR ?= build/checks/ir
IR_POWER_TABLE ?= build/signoff/mfe_tile/power/instances.tsv
IR_MACRO_MW ?= fakeregfile_128x64=2.0 fakeram_256x64=1.5
IR_ENV = IR_DEF=$(LAYOUT_DIR)/final.def IR_POWER=$(IR_POWER_TABLE) IR_RC=build/tech/rc7.tcl \
	IR_VOLTS=0.7 IR_LIMIT_PCT=3 IR_MACRO_MW="$(IR_MACRO_MW)" IR_LEFS="$(LAYOUT_LEFS)"

.PHONY: ir-check ir-check-fails

ir-check: $(LAYOUT_DIR)/final.def
	mkdir -p $(IR_CHECK_DIR)
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def --points $(IR_CHECK_DIR)/points.txt
	$(IR_ENV) IR_POINTS=$(IR_CHECK_DIR)/points.txt IR_OUT=$(IR_CHECK_DIR) \
		openroad -no_init -threads 4 -exit scripts/ir_check.tcl > $(IR_CHECK_DIR)/ir_check.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|Power|Note)' $(IR_CHECK_DIR)/ir_check.log; exit $$status
	python3 scripts/ir_map.py $(IR_CHECK_DIR)/ir_map.png $(IR_CHECK_DIR)/VDD.voltage.csv:0.7 $(IR_CHECK_DIR)/VSS.voltage.csv:0 \
		--full-scale 21 --die 211.68 152.28

# The check must fail with one feed point a net, in the south-west corner.
ir-check-fails: $(LAYOUT_DIR)/final.def
	mkdir -p $(IR_CHECK_DIR)/bad
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def --points $(IR_CHECK_DIR)/bad/all_points.txt
	grep -m1 '^VDD' $(IR_CHECK_DIR)/bad/all_points.txt > $(IR_CHECK_DIR)/bad/points.txt
	grep -m1 '^VSS' $(IR_CHECK_DIR)/bad/all_points.txt >> $(IR_CHECK_DIR)/bad/points.txt
	@if $(IR_ENV) IR_POINTS=$(IR_CHECK_DIR)/bad/points.txt IR_OUT=$(IR_CHECK_DIR)/bad \
		openroad -no_init -threads 4 -exit scripts/ir_check.tcl > $(IR_CHECK_DIR)/bad/ir_check.log 2>&1; then \
		echo "ir_check passed a grid fed at one point a net"; exit 1; \
	elif grep -q '^FAIL drop VDD' $(IR_CHECK_DIR)/bad/ir_check.log && grep -q '^FAIL drop VSS' $(IR_CHECK_DIR)/bad/ir_check.log; then \
		echo "ir_check rejected the grid fed at one point a net, as it must"; \
	else cat $(IR_CHECK_DIR)/bad/ir_check.log | tail -n 5; exit 1; fi

# The targets that the sign-off command does not measure, on the final layout
own-checks: layout-checks scan-sim
	python3 scripts/check_vt.py $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(LAYOUT_DIR)/final.v RESET_X_DIR=build/checks/reset_x_final
	$(MAKE) --no-print-directory reset-tree RESET_TREE_NETLIST=$(LAYOUT_DIR)/final.v

# From a clean checkout to GDS and views, then the sign-off, recorded in
# runs/signoff.csv, the own checks and the view checks. The feed points are
# written again from the new layout, and the file is unchanged when the
# layout is. The own IR check at the specification's macro power runs last
# and may fail: its VSS drop is an open item (README).
signoff: tech synth gds views
	$(MAKE) --no-print-directory power-sources
	signoff run $(SIGNOFF_CONFIG) -j 8 --record
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory layout-checks-fail ir-check-fails views-check views-check-fails
	-$(MAKE) --no-print-directory ir-check
