# Next-state proof of the register block, netlist against RTL, with Yosys and ABC

POINTS_NETLIST ?= build/synth/mfe_tile.v
POINTS_DIR ?= build/equiv_points
POINTS_PREFIX ?= u_regs.
POINTS_CONFLICTS ?= 1000000
POINTS_WALL_S ?= 900

POINTS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POINTS_LIBS := \
	$(POINTS_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 \
		INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120, \
		$(POINTS_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
POINTS_MACRO_LIBS := $(POINTS_LIB_DIR)/fakeregfile_128x64.lib $(POINTS_LIB_DIR)/fakeram_256x64.lib

POINTS_ENV = POINTS_TOP=mfe_tile POINTS_PARAMS="DESC_DEPTH=$(DESC_DEPTH)" POINTS_PREFIX=$(POINTS_PREFIX) \
	POINTS_LIBS="$(POINTS_LIBS)" POINTS_MACRO_LIBS="$(POINTS_MACRO_LIBS)"

.PHONY: equiv-points equiv-points-fails

# The two designs are cut side by side, which takes up to three threads.
equiv-points: $(POINTS_NETLIST)
	rm -rf $(POINTS_DIR)
	mkdir -p $(POINTS_DIR)
	$(POINTS_ENV) POINTS_SIDE=rtl POINTS_FILES="$(RTL_FILES)" POINTS_OUT=$(POINTS_DIR)/rtl.json \
		timeout $(POINTS_WALL_S) yosys -q -l $(POINTS_DIR)/rtl.log -c formal/equiv_points/cut.tcl & rtl=$$!; \
	$(POINTS_ENV) POINTS_SIDE=netlist POINTS_FILES="$(POINTS_NETLIST)" POINTS_OUT=$(POINTS_DIR)/netlist.json \
		timeout $(POINTS_WALL_S) yosys -q -l $(POINTS_DIR)/netlist.log -c formal/equiv_points/cut.tcl; netlist=$$?; \
	wait $$rtl && [ $$netlist -eq 0 ] || { echo "equiv-points: FAIL (cones not cut, see $(POINTS_DIR)/*.log)"; exit 1; }
	python3 formal/equiv_points/prove.py --rtl $(POINTS_DIR)/rtl.json --netlist $(POINTS_DIR)/netlist.json \
		--prefix $(POINTS_PREFIX) --const scan_en=0 --conflicts $(POINTS_CONFLICTS) --wall $(POINTS_WALL_S) \
		--out $(POINTS_DIR) | tee $(POINTS_DIR)/summary.txt; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ]; then echo "equiv-points: FAIL"; exit 1; fi; \
	  echo "equiv-points: PASS"

# The proof must fail, as undecided, when the conflict limit is cut to the
# 3000 at which the counters' cones were left open before, and as differing
# on a netlist whose two first error-count flops have their D inputs swapped.
equiv-points-fails: equiv-points
	! python3 formal/equiv_points/prove.py --rtl $(POINTS_DIR)/rtl.json --netlist $(POINTS_DIR)/netlist.json \
		--prefix $(POINTS_PREFIX) --const scan_en=0 --conflicts 3000 --wall $(POINTS_WALL_S) \
		--out $(POINTS_DIR)/limited > $(POINTS_DIR)/limited.txt
	grep -q '^  undecided: u_regs.error_count\[[45]\]' $(POINTS_DIR)/limited.txt
	! grep -q 'differs\|unpaired' $(POINTS_DIR)/limited.txt
	@echo "equiv-points-fails: the limited run failed as undecided"
	python3 tests/cases/equiv_points_bad.py $(POINTS_NETLIST) $(POINTS_DIR)/swapped.v > $(POINTS_DIR)/swapped.expect
	$(POINTS_ENV) POINTS_SIDE=netlist POINTS_FILES="$(POINTS_DIR)/swapped.v" POINTS_OUT=$(POINTS_DIR)/swapped.json \
		timeout $(POINTS_WALL_S) yosys -q -l $(POINTS_DIR)/swapped.log -c formal/equiv_points/cut.tcl
	! python3 formal/equiv_points/prove.py --rtl $(POINTS_DIR)/rtl.json --netlist $(POINTS_DIR)/swapped.json \
		--prefix $(POINTS_PREFIX) --const scan_en=0 --conflicts $(POINTS_CONFLICTS) --wall $(POINTS_WALL_S) \
		--out $(POINTS_DIR)/swapped > $(POINTS_DIR)/swapped.txt
	@for name in $$(cat $(POINTS_DIR)/swapped.expect); do \
		grep -qF "  differs: $$name" $(POINTS_DIR)/swapped.txt || { echo "$$name not found to differ"; exit 1; }; done; \
	[ "$$(grep -c '^  differs:' $(POINTS_DIR)/swapped.txt)" = 2 ] || { echo "not exactly the two swapped flops differ"; exit 1; }
	@echo "equiv-points-fails: the swapped netlist failed on exactly its two flops"
