# Manganese-FE cell-switch tile
#
# make ci        what CI runs on every landing
# make signoff   from a clean checkout to GDS and views, then the whole
#                sign-off and every own check on the layout
# make model     the protocol models (outside CI)

SHELL := /bin/bash
DESC_DEPTH ?= 3
SIGNOFF_CONFIG := signoff/mfe_tile.toml

.PHONY: all ci lint selftest scan-ci signoff-ci signoff-early signoff own-checks release-signoff

all: synth place

include tools/synthesis.mk
include tools/equivalence.mk
include formal/equiv_points.mk
include formal/formal.mk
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
	$(MAKE) --no-print-directory scan-sim scan-sim-fails SCAN_NETLIST=$(LAYOUT_DIR)/8_dpl.v \
		SCAN_STITCH_LOG=$(LAYOUT_DIR)/logs/7_stitch.log

# Each partial run keeps its own folder, so that it never empties the
# whole run's.
signoff-ci:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_gpl.def -j 4 --out build/signoff/early

ci: selftest signoff-ci synth reset-tree layout-ci rail-ends-ci scan-ci equiv equiv-points-fails formal-mutants formal-mutants-fails signoff-early reset-x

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

# The own analysis against the sign-off's, node by node: the own check with
# the sign-off's instance power (each 256x64 macro at its Liberty power plus
# 1.5 mW, as the sign-off counts it) against the sign-off's voltages of the
# same layout, over the nodes that reach 14 mV at the specification's power.
# The amount by which it reads low is added to the ir-check figure.
IR_CORRELATE_DIR ?= build/checks/ir_correlate
IR_SIGNOFF_DIR ?= build/signoff/mfe_tile/ir
IR_SIGNOFF_MW ?= fakeram_256x64+=1.5

.PHONY: ir-correlate ir-correlate-fails

ir-correlate: $(LAYOUT_DIR)/final.def
	mkdir -p $(IR_CORRELATE_DIR)
	rm -f $(IR_CORRELATE_DIR)/*.voltage.csv
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def --points $(IR_CORRELATE_DIR)/points.txt
	$(IR_ENV) IR_MACRO_MW="$(IR_SIGNOFF_MW)" IR_POINTS=$(IR_CORRELATE_DIR)/points.txt IR_OUT=$(IR_CORRELATE_DIR) \
		openroad -no_init -threads 4 -exit scripts/ir_check.tcl > $(IR_CORRELATE_DIR)/ir_check.log 2>&1; \
		grep -E '^(PASS|FAIL|Power|Note)' $(IR_CORRELATE_DIR)/ir_check.log
	python3 scripts/ir_correlate.py --signoff $(IR_SIGNOFF_DIR) --own $(IR_CORRELATE_DIR) --spec $(IR_CHECK_DIR) \
		--out $(IR_CORRELATE_DIR)/amount.txt | tee $(IR_CORRELATE_DIR)/correlate.log

# The comparison must fail on an own analysis that reads M7 as ideal.
ir-correlate-fails: $(LAYOUT_DIR)/final.def
	mkdir -p $(IR_CORRELATE_DIR)/bad
	rm -f $(IR_CORRELATE_DIR)/bad/*.voltage.csv
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def --points $(IR_CORRELATE_DIR)/bad/points.txt
	$(IR_ENV) IR_MACRO_MW="$(IR_SIGNOFF_MW)" IR_IDEAL_LAYERS=M7 IR_POINTS=$(IR_CORRELATE_DIR)/bad/points.txt \
		IR_OUT=$(IR_CORRELATE_DIR)/bad openroad -no_init -threads 4 -exit scripts/ir_check.tcl \
		> $(IR_CORRELATE_DIR)/bad/ir_check.log 2>&1; test -s $(IR_CORRELATE_DIR)/bad/VSS.voltage.csv
	@if python3 scripts/ir_correlate.py --signoff $(IR_SIGNOFF_DIR) --own $(IR_CORRELATE_DIR)/bad --spec $(IR_CHECK_DIR) \
		> $(IR_CORRELATE_DIR)/bad/correlate.log; then \
		echo "ir-correlate passed an analysis with ideal M7"; exit 1; \
	elif grep -q '^FAIL worst VDD' $(IR_CORRELATE_DIR)/bad/correlate.log && grep -q '^FAIL worst VSS' $(IR_CORRELATE_DIR)/bad/correlate.log; then \
		echo "ir-correlate rejected the analysis with ideal M7, as it must"; \
	else tail -n 5 $(IR_CORRELATE_DIR)/bad/correlate.log; exit 1; fi

# M1 rail ends: a stack of the rail's net within 1 um of each end at a macro's
# back and at the core's west and east edges, none at a pin side, no clock or
# high-drive cell on the last 3 um of a pin-side rail, and no rail longer
# than 12 um between stacks. A layout without a clock tree is checked for the
# stacks alone.
RAIL_END_DEF ?= $(LAYOUT_DIR)/final.def
RAIL_END_OPTIONS ?=
RAIL_END_DIR ?= build/checks/rail_ends
RAIL_END_LEFS = --tech-lef build/tech/tech7.lef \
	--cell-lef $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	--cell-lef $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	--macro-lef $(LAYOUT_PLATFORM)/lef/fakeregfile_128x64.lef \
	--macro-lef $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef

# The allocator alone behind modelled links, lookup and credits, at every
# descriptor depth: one input late or paused by 33 to 64 cycles, two inputs
# paused, and one input late or paused by 65 to 96 cycles (six cells,
# the reach given in the specification), under random permutation
# workloads. Every trial must keep every output busy in every cell time.
ALLOC_BENCH_DIR ?= build/allocator_bench
ALLOC_BENCH_RTL ?= rtl/mfe_allocator.sv
ALLOC_BENCH_FILES = rtl/mfe_desc_queue.sv rtl/mfe_request_select.sv rtl/mfe_round_robin.sv tb/mfe_allocator_bench.sv
ALLOC_BENCH_DEPTHS ?= 3 4 5 6 7 8
ALLOC_SWEEP = python3 scripts/allocator_sweep.py --threads 8

# Each folder gets its file list, and a first trial fills the compile cache
# before the trials run side by side.
alloc_bench_prepare = mkdir -p $(1) && printf '%s\n' $(3) $(ALLOC_BENCH_FILES) > $(1)/files.f \
	&& { $(call alloc_bench_command,$(1),$(2)) > $(1)/first.log 2>&1 || { tail -n 20 $(1)/first.log; exit 1; }; }

.PHONY: allocator-sweep allocator-sweep-fails

allocator-sweep:
	@failed=0; \
	for depth in $(ALLOC_BENCH_DEPTHS); do \
	  dir=$(ALLOC_BENCH_DIR)/depth$$depth; \
	  $(call alloc_bench_prepare,$$dir,$$depth,$(ALLOC_BENCH_RTL)); \
	  echo "DESC_DEPTH $$depth"; \
	  $(ALLOC_SWEEP) --sim "$(call alloc_bench_command,$$dir,$$depth)" --mode late --lag 33 64 --trials 300 --seed $$depth | tail -n 1 || failed=1; \
	  $(ALLOC_SWEEP) --sim "$(call alloc_bench_command,$$dir,$$depth)" --mode pause --lag 33 64 --trials 300 --seed $$depth | tail -n 1 || failed=1; \
	  $(ALLOC_SWEEP) --sim "$(call alloc_bench_command,$$dir,$$depth)" --mode two --lag 33 64 --trials 100 --seed $$depth | tail -n 1 || failed=1; \
	  $(ALLOC_SWEEP) --sim "$(call alloc_bench_command,$$dir,$$depth)" --mode late --lag 65 96 --trials 300 --seed $$depth | tail -n 1 || failed=1; \
	  $(ALLOC_SWEEP) --sim "$(call alloc_bench_command,$$dir,$$depth)" --mode pause --lag 65 96 --trials 300 --seed $$depth | tail -n 1 || failed=1; \
	done; \
	exit $$failed

# A copy whose left-out inputs keep their count at zero, as in release 2.3,
# must fall short
allocator-sweep-fails:
	mkdir -p $(ALLOC_BENCH_DIR)/held
	python3 tests/cases/allocator_held_count.py $(ALLOC_BENCH_DIR)/held/mfe_allocator.sv
	@$(call alloc_bench_prepare,$(ALLOC_BENCH_DIR)/held,4,$(ALLOC_BENCH_DIR)/held/mfe_allocator.sv)
	@$(ALLOC_SWEEP) --sim "$(call alloc_bench_command,$(ALLOC_BENCH_DIR)/held,4)" --mode late --lag 33 64 --trials 50 > $(ALLOC_BENCH_DIR)/held/sweep.log; \
	status=$$?; tail -n 1 $(ALLOC_BENCH_DIR)/held/sweep.log; \
	if [ $$status -eq 1 ]; then echo "allocator-sweep rejected the held count, as it must"; \
	else echo "allocator-sweep did not reject the held count (exit $$status)"; exit 1; fi

.PHONY: rail-ends rail-ends-fails rail-ends-ci

rail-ends:
	python3 scripts/check_rail_ends.py $(RAIL_END_OPTIONS) $(RAIL_END_LEFS) $(RAIL_END_DEF)

# A copy without one back-side stack, and with a clock gate moved onto a pin
# side, must fail for exactly those faults beside any the layout has.
rail-ends-fails:
	mkdir -p $(RAIL_END_DIR)
	python3 tests/cases/rail_end_bad.py $(if $(RAIL_END_OPTIONS),--stack-only) $(RAIL_END_LEFS) \
		$(RAIL_END_DEF) $(RAIL_END_DIR)/bad.def > $(RAIL_END_DIR)/bad.expect
	-python3 scripts/check_rail_ends.py --all $(RAIL_END_OPTIONS) $(RAIL_END_LEFS) $(RAIL_END_DEF) > $(RAIL_END_DIR)/good.log
	@if python3 scripts/check_rail_ends.py --all $(RAIL_END_OPTIONS) $(RAIL_END_LEFS) $(RAIL_END_DIR)/bad.def \
		> $(RAIL_END_DIR)/bad.log; then echo "check_rail_ends passed a broken layout"; exit 1; fi
	@good=$$(sed -n 's/^rail-ends FAIL: //p' $(RAIL_END_DIR)/good.log); \
	bad=$$(sed -n 's/^rail-ends FAIL: //p' $(RAIL_END_DIR)/bad.log); \
	faults=$$(grep -c . $(RAIL_END_DIR)/bad.expect); \
	named=$$(grep -cFf $(RAIL_END_DIR)/bad.expect $(RAIL_END_DIR)/bad.log); \
	if [ "$$faults" -ge 1 ] && [ "$$bad" = "$$(( $${good:-0} + faults ))" ] && [ "$$named" = "$$faults" ] \
		&& ! grep -q '^FAIL input' $(RAIL_END_DIR)/bad.log; then \
		echo "check_rail_ends rejected the broken layout for its $$faults faults, as it must"; \
	else echo "check_rail_ends rejected the broken layout, but not for its faults ($$good before, $$bad after, $$named of $$faults named)"; \
		exit 1; fi

# CI's layout stops before the clock tree.
rail-ends-ci: $(LAYOUT_DIR)/8_dpl.odb
	$(MAKE) --no-print-directory rail-ends rail-ends-fails RAIL_END_DEF=$(LAYOUT_DIR)/8_dpl.def RAIL_END_OPTIONS=--rule1-only

# The kit's DRC deck on windows along every macro halo edge and the core's
# west and east edges, where the sign-off's sampled deck may not look. A
# window class fails on a rule that the same windows of a reference layout
# never break, such as release 1.0 rebuilt from its commit into a folder of
# its own: DRC_WINDOWS_REFERENCE=DIR with final.def and final.gds.
DRC_WINDOWS_DIR ?= build/drcwin
DRC_WINDOWS = python3 scripts/drc_windows.py --out $(DRC_WINDOWS_DIR) \
	--reference-def $(DRC_WINDOWS_REFERENCE)/final.def --reference-gds $(DRC_WINDOWS_REFERENCE)/final.gds

.PHONY: drc-windows drc-windows-fails

drc-windows:
	@test -n "$(DRC_WINDOWS_REFERENCE)" || { echo "drc-windows: give DRC_WINDOWS_REFERENCE"; exit 1; }
	$(DRC_WINDOWS) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

# An M5 piece 0.02 um from a rail-end stack pad at one macro back must fail
# for M5.S.1 at that place, and for nothing else in its window.
drc-windows-fails:
	@test -n "$(DRC_WINDOWS_REFERENCE)" || { echo "drc-windows-fails: give DRC_WINDOWS_REFERENCE"; exit 1; }
	mkdir -p $(DRC_WINDOWS_DIR)/bad
	python3 tests/cases/drc_window_bad.py $(LAYOUT_DIR)/final.gds $(DRC_WINDOWS_DIR)/bad/bad.gds > $(DRC_WINDOWS_DIR)/bad/bad.expect
	@window=$$(sed -n 's/^window //p' $(DRC_WINDOWS_DIR)/bad/bad.expect); \
	rule=$$(sed -n 's/^rule //p' $(DRC_WINDOWS_DIR)/bad/bad.expect); \
	marker=$$(sed -n 's/^marker //p' $(DRC_WINDOWS_DIR)/bad/bad.expect); \
	if $(DRC_WINDOWS) $(LAYOUT_DIR)/final.def $(DRC_WINDOWS_DIR)/bad/bad.gds --windows "$$window" \
		--report $(DRC_WINDOWS_DIR)/bad/report.txt > $(DRC_WINDOWS_DIR)/bad/check.log; then \
		echo "drc_windows passed a broken layout"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(DRC_WINDOWS_DIR)/bad/check.log)" = 1 ] \
		&& grep -q "^FAIL back side: $$rule " $(DRC_WINDOWS_DIR)/bad/check.log \
		&& grep -qF "$$marker" $(DRC_WINDOWS_DIR)/bad/check.log; then \
		echo "drc_windows rejected the M5 piece at $$marker, as it must"; \
	else tail -n 5 $(DRC_WINDOWS_DIR)/bad/check.log; exit 1; fi

# The targets that the sign-off command does not measure, on the final layout
own-checks: layout-checks scan-sim
	python3 scripts/check_vt.py $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory rail-ends
	$(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(LAYOUT_DIR)/final.v RESET_X_DIR=$(CHECKS_DIR)/reset_x_final
	$(MAKE) --no-print-directory reset-tree RESET_TREE_NETLIST=$(LAYOUT_DIR)/final.v

# From a clean checkout to GDS and views, then the sign-off, recorded in
# runs/signoff.csv, and every own check with its bad input. The feed points
# are written again from the new layout, and the file is unchanged when the
# layout is. The own IR check at the specification's macro power and its
# correlation with the sign-off's analysis run after the sign-off, on its
# power table and voltages, as does the hold correlation on its FF table.
#
# The sign-off takes SIGNOFF_THREADS threads; scripts/peak_memory.py samples
# the memory of its process tree and of the machine and writes the peaks to
# build/signoff_memory.txt.
SIGNOFF_THREADS ?= 8

signoff: tech synth gds views
	$(MAKE) --no-print-directory power-sources
	python3 scripts/peak_memory.py --out build/signoff_memory.txt -- \
		signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record > build/signoff_mfe_tile.log 2>&1; \
		echo "$$?" > build/signoff_mfe_tile.status
	tail -n 1 build/signoff_mfe_tile.log
	cat build/signoff_memory.txt
	$(MAKE) -k --no-print-directory signoff-own; status=$$?; \
	echo "sign-off exit status $$(cat build/signoff_mfe_tile.status), own checks exit status $$status"; \
	[ "$$(cat build/signoff_mfe_tile.status)" = 0 ] && [ $$status -eq 0 ]

# The pins of the layout's LEF against a LEF of another release, built from
# that release's commit into a folder of its own (LEF_PINS_REFERENCE), shape
# by shape. A copy with one pin moved must fail for it.
LEF_PINS_REFERENCE ?=

.PHONY: lef-pins lef-pins-fails

lef-pins:
	@test -n "$(LEF_PINS_REFERENCE)" || { echo "lef-pins: give LEF_PINS_REFERENCE"; exit 1; }
	python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(VIEW_DIR)/mfe_tile.lef

lef-pins-fails:
	@test -n "$(LEF_PINS_REFERENCE)" || { echo "lef-pins-fails: give LEF_PINS_REFERENCE"; exit 1; }
	mkdir -p build/checks/lef_pins
	python3 tests/cases/lef_pin_moved.py $(VIEW_DIR)/mfe_tile.lef build/checks/lef_pins/moved.lef 'tx_valid[3]'
	@if python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) build/checks/lef_pins/moved.lef \
		> build/checks/lef_pins/moved.log; then echo "compare_lef_pins passed a moved pin"; exit 1; \
	elif grep -q '^FAIL pin tx_valid\[3\]: shapes not equal' build/checks/lef_pins/moved.log \
		&& grep -q 'differ in 1 places$$' build/checks/lef_pins/moved.log; then \
		echo "compare_lef_pins rejected the moved pin, as it must"; \
	else cat build/checks/lef_pins/moved.log; exit 1; fi

# Hold at FF endpoint by endpoint, the flow's own timing of the final DEF
# and SPEF against the sign-off's table of the same layout. It measures the
# gap that the flow's hold margin must cover near the margin.
HOLD_CORRELATION_DIR ?= build/checks/hold_correlation
HOLD_SIGNOFF_TABLE ?= build/signoff/mfe_tile/timing/func/FF/sta.tsv
HOLD_MARGIN = $(shell sed -n 's/^set eco_hold_margin \([0-9.]*\)$$/\1/p' flow/settings.tcl)

.PHONY: hold-correlation hold-correlation-fails

hold-correlation:
	mkdir -p $(HOLD_CORRELATION_DIR)
	HOLD_DEF=$(LAYOUT_DIR)/final.def HOLD_SPEF=$(LAYOUT_DIR)/final.spef HOLD_SDC=$(LAYOUT_SDC) \
		HOLD_LEFS="$(LAYOUT_LEFS)" HOLD_LIBS="$(LAYOUT_SS_LIBS)" HOLD_REPORT=$(HOLD_CORRELATION_DIR)/own_ff.rpt \
		openroad -no_init -threads 2 -exit scripts/hold_endpoints.tcl > $(HOLD_CORRELATION_DIR)/own.log 2>&1 \
		|| { tail -n 5 $(HOLD_CORRELATION_DIR)/own.log; exit 1; }
	@test -n "$(HOLD_MARGIN)" || { echo "hold-correlation: no eco_hold_margin in flow/settings.tcl"; exit 1; }
	python3 scripts/hold_correlation.py --own $(HOLD_CORRELATION_DIR)/own_ff.rpt --signoff $(HOLD_SIGNOFF_TABLE) \
		--margin $(HOLD_MARGIN) > $(HOLD_CORRELATION_DIR)/correlation.txt; status=$$?; \
		cat $(HOLD_CORRELATION_DIR)/correlation.txt; exit $$status

# The sign-off's table with every hold slack 5 ps lower must fail the margin.
hold-correlation-fails:
	mkdir -p $(HOLD_CORRELATION_DIR)/bad
	python3 tests/cases/hold_table_shifted.py $(HOLD_SIGNOFF_TABLE) $(HOLD_CORRELATION_DIR)/bad/sta.tsv 5
	@if python3 scripts/hold_correlation.py --own $(HOLD_CORRELATION_DIR)/own_ff.rpt \
		--signoff $(HOLD_CORRELATION_DIR)/bad/sta.tsv --margin $(HOLD_MARGIN) > $(HOLD_CORRELATION_DIR)/bad/correlation.txt; then \
		echo "hold_correlation passed a sign-off table 5 ps lower"; exit 1; \
	elif grep -q '^FAIL margin: the sign-off reads .* beyond the margin of $(HOLD_MARGIN) ps$$' $(HOLD_CORRELATION_DIR)/bad/correlation.txt; then \
		echo "hold_correlation rejected the table 5 ps lower for the margin, as it must"; \
	else cat $(HOLD_CORRELATION_DIR)/bad/correlation.txt; exit 1; fi

# The spare checks must reject copies of the layout for exactly their faults,
# beside any that the layout itself has: the floorplan check a DEF without a
# spare group (the count, and the reach where the copy moves a cell past it)
# and a DEF with a group miswired (master, tie, output, clock), the scan
# chain check a netlist with a spare flop off its chain and one on the
# wrong clock.
SPARE_CHECK_DEF ?= $(LAYOUT_DIR)/final.def
SPARE_CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
SPARE_CHECK_DIR ?= $(CHECKS_DIR)/spares
SPARE_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	--lef build/tech/tech7.lef --platform $(FLOW_HOME)/platforms/asap7

.PHONY: spare-check-fails

spare-check-fails:
	mkdir -p $(SPARE_CHECK_DIR)
	-$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) > $(SPARE_CHECK_DIR)/good.log
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(SPARE_CHECK_DIR)/good.log | sort -u > $(SPARE_CHECK_DIR)/good.fails
	@for copy in removed wiring; do \
		python3 tests/cases/spare_group_removed.py $$([ $$copy = wiring ] && echo --wiring) \
			$(SPARE_CHECK_DEF) $(SPARE_CHECK_DIR)/$$copy.def > $(SPARE_CHECK_DIR)/$$copy.expect || exit 1; \
		if $(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/$$copy.def > $(SPARE_CHECK_DIR)/$$copy.log; then \
			echo "check_floorplan passed the $$copy copy"; exit 1; fi; \
		sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(SPARE_CHECK_DIR)/$$copy.log | sort -u > $(SPARE_CHECK_DIR)/$$copy.fails; \
		if [ -s $(SPARE_CHECK_DIR)/$$copy.expect ] \
			&& ! grep -qxFf $(SPARE_CHECK_DIR)/$$copy.expect $(SPARE_CHECK_DIR)/good.fails \
			&& sort -u $(SPARE_CHECK_DIR)/good.fails $(SPARE_CHECK_DIR)/$$copy.expect | cmp -s - $(SPARE_CHECK_DIR)/$$copy.fails; then \
			echo "check_floorplan rejected the $$copy copy for $$(paste -sd, $(SPARE_CHECK_DIR)/$$copy.expect), as it must"; \
		else echo "check_floorplan rejected the $$copy copy, but not for exactly its faults"; \
			echo "layout fails: $$(paste -sd, $(SPARE_CHECK_DIR)/good.fails)"; \
			echo "expected: $$(paste -sd, $(SPARE_CHECK_DIR)/$$copy.expect)"; \
			echo "copy fails: $$(paste -sd, $(SPARE_CHECK_DIR)/$$copy.fails)"; exit 1; fi; \
	done
	python3 tests/cases/spare_group_removed.py --netlist $(SPARE_CHECK_NETLIST) $(SPARE_CHECK_DIR)/unchained.v \
		> $(SPARE_CHECK_DIR)/unchained.expect
	-python3 scripts/scan_chains.py $(SPARE_CHECK_NETLIST) > $(SPARE_CHECK_DIR)/chains.log
	@if python3 scripts/scan_chains.py $(SPARE_CHECK_DIR)/unchained.v > $(SPARE_CHECK_DIR)/unchained.log; then \
		echo "scan_chains passed a spare flop off its chain"; exit 1; fi
	@grep '^FAULT' $(SPARE_CHECK_DIR)/chains.log | sort -u > $(SPARE_CHECK_DIR)/chains.faults; \
	grep '^FAULT' $(SPARE_CHECK_DIR)/unchained.log | sort -u > $(SPARE_CHECK_DIR)/unchained.faults; \
	if [ -s $(SPARE_CHECK_DIR)/unchained.expect ] \
		&& ! grep -qxFf $(SPARE_CHECK_DIR)/unchained.expect $(SPARE_CHECK_DIR)/chains.faults \
		&& sort -u $(SPARE_CHECK_DIR)/chains.faults $(SPARE_CHECK_DIR)/unchained.expect \
		| cmp -s - $(SPARE_CHECK_DIR)/unchained.faults; then \
		echo "scan_chains rejected the netlist copy for its $$(grep -c . $(SPARE_CHECK_DIR)/unchained.expect) faults, as it must"; \
	else echo "scan_chains rejected the netlist copy, but not for exactly its faults"; \
		cat $(SPARE_CHECK_DIR)/unchained.expect; grep '^FAULT' $(SPARE_CHECK_DIR)/unchained.log; exit 1; fi

# Hold buffers by class, each counted once by its first load. The limits are
# release 2.0's: scan hops cut to 1,000 and every other class held to its
# count on release 1.2 (record r25).
HOLD_CLASSES_DIR ?= build/checks/hold_classes
HOLD_CLASS_LIMITS := --limit 'scan hop=1000' --limit 'SRAM address=44' --limit 'SRAM data=317' \
	--limit 'SRAM enable=5' --limit 'flop D=283' --limit 'output port=14' --limit 'clock gate=0' \
	--limit 'from input port=552' --limit 'other=0'

.PHONY: hold-classes hold-classes-fails

hold-classes: $(LAYOUT_DIR)/final.v
	mkdir -p $(HOLD_CLASSES_DIR)
	python3 scripts/hold_classes.py $< $(HOLD_CLASS_LIMITS) --list $(HOLD_CLASSES_DIR)/buffers.tsv \
		> $(HOLD_CLASSES_DIR)/classes.log || { cat $(HOLD_CLASSES_DIR)/classes.log; exit 1; }
	cat $(HOLD_CLASSES_DIR)/classes.log

# Every class limited to its own count but scan hops, one below theirs, must
# fail for scan hops alone. A non-buffer named holdN and an unparsed line
# must fail too.
hold-classes-fails: $(LAYOUT_DIR)/final.v
	mkdir -p $(HOLD_CLASSES_DIR)/bad
	python3 scripts/hold_classes.py $< > $(HOLD_CLASSES_DIR)/bad/counts.log \
		|| { cat $(HOLD_CLASSES_DIR)/bad/counts.log; exit 1; }
	awk '/^class /{table = 1; next} /^total /{table = 0} table {label = substr($$0, 1, 18); sub(/ +$$/, "", label); \
		print "--limit"; print label "=" ($$(NF - 4) - (label == "scan hop"))}' \
		$(HOLD_CLASSES_DIR)/bad/counts.log > $(HOLD_CLASSES_DIR)/bad/limits.txt
	@[ "$$(grep -c -- '^--limit$$' $(HOLD_CLASSES_DIR)/bad/limits.txt)" = 9 ] \
		|| { echo "hold-classes-fails read $$(grep -c -- '^--limit$$' $(HOLD_CLASSES_DIR)/bad/limits.txt) of 9 classes"; exit 1; }
	@mapfile -t limits < $(HOLD_CLASSES_DIR)/bad/limits.txt; \
	if python3 scripts/hold_classes.py $< "$${limits[@]}" > $(HOLD_CLASSES_DIR)/bad/limit.log; then \
		echo "hold_classes passed a scan hop limit one below the count"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(HOLD_CLASSES_DIR)/bad/limit.log)" = 1 ] \
		&& [ "$$(grep -c '^PASS' $(HOLD_CLASSES_DIR)/bad/limit.log)" = 9 ] \
		&& grep -q '^FAIL scan hop: [0-9]* hold buffers, above the limit of [0-9]*$$' $(HOLD_CLASSES_DIR)/bad/limit.log; then \
		grep '^FAIL' $(HOLD_CLASSES_DIR)/bad/limit.log; echo "hold_classes rejected the scan hop count alone, as it must"; \
	else cat $(HOLD_CLASSES_DIR)/bad/limit.log; echo "hold_classes failed for the wrong reason"; exit 1; fi
	@if python3 scripts/hold_classes.py tests/cases/hold_classes_sum_bad.v > $(HOLD_CLASSES_DIR)/bad/sum.log; then \
		echo "hold_classes passed classes that do not add up"; exit 1; \
	elif grep -q '^FAIL classes add up to 1 of 2 hold buffers, not buffers: hold2 ' $(HOLD_CLASSES_DIR)/bad/sum.log; then \
		echo "hold_classes rejected classes that do not add up, as it must"; \
	else cat $(HOLD_CLASSES_DIR)/bad/sum.log; echo "hold_classes failed for the wrong reason"; exit 1; fi
	@if python3 scripts/hold_classes.py tests/cases/hold_classes_bad.v > $(HOLD_CLASSES_DIR)/bad/parse.log; then \
		echo "hold_classes passed a behavioural line"; exit 1; \
	elif grep -q '^FAIL: .*: line 14: cannot parse' $(HOLD_CLASSES_DIR)/bad/parse.log; then \
		echo "hold_classes rejected the behavioural line, as it must"; \
	else cat $(HOLD_CLASSES_DIR)/bad/parse.log; echo "hold_classes failed for the wrong reason"; exit 1; fi

# The own checks after the sign-off, each group failing alone
.PHONY: signoff-own own-layout own-fails own-views own-ir own-hold-classes own-hold

signoff-own: own-layout own-fails own-views own-ir own-hold-classes own-hold

own-layout:
	$(MAKE) --no-print-directory own-checks
own-fails:
	$(MAKE) --no-print-directory layout-checks-fail rail-ends-fails ir-check-fails views-check-fails \
		spare-check-fails scan-sim-fails hold-classes-fails
own-views:
	$(MAKE) --no-print-directory views-check
own-ir:
	$(MAKE) --no-print-directory ir-check
	$(MAKE) --no-print-directory ir-correlate ir-correlate-fails
own-hold-classes:
	$(MAKE) --no-print-directory hold-classes
own-hold:
	$(MAKE) --no-print-directory hold-correlation
	$(MAKE) --no-print-directory hold-correlation-fails

# The release run, whose bars allow nothing open
release-signoff: gds views
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release
