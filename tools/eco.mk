# Functional ECO 1 (credit status) on release 1.1's routed database, with laypnr
#
# Each stage keeps a hash of its inputs' content, as the layout stages do,
# and runs again only when that changes.

ECO_DIR := build/eco1
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_NETLIST := $(ECO_DIR)/synth/mfe_tile.v
# release 1.1's layout, also when a check runs with LAYOUT_DIR on the ECO's
ECO_RELEASE_DIR := build/layout
ECO_START := $(ECO_RELEASE_DIR)/13_final.odb
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_DIR)/design.json"))["files"] if "/rtl/" in f))')
ECO_LEFS := $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LAYOUT_PLATFORM)/lef/fakeregfile_128x64.lef $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef
ECO_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_RESULTS=$(ECO_LAYOUT) \
	TECH_LEF=build/tech/tech7.lef TECH_RC=build/tech/rc7.tcl \
	LAYOUT_NETLIST=$(ECO_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/patch.txt

.PHONY: eco-synth eco-layout eco-gds

# the patched copy, synthesized with the release's script and settings
$(ECO_DIR)/synth.hash: $(ECO_DIR)/design.json tools/synthesis.tcl $(SYNTH_SDC) FORCE
	@sha256sum $(ECO_RTL_FILES) tools/synthesis.tcl $(SYNTH_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synthesis: inputs changed"; fi

$(ECO_NETLIST): $(ECO_DIR)/synth.hash
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

eco-synth: $(ECO_NETLIST)

# the edits: cones that differ between the two netlists, on the routed netlist
$(ECO_DIR)/patch.hash: $(ECO_NETLIST) build/synth/mfe_tile.v $(ECO_RELEASE_DIR)/final.v scripts/eco_cones.py FORCE
	@sha256sum $(ECO_NETLIST) build/synth/mfe_tile.v $(ECO_RELEASE_DIR)/final.v scripts/eco_cones.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco patch: inputs changed"; fi

$(ECO_DIR)/patch.txt: $(ECO_DIR)/patch.hash
	python3 scripts/eco_cones.py --old build/synth/mfe_tile.v --new $(ECO_NETLIST) --routed $(ECO_RELEASE_DIR)/final.v \
		--lef $(ECO_LEFS) --changed 'u_ring_node.response_*' --buffer 'u_egress.u_allocator.credit[[]*' \
		--clock-like 'credit_mark=credit' --clock-like 'core_response_credit.*=core_response_data[0]' \
		--patch $@ --report $(ECO_DIR)/cones.txt

# stage name, script, inputs beside the previous database, threads
define eco_stage
$(ECO_LAYOUT)/$(1).hash: $(3) flow/settings.tcl flow/eco1_settings.tcl flow/$(1).tcl $(LAYOUT_SDC) $(LAYOUT_TECH) FORCE
	@mkdir -p $(ECO_LAYOUT)/logs
	@sha256sum $(3) flow/settings.tcl flow/eco1_settings.tcl flow/$(1).tcl $(LAYOUT_SDC) $(LAYOUT_TECH) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).hash
	@echo "laypnr $(1).tcl"
	@start=$$$$(date +%s.%N); \
	$(ECO_ENV) laypnr -threads $(or $(2),$(LAYOUT_THREADS)) -exit flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(1).log 2>&1; status=$$$$?; \
	end=$$$$(date +%s.%N); \
	echo "$(1) $$$$(echo "$$$$end - $$$$start" | bc) s" > $(ECO_LAYOUT)/$(1).time; \
	if [ $$$$status -ne 0 ] || grep -E -q '$(LAYOUT_LOG_FAULTS)' $(ECO_LAYOUT)/logs/$(1).log; then \
		grep -E '$(LAYOUT_LOG_FAULTS)' $(ECO_LAYOUT)/logs/$(1).log | head -n 20; tail -n 5 $(ECO_LAYOUT)/logs/$(1).log; \
		rm -f $$@; echo "$(1) failed, see $(ECO_LAYOUT)/logs/$(1).log"; exit 1; fi
	@cat $(ECO_LAYOUT)/$(1).time
	@grep -E '^ECO' $(ECO_LAYOUT)/logs/$(1).log || true
endef

$(eval $(call eco_stage,eco1_patch,8,$(ECO_START) $(ECO_DIR)/patch.txt))
$(eval $(call eco_stage,eco1_timing,8,$(ECO_LAYOUT)/eco1_patch.odb))
$(eval $(call eco_stage,eco1_finish,4,$(ECO_LAYOUT)/eco1_timing.odb))

eco-layout: $(ECO_LAYOUT)/eco1_finish.odb

# A stamp stands for the GDS, so that no rule of the release's layout is
# taken for the ECO's GDS when LAYOUT_DIR names the ECO's folder.
$(ECO_LAYOUT)/gds.done: $(ECO_LAYOUT)/eco1_finish.odb scripts/make_gds.py build/tech/layers7.map
	python3 scripts/make_gds.py --def $(ECO_LAYOUT)/final.def --lef $(LAYOUT_LEFS) --map build/tech/layers7.map \
		--gds $(LAYOUT_CELL_GDS) --empty '^fake' --top mfe_tile --out $(ECO_LAYOUT)/final.gds.part > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT)/logs/gds.log; rm -f $(ECO_LAYOUT)/final.gds.part; exit 1; }
	tail -n 1 $(ECO_LAYOUT)/logs/gds.log
	mv $(ECO_LAYOUT)/final.gds.part $(ECO_LAYOUT)/final.gds
	touch $@

eco-gds: $(ECO_LAYOUT)/gds.done
