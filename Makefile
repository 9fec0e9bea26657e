# Manganese-FE cell-switch tile
#
# make ci        what CI runs on every landing
# make signoff   every level from a clean checkout to GDS, then the sign-off
# make model     the protocol models (outside CI)

SHELL := /bin/bash
DESC_DEPTH ?= 3
SIGNOFF_CONFIG := signoff/mfe_tile.toml

.PHONY: all ci lint selftest signoff-ci signoff-early signoff own-checks

all: synth place

include tools/synthesis.mk
include tools/equivalence.mk
include tools/sim.mk
include tools/layout.mk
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

signoff-ci:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_gpl.def

ci: selftest signoff-ci synth layout-ci equiv signoff-early
