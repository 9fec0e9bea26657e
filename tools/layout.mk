# Layout with laypnr, one database per stage
#
# A stage runs again only when the content of its inputs changed: each
# stage keeps a hash of its script, the settings, the SDC and the previous
# stage's database, and that hash file is rewritten only when it differs.

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/mfe_tile.v
LAYOUT_SDC ?= constraints/mfe_tile.func.sdc
LAYOUT_THREADS := 4
LAYOUT_TECH := build/tech/tech7.lef build/tech/rc7.tcl
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/9_repair.def
# the target that makes the GDS of $(LAYOUT_DIR)
LAYOUT_GDS ?= $(LAYOUT_DIR)/final.gds

LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_RESULTS=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	TECH_LEF=build/tech/tech7.lef TECH_RC=build/tech/rc7.tcl \
	LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)

# Warnings that mean a constraint matched nothing, and errors, fail a stage.
LAYOUT_LOG_FAULTS := \[WARNING STA-[0-9]+\] .*not found|\[WARNING STA-0471\]|\[ERROR |^Error:

.PHONY: floorplan place cts route eco final gds layout-checks layout-checks-fail power-sources layout-ci layout-times picture readme-picture layout-check layout-check-fails FORCE

floorplan: $(LAYOUT_DIR)/3_taps.odb
place: $(LAYOUT_DIR)/9_repair.odb layout-times
cts: $(LAYOUT_DIR)/10_cts.odb layout-times
route: $(LAYOUT_DIR)/12_drt.odb layout-times
eco: $(LAYOUT_DIR)/13_eco.odb layout-times
final: $(LAYOUT_DIR)/14_final.odb layout-times
layout-ci: $(LAYOUT_DIR)/8_dpl.odb layout-times
	$(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(LAYOUT_DIR)/8_dpl.def

# stage name, script, inputs beside the previous database
define layout_stage
$(LAYOUT_DIR)/$(1).hash: $(3) flow/settings.tcl flow/$(2).tcl $(LAYOUT_HOOKS) $(LAYOUT_SDC) $(LAYOUT_TECH) FORCE
	@mkdir -p $(LAYOUT_DIR)/logs
	@sha256sum $(3) flow/settings.tcl flow/$(2).tcl $(LAYOUT_HOOKS) $(LAYOUT_SDC) $(LAYOUT_TECH) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).hash
	@echo "laypnr $(2).tcl -> $(1)"
	@start=$$$$(date +%s.%N); \
	$(LAYOUT_ENV) laypnr -threads $(or $(4),$(LAYOUT_THREADS)) -exit flow/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1; status=$$$$?; \
	end=$$$$(date +%s.%N); \
	echo "$(1) $$$$(echo "$$$$end - $$$$start" | bc) s" > $(LAYOUT_DIR)/$(1).time; \
	if [ $$$$status -ne 0 ] || grep -E -q '$(LAYOUT_LOG_FAULTS)' $(LAYOUT_DIR)/logs/$(1).log; then \
		grep -E '$(LAYOUT_LOG_FAULTS)' $(LAYOUT_DIR)/logs/$(1).log | head -n 20; tail -n 5 $(LAYOUT_DIR)/logs/$(1).log; \
		rm -f $$@; echo "$(1) failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; fi
	@cat $(LAYOUT_DIR)/$(1).time
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST) flow/pins.tcl))
$(eval $(call layout_stage,2_pdn,pdn,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_taps,taps,$(LAYOUT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,4_scan,scan_swap,$(LAYOUT_DIR)/3_taps.odb))
$(eval $(call layout_stage,5_gpl,place_global,$(LAYOUT_DIR)/4_scan.odb))
$(eval $(call layout_stage,6_spares,spares,$(LAYOUT_DIR)/5_gpl.odb))
$(eval $(call layout_stage,7_stitch,scan_stitch,$(LAYOUT_DIR)/6_spares.odb))
$(eval $(call layout_stage,8_dpl,place_detail,$(LAYOUT_DIR)/7_stitch.odb))
$(eval $(call layout_stage,9_repair,repair,$(LAYOUT_DIR)/8_dpl.odb))
$(eval $(call layout_stage,10_cts,cts,$(LAYOUT_DIR)/9_repair.odb))
$(eval $(call layout_stage,11_grt,route_global,$(LAYOUT_DIR)/10_cts.odb))
# The stages that run the detailed router take eight threads.
$(eval $(call layout_stage,12_drt,route_detail,$(LAYOUT_DIR)/11_grt.odb,8))
$(eval $(call layout_stage,13_eco,eco,$(LAYOUT_DIR)/12_drt.odb,8))
$(eval $(call layout_stage,14_final,finish,$(LAYOUT_DIR)/13_eco.odb))

layout-times:
	@cat $(LAYOUT_DIR)/[1-9]_*.time $(LAYOUT_DIR)/1[0-9]_*.time 2>/dev/null | tee $(LAYOUT_DIR)/stage_times.txt

# The router cannot draw, so the picture comes from OpenROAD on the DEF.
picture: $(LAYOUT_DIR)/mfe_tile_placement.png

$(LAYOUT_DIR)/mfe_tile_placement.png: $(LAYOUT_DIR)/9_repair.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LAYOUT_PICTURE_DEF=$(LAYOUT_DIR)/9_repair.def LAYOUT_PICTURE=$@ \
		openroad -no_init -threads $(LAYOUT_THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	test -s $@

# The README picture, drawn from the final DEF without signal wiring
readme-picture: $(LAYOUT_DIR)/14_final.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(LAYOUT_DIR)/final.def --lef $(LAYOUT_LEFS) \
		--groups 'spare_[0-9]+_[0-9]+_' --out doc/mfe_tile_layout.png > $(LAYOUT_DIR)/logs/readme_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/readme_picture.log; exit 1; }
	tail -n 12 $(LAYOUT_DIR)/logs/readme_picture.log
	test -s doc/mfe_tile_layout.png

layout-check:
	python3 scripts/check_floorplan.py --def $(LAYOUT_CHECK_DEF) --settings flow/settings.tcl \
		--lef build/tech/tech7.lef --platform $(FLOW_HOME)/platforms/asap7

# The check must reject the small broken layout in tests/cases for its
# faults, a cell in a macro halo and a pin on the wrong edge, and not for a
# missing input.
layout-check-fails: $(TECH_FILES)
	@mkdir -p build/selftest
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		--lef build/tech/tech7.lef --platform $(FLOW_HOME)/platforms/asap7 > build/selftest/floorplan_bad.log; then \
		echo "check_floorplan passed a broken layout"; exit 1; \
	elif grep -q '^FAIL keep-out: 1 cells inside a macro halo' build/selftest/floorplan_bad.log \
		&& grep -q '^FAIL pin sides: rx_valid\[0\] on E edge' build/selftest/floorplan_bad.log \
		&& ! grep -q '^FAIL inputs' build/selftest/floorplan_bad.log; then \
		echo "check_floorplan rejected the broken layout for its faults, as it must"; \
	else echo "check_floorplan rejected the broken layout, but not for its faults"; \
		cat build/selftest/floorplan_bad.log; exit 1; fi

# GDS from the final DEF and the kit's cell layouts; the SRAMs have no layout
# and stay empty cells.
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := build/tech/tech7.lef \
	$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LAYOUT_PLATFORM)/lef/fakeregfile_128x64.lef $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef
LAYOUT_CELL_GDS := $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYOUT_SS_LIBS = $(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
	$(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*) \
	$(LAYOUT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(LAYOUT_PLATFORM)/lib/NLDM/fakeram_256x64.lib

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/14_final.odb scripts/make_gds.py build/tech/layers7.map
	python3 scripts/make_gds.py --def $(LAYOUT_DIR)/final.def --lef $(LAYOUT_LEFS) --map build/tech/layers7.map \
		--gds $(LAYOUT_CELL_GDS) --empty '^fake' --top mfe_tile --out $@.part > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; rm -f $@.part; exit 1; }
	tail -n 1 $(LAYOUT_DIR)/logs/gds.log
	mv $@.part $@

# supply feed points in the sign-off configuration, on the grid's M7 straps
power-sources: $(LAYOUT_DIR)/final.def
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def signoff/mfe_tile.toml

# clock insertion and skew, strap share and the stack, on the final layout
LAYOUT_CLOCK_ENV = CLOCK_DEF=$(LAYOUT_DIR)/final.def CLOCK_SPEF=$(wildcard $(LAYOUT_DIR)/final.spef) \
	CLOCK_SDC=$(LAYOUT_SDC) CLOCK_RC=build/tech/rc7.tcl CLOCK_LEFS="$(LAYOUT_LEFS)" CLOCK_LIBS="$(LAYOUT_SS_LIBS)"

layout-checks: $(LAYOUT_GDS)
	$(LAYOUT_CLOCK_ENV) openroad -no_init -threads $(LAYOUT_THREADS) -exit scripts/clock_report.tcl \
		> $(LAYOUT_DIR)/logs/clock_report.log 2>&1; status=$$?; \
		sed -n '/^core_clk at SS/,$$p' $(LAYOUT_DIR)/logs/clock_report.log; \
		grep '^FAIL\|^Error' $(LAYOUT_DIR)/logs/clock_report.log; exit $$status
	python3 scripts/check_straps.py $(LAYOUT_DIR)/final.def --lef build/tech/tech7.lef
	python3 scripts/check_stack.py $(LAYOUT_DIR)/final.gds

# Each check must reject its bad input: the clock report a skew limit of 1 ps,
# the strap check the crowded grid in tests/cases.
layout-checks-fail: $(LAYOUT_GDS)
	@if $(LAYOUT_CLOCK_ENV) CLOCK_SKEW_PS=1 openroad -no_init -threads $(LAYOUT_THREADS) -exit scripts/clock_report.tcl \
		> $(LAYOUT_DIR)/logs/clock_report_fail.log 2>&1; then \
		echo "clock_report passed a 1 ps skew limit"; exit 1; \
	else grep '^FAIL' $(LAYOUT_DIR)/logs/clock_report_fail.log; echo "clock_report rejected the 1 ps skew limit, as it must"; fi
	@if python3 scripts/check_straps.py tests/cases/straps_heavy.def --lef build/tech/tech7.lef; then \
		echo "check_straps passed a crowded grid"; exit 1; \
	else echo "check_straps rejected the crowded grid, as it must"; fi

FORCE:

# Hold buffers by endpoint class, and each endpoint's hold and setup slack
# with placement, global-route and extracted parasitics
HOLD_STUDY_DIR ?= build/hold_study

.PHONY: hold-study

hold-study: $(LAYOUT_DIR)/final.spef
	@mkdir -p $(HOLD_STUDY_DIR)
	python3 scripts/hold_classes.py $(LAYOUT_DIR)/final.v --list $(HOLD_STUDY_DIR)/buffers.tsv
	@for view in grt placement placement_routed extracted unrepaired ideal compare; do \
		$(LAYOUT_ENV) HOLD_STUDY=$(HOLD_STUDY_DIR) HOLD_VIEW=$$view laypnr -threads $(LAYOUT_THREADS) \
		-exit scripts/hold_correlation.tcl > $(HOLD_STUDY_DIR)/$$view.log 2>&1 \
		|| { tail -n 20 $(HOLD_STUDY_DIR)/$$view.log; exit 1; }; done
	cat $(HOLD_STUDY_DIR)/correlation.txt
