# Equivalence of a netlist with the RTL, by eqcheck

NETLIST ?= build/synth/mfe_tile.v
DESC_DEPTH ?= 3
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

# A netlist from layout carries scan: scan_en is then held low and scan_out,
# which the RTL ties low, is compared in neither design.
EQUIV_SCAN ?= $(if $(shell grep -l 'SDFH' $(NETLIST) 2>/dev/null),1)

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/fakeregfile_128x64.lib \
	$(EQUIV_LIB_DIR)/fakeram_256x64.lib

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with everything copied one folder below.
equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top mfe_tile -G DESC_DEPTH=$(DESC_DEPTH) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(if $(EQUIV_SCAN),--remove-port scan_out) --findings $(EQUIV_DIR)/in/ref.findings \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
ifeq ($(EQUIV_SCAN),1)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r"(module\s+mfe_tile\s*\()(.*?)\);", lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + ");", text, count=1, flags=re.S); \
		text, count = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text); \
		sys.exit("no scan_out output in " + sys.argv[1]) if count != 1 else open(sys.argv[2], "w").write(text)' \
		$(NETLIST) $(EQUIV_DIR)/in/net.v
else
	cp $(NETLIST) $(EQUIV_DIR)/in/net.v
endif
	if [ -d $(dir $(NETLIST))stages ]; then cp -r $(dir $(NETLIST))stages $(EQUIV_DIR)/in/stages; fi
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: mfe_tile"; \
	  echo "verilog_design2_top: mfe_tile"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  $(if $(EQUIV_SCAN),echo "constants: {scan_en: 0}";) \
	  if [ -d $(EQUIV_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL (eqcheck exit $$status)"; exit 1; fi; \
	  echo "equiv: PASS"
