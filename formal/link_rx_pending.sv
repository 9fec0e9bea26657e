// Link receiver with its neighbours' contracts: the pending-header FIFO is never pushed when full
module link_rx_pending #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic [31:0] rx_data,
  input  logic        head_grant,
  input  logic        drop_valid,
  input  logic [2:0]  drop_slot,
  input  logic        word_written,
  input  logic [2:0]  word_written_slot,
  input  logic        slot_free_valid,
  input  logic [2:0]  slot_free_index
);

  logic        head_valid;
  logic [2:0]  head_slot;

  mfe_link_rx dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_sop            (rx_sop),
    .rx_data           (rx_data),
    .rx_credit         (),
    .head_valid        (head_valid),
    .head_multicast    (),
    .head_epoch        (),
    .head_group        (),
    .head_slot         (head_slot),
    .head_check_ok     (),
    .head_grant        (head_grant),
    .drop_valid        (drop_valid),
    .drop_slot         (drop_slot),
    .dead_slots        (),
    .word_valid        (),
    .word_slot         (),
    .word_index        (),
    .word_data         (),
    .word_written      (word_written),
    .word_written_slot (word_written_slot),
    .slot_word_count   (),
    .slot_free_valid   (slot_free_valid),
    .slot_free_index   (slot_free_index),
    .event_overrun     (),
    .event_framing     ()
  );

  // reset in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!reset_n);
    end
  end

  // Lookup stages 2 and 3 and the slots held by the egress, as seen from the
  // link. The lookup registers a granted header twice and then either writes
  // its descriptor or drops it, and the egress returns the slot of each
  // descriptor once, after its last copy has read word 7.
  logic       stage2_valid;
  logic [2:0] stage2_slot;
  logic       stage3_valid;
  logic [2:0] stage3_slot;
  logic [7:0] handed;
  logic       described;

  assign described = stage3_valid && !drop_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      handed <= 8'h00;
    end else begin
      stage2_valid <= head_valid && head_grant;
      stage3_valid <= stage2_valid;
      handed <= (handed & ~(slot_free_valid ? 8'(1 << slot_free_index) : 8'h00))
              | (described ? 8'(1 << stage3_slot) : 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    stage2_slot <= head_slot;
    stage3_slot <= stage2_slot;
  end

  // neighbour contracts
  always_comb begin
    // mfe_lookup: drop_valid and drop_slot come from its stage 3
    if (drop_valid) begin
      assume (stage3_valid && drop_slot == stage3_slot);
    end

    // mfe_egress: the read stream frees a slot only for a descriptor it holds
    if (slot_free_valid) begin
      assume (handed[slot_free_index]);
    end
  end

  // FIFO state
  logic [3:0] count;
  logic [2:0] slot [DEPTH];
  logic [7:0] free_slots;
  logic [7:0] dropped_slots;

  assign count = 4'(dut.u_pending.count);
  assign free_slots = dut.free_slots;
  assign dropped_slots = dut.dropped_slots;

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    assign slot[k] = dut.u_pending.entries[k][15:13];
  end

  // The FIFO loads its last entry from a push during a pop only when it is
  // full, which is where the mutant acts. A push alone would overflow it.
  always_comb begin
    depth_match: assert (dut.u_pending.DEPTH == DEPTH);
    if (!first_cycle) begin
      full_push_pop: assert (!(dut.pop && dut.push && count == 4'(DEPTH)));
      full_push: assert (!(dut.push && count >= 4'(DEPTH)));
    end
  end

  // Each waiting header holds its own slot, which is neither free nor on its
  // way back. Those of the lookup stages and the egress are not free either.
  always_comb begin
    if (!first_cycle) begin
      count_range: assert (count <= 4'(DEPTH));

      for (int k = 0; k < DEPTH; k++) begin
        if (k < count) begin
          assert (!free_slots[slot[k]]);
          assert (!dropped_slots[slot[k]]);
          assert (!handed[slot[k]]);
          assert (!(stage2_valid && stage2_slot == slot[k]));
          assert (!(stage3_valid && stage3_slot == slot[k]));
          for (int j = 0; j < k; j++) begin
            assert (slot[j] != slot[k]);
          end
        end
      end

      if (stage2_valid) begin
        stage2_held: assert (!free_slots[stage2_slot] && !dropped_slots[stage2_slot] && !handed[stage2_slot]);
      end
      if (stage3_valid) begin
        stage3_held: assert (!free_slots[stage3_slot] && !dropped_slots[stage3_slot] && !handed[stage3_slot]);
      end
      if (stage2_valid && stage3_valid) begin
        stages_distinct: assert (stage2_slot != stage3_slot);
      end

      for (int s = 0; s < 8; s++) begin
        if (handed[s]) begin
          assert (!free_slots[s] && !dropped_slots[s]);
        end
        if (free_slots[s]) begin
          assert (!dropped_slots[s]);
        end
      end
    end
  end

endmodule
