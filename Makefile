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

signoff-ci:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_gpl.def

ci: selftest signoff-ci synth reset-tree layout-ci scan-ci equiv signoff-early reset-x

# The targets that the sign-off command does not measure, on the final layout
own-checks: layout-checks scan-sim
	python3 scripts/check_vt.py $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(LAYOUT_DIR)/final.v RESET_X_DIR=build/checks/reset_x_final
	$(MAKE) --no-print-directory reset-tree RESET_TREE_NETLIST=$(LAYOUT_DIR)/final.v

# From a clean checkout to GDS and views, then the sign-off and the own checks
signoff: tech synth gds views
	signoff run $(SIGNOFF_CONFIG) -j 8
	$(MAKE) --no-print-directory own-checks
