# Testbench runs: `sim` in Poppy, `bench` in Verilator as the sign-off command builds it

TB_BUILD ?= build/tb
TB_TOP := mfe_tile_tb
TB_PERIOD_NS ?= 0.909
TB_RUNS ?= workload latency back_to_back multicast ring resets errors credit \
           full_rate full_rate_random full_rate_ring full_rate_ring_idle full_rate_behind \
           table_updates full_rate_lists multicast_wait

# Full-rate runs too long for the sign-off bench: the given start phases to
# 100,000 cycles, 64 random start vectors and 64 permutation lists, 12
# rounds of forced table updates, the two given permutation lists to
# 99,000 cycles (63,000 with input 7 idle) and at every phase of input 7,
# and 336 random lists of 2 to 64 permutations (48 with all inputs sending,
# 96 each with one and two idle, 48 each with one input paused and one
# input late)
TB_LONG_RUNS ?= full_rate_long full_rate_random_long table_updates_long full_rate_ring_long \
                full_rate_lists_long

# Elaboration order: wrappers, units, top; then kit models and the bench
TB_RTL ?= rtl/mfe_sync.sv rtl/mfe_reset_sync.sv rtl/mfe_clock_gate.sv \
          rtl/mfe_sram_1r1w_128x64.sv rtl/mfe_sram_1p_256x64.sv \
          $(filter-out rtl/mfe_sync.sv rtl/mfe_reset_sync.sv rtl/mfe_clock_gate.sv \
                       rtl/mfe_sram_1r1w_128x64.sv rtl/mfe_sram_1p_256x64.sv \
                       rtl/mfe_tile.sv,$(sort $(wildcard rtl/*.sv))) \
          rtl/mfe_tile.sv
TB_MODELS := $(sort $(wildcard tb/macros/*.v) $(wildcard tb/cells/*.v))
TB_ALL := tb/mfe_ref_model.sv $(TB_RTL) $(TB_MODELS) tb/mfe_tile_tb.sv

# Own runs at another descriptor depth: make bench TB_DESC_DEPTH=3
TB_DESC_DEPTH ?=
TB_DEFINES := $(if $(TB_DESC_DEPTH),+define+MFE_DESC_DEPTH=$(TB_DESC_DEPTH))
TB_TAG := $(if $(TB_DESC_DEPTH),depth$(TB_DESC_DEPTH),default)

TB_VERILATOR_DIR := $(TB_BUILD)/verilator_$(TB_TAG)
TB_POPPY_DIR := $(TB_BUILD)/poppy_$(TB_TAG)

.PHONY: bench bench-depths bench-full-rate sim

$(TB_VERILATOR_DIR)/V$(TB_TOP): $(TB_ALL)
	mkdir -p $(TB_VERILATOR_DIR)
	verilator --binary --timing -j 4 --top-module $(TB_TOP) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) \
	  --Mdir $(TB_VERILATOR_DIR) -o V$(TB_TOP) $(TB_ALL) > $(TB_VERILATOR_DIR)/build.log 2>&1 \
	  || (tail -30 $(TB_VERILATOR_DIR)/build.log; exit 1)

# Each run passes only on a last line of BENCH PASS; Verilator's own closing
# report lines start with "- " and are skipped
bench: $(TB_VERILATOR_DIR)/V$(TB_TOP)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_VERILATOR_DIR)/V$(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD_NS) \
	    > $(TB_VERILATOR_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " $(TB_VERILATOR_DIR)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(TB_VERILATOR_DIR)/$$run.log; then \
	    echo "PASS $$run ($$seconds s)"; \
	  else \
	    echo "FAIL $$run ($$seconds s): $$last"; failed=1; \
	  fi; \
	  grep "^FIGURE" $(TB_VERILATOR_DIR)/$$run.log || true; \
	done; \
	exit $$failed

$(TB_POPPY_DIR)/files.f: $(TB_ALL)
	mkdir -p $(TB_POPPY_DIR)
	printf '%s\n' $(TB_ALL) > $@

sim: $(TB_POPPY_DIR)/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	  poppy sim -f $(TB_POPPY_DIR)/files.f --top $(TB_TOP) --timescale 1ns/1ps --seed 1 \
	    --threads 4 --cache $(TB_POPPY_DIR)/cache $(TB_DEFINES) \
	    +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_POPPY_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -n 1 $(TB_POPPY_DIR)/$$run.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $(TB_POPPY_DIR)/$$run.log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$last"; failed=1; \
	  fi; \
	  grep "^FIGURE" $(TB_POPPY_DIR)/$$run.log || true; \
	done; \
	exit $$failed

# Descriptor depths at and next to both ends of the legal range, in own builds
bench-depths:
	@failed=0; \
	for depth in 3 4 7 8; do \
	  echo "DESC_DEPTH $$depth"; \
	  $(MAKE) --no-print-directory -f tools/sim.mk bench TB_BUILD=$(TB_BUILD) \
	    TB_DESC_DEPTH=$$depth || failed=1; \
	done; \
	exit $$failed

# The long full-rate runs at the same four depths
bench-full-rate:
	@failed=0; \
	for depth in 3 4 7 8; do \
	  echo "DESC_DEPTH $$depth"; \
	  $(MAKE) --no-print-directory -f tools/sim.mk bench TB_BUILD=$(TB_BUILD) \
	    TB_DESC_DEPTH=$$depth TB_RUNS="$(TB_LONG_RUNS)" || failed=1; \
	done; \
	exit $$failed

# Allocator bench in the simulator, one trial a command with its plusargs
# appended: $(call alloc_bench_command,FOLDER,DEPTH), where FOLDER holds the
# file list files.f and the compile cache
alloc_bench_command = poppy sim -f $(1)/files.f --top mfe_allocator_bench --timescale 1ns/1ps \
	--seed 1 --threads 1 --build-threads 1 --cache $(1)/cache +define+DEPTH=$(2)
