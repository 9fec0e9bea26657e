# Formal proofs for the mutants that the sign-off's bench leaves alive
#
# Targets keep the numbers of release 2.0's draw. Release 2.3's draw numbers
# the two read stream mutants 14 (15 here) and 105 (102 here); 12 and 31 of
# release 2.0 are not among release 2.3's survivors.
#
# make formal-mutants        every proof, each must pass
# make formal-mutants-fails  each proof must fail on its bad input

FORMAL_DIR := build/formal
FORMAL_TIME ?= 300
FORMAL_PREPARE = timeout $(FORMAL_TIME) yosys -q -y formal/prepare.py --

FORMAL_LINK_RX := rtl/mfe_clock_gate.sv rtl/mfe_header_crc.sv rtl/mfe_header_fifo.sv
FORMAL_EGRESS := rtl/mfe_clock_gate.sv rtl/mfe_desc_queue.sv rtl/mfe_round_robin.sv \
	rtl/mfe_request_select.sv rtl/mfe_read_stream.sv rtl/mfe_crossbar.sv rtl/mfe_link_tx.sv \
	rtl/mfe_egress.sv
FORMAL_PAIR := --pair original mutant --except early --except beat_early --except beat

# Each run of sby is one solver task, or two in prove mode (base case and
# induction), so the runs go one at a time to stay within four threads.
.NOTPARALLEL: formal-mutants formal-mutants-fails

# $(call formal_pass,SBY,TASK): the run must end in PASS
formal_pass = cd formal && timeout $(FORMAL_TIME) sby -f -d ../$(FORMAL_DIR)/$(1)_$(2) $(1).sby $(2) \
	> ../$(FORMAL_DIR)/$(1)_$(2).log 2>&1; status=$$?; \
	grep -E 'summary|DONE' ../$(FORMAL_DIR)/$(1)_$(2).log; \
	if [ $$status -ne 0 ]; then echo "$(1) $(2): no proof (exit $$status)"; exit 1; fi

# $(call formal_fail,SBY,TASK,PATTERN): the run must end in FAIL with a trace against an
# assertion whose name matches PATTERN
formal_fail = cd formal && timeout $(FORMAL_TIME) sby -f -d ../$(FORMAL_DIR)/$(1)_$(2) $(1).sby $(2) \
	> ../$(FORMAL_DIR)/$(1)_$(2).log 2>&1; \
	grep -E 'summary|DONE' ../$(FORMAL_DIR)/$(1)_$(2).log; \
	if ! grep -q 'DONE (FAIL' ../$(FORMAL_DIR)/$(1)_$(2).log \
		|| ! grep -Eq 'failed assertion $(3) ' ../$(FORMAL_DIR)/$(1)_$(2).log; then \
		echo "$(1) $(2): no counterexample to $(3)"; exit 1; fi

.PHONY: formal-mutants formal-mutant-12 formal-mutant-15 formal-mutant-31 formal-mutant-102 formal-egress-contracts \
	formal-mutants-fails formal-mutant-12-fails formal-mutant-15-fails formal-mutant-31-fails formal-egress-contracts-fails

formal-mutants: formal-mutant-12 formal-egress-contracts formal-mutant-15 formal-mutant-31 formal-mutant-102

formal-mutants-fails: formal-mutant-12-fails formal-egress-contracts-fails formal-mutant-15-fails formal-mutant-31-fails

# Mutant 12: the pending-header FIFO of a link is never pushed when full
formal-mutant-12:
	mkdir -p $(FORMAL_DIR)
	$(FORMAL_PREPARE) --top link_rx_pending --out $(FORMAL_DIR)/link_rx.il \
		formal/link_rx_pending.sv $(FORMAL_LINK_RX) rtl/mfe_link_rx.sv > $(FORMAL_DIR)/link_rx.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/link_rx.prepare.log; exit 1; }
	$(call formal_pass,link_rx_pending,proof)

formal-mutant-12-fails:
	mkdir -p $(FORMAL_DIR)
	python3 formal/make_mutant.py fifo_depth7 $(FORMAL_DIR)/fifo_depth7
	$(FORMAL_PREPARE) --top link_rx_pending --param DEPTH=7 --out $(FORMAL_DIR)/link_rx_depth7.il \
		formal/link_rx_pending.sv $(FORMAL_LINK_RX) $(FORMAL_DIR)/fifo_depth7/mfe_link_rx.sv \
		> $(FORMAL_DIR)/link_rx_depth7.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/link_rx_depth7.prepare.log; exit 1; }
	$(call formal_fail,link_rx_pending,too_small,link_rx_pending\.full_push)

# Mutant 31: the pending-header FIFO keeps its headers in order against a
# reference queue, which the mutant breaks. Unlike 12, 15 and 102 this
# mutant can show at the tile's pins: the bench never fills a link's FIFO
# to seven headers with a push and a pop in one cycle.
formal-mutant-31:
	mkdir -p $(FORMAL_DIR)
	$(FORMAL_PREPARE) --top header_fifo_order --out $(FORMAL_DIR)/header_fifo.il \
		formal/header_fifo_order.sv rtl/mfe_header_fifo.sv > $(FORMAL_DIR)/header_fifo.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/header_fifo.prepare.log; exit 1; }
	$(call formal_pass,header_fifo_order,proof)

formal-mutant-31-fails:
	mkdir -p $(FORMAL_DIR)
	python3 formal/make_mutant.py m31 $(FORMAL_DIR)/m31
	$(FORMAL_PREPARE) --top header_fifo_order --out $(FORMAL_DIR)/header_fifo_m31.il \
		formal/header_fifo_order.sv $(FORMAL_DIR)/m31/mfe_header_fifo.sv > $(FORMAL_DIR)/header_fifo_m31.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/header_fifo_m31.prepare.log; exit 1; }
	$(call formal_fail,header_fifo_order,m31,header_fifo_order\..*(entry_equal|head_equal))

# The egress around a read stream: grant spacing and the crossbar's view
# of the beat register, which the stream miters take as given
formal-egress-contracts:
	mkdir -p $(FORMAL_DIR)
	$(FORMAL_PREPARE) --top egress_contracts --out $(FORMAL_DIR)/egress_contracts.il \
		formal/egress_contracts.sv $(FORMAL_EGRESS) rtl/mfe_allocator.sv > $(FORMAL_DIR)/egress_contracts.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/egress_contracts.prepare.log; exit 1; }
	$(call formal_pass,egress_contracts,proof)

formal-egress-contracts-fails:
	mkdir -p $(FORMAL_DIR)
	python3 formal/make_mutant.py load_early $(FORMAL_DIR)/load_early
	$(FORMAL_PREPARE) --top egress_contracts --param INVARIANTS=0 --out $(FORMAL_DIR)/load_early.il \
		formal/egress_contracts.sv $(FORMAL_EGRESS) $(FORMAL_DIR)/load_early/mfe_allocator.sv \
		> $(FORMAL_DIR)/load_early.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/load_early.prepare.log; exit 1; }
	$(call formal_fail,egress_contracts,load_early,egress_contracts\.\\g_select\[[0-9]+\]\.select_shown)

# Mutants 15 and 102: read stream miters, original against mutant
formal-mutant-15: formal-egress-contracts
	python3 formal/make_mutant.py m15 $(FORMAL_DIR)/m15
	$(FORMAL_PREPARE) --top stream_miter --param STREAM=14 $(FORMAL_PAIR) --out $(FORMAL_DIR)/m15.il \
		formal/stream_miter.sv rtl/mfe_clock_gate.sv rtl/mfe_read_stream.sv $(FORMAL_DIR)/m15/mfe_read_stream.sv \
		> $(FORMAL_DIR)/m15.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/m15.prepare.log; exit 1; }
	$(call formal_pass,stream_miter,m15)

formal-mutant-102: formal-egress-contracts
	python3 formal/make_mutant.py m102 $(FORMAL_DIR)/m102
	$(FORMAL_PREPARE) --top stream_miter --param STREAM=15 $(FORMAL_PAIR) --out $(FORMAL_DIR)/m102.il \
		formal/stream_miter.sv rtl/mfe_clock_gate.sv rtl/mfe_read_stream.sv $(FORMAL_DIR)/m102/mfe_read_stream.sv \
		> $(FORMAL_DIR)/m102.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/m102.prepare.log; exit 1; }
	$(call formal_pass,stream_miter,m102)

formal-mutant-15-fails:
	mkdir -p $(FORMAL_DIR)
	python3 formal/make_mutant.py early_low $(FORMAL_DIR)/early_low
	$(FORMAL_PREPARE) --top stream_miter --param STREAM=14 --param INVARIANTS=0 $(FORMAL_PAIR) \
		--out $(FORMAL_DIR)/early_low.il formal/stream_miter.sv rtl/mfe_clock_gate.sv rtl/mfe_read_stream.sv \
		$(FORMAL_DIR)/early_low/mfe_read_stream.sv > $(FORMAL_DIR)/early_low.prepare.log 2>&1 || { tail -20 $(FORMAL_DIR)/early_low.prepare.log; exit 1; }
	$(call formal_fail,stream_miter,early_low,stream_miter\.outputs_equal)
