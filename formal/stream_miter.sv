// Read stream against a mutated copy, on the same inputs and reset, with the egress around them
module stream_miter #(
  parameter int   STREAM = 14,
  parameter logic INVARIANTS = 1'b1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [2:0]  start_slot,
  input  logic        start_last,
  input  logic [31:0] word_count,
  input  logic [63:0] read_data
);

  localparam logic PARITY = 1'(STREAM % 2);

  // read-port phase, as in mfe_egress
  logic phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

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

  // mfe_allocator: grants to one input lie at least three cycles apart
  // (egress_contracts.sv proves it on mfe_egress)
  logic [1:0] recent_start;

  always_ff @(posedge clk) begin
    recent_start <= {recent_start[0], start};
  end

  always_comb begin
    if (!first_cycle && start) begin
      assume (recent_start == 2'b00);
    end
  end

  // The crossbar reads the beat register only in the cycle after a beat was
  // loaded out of reset (egress_contracts.sv proves it on mfe_egress). In the
  // other cycles it may hold anything, as a reset opens the beat gate.
  logic shown;

  always_ff @(posedge clk) begin
    shown <= original.current_beat_valid && reset_n;
  end

  // Scan enable is held low. In scan shift the registers are chained and
  // the function is not defined, and the open clock gates would let a late
  // stream's read register load between its beats.
  logic        read_issue [2];
  logic [5:0]  read_address [2];
  logic        slot_free_valid [2];
  logic [2:0]  slot_free_index [2];
  logic [31:0] beat [2];

  mfe_read_stream #(
    .PARITY (PARITY)
  ) original (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .phase           (phase),
    .start           (start),
    .start_slot      (start_slot),
    .start_last      (start_last),
    .word_count      (word_count),
    .read_issue      (read_issue[0]),
    .read_address    (read_address[0]),
    .read_data       (read_data),
    .slot_free_valid (slot_free_valid[0]),
    .slot_free_index (slot_free_index[0]),
    .beat            (beat[0])
  );

  mfe_read_stream_mutant #(
    .PARITY (PARITY),
    .MUTANT (1'b1)
  ) mutant (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .phase           (phase),
    .start           (start),
    .start_slot      (start_slot),
    .start_last      (start_last),
    .word_count      (word_count),
    .read_issue      (read_issue[1]),
    .read_address    (read_address[1]),
    .read_data       (read_data),
    .slot_free_valid (slot_free_valid[1]),
    .slot_free_index (slot_free_index[1]),
    .beat            (beat[1])
  );

  // equal outputs
  always_comb begin
    outputs_equal: assert (read_issue[0] == read_issue[1]
                           && read_address[0] == read_address[1]
                           && slot_free_valid[0] == slot_free_valid[1]
                           && slot_free_index[0] == slot_free_index[1]
                           && (!shown || beat[0] == beat[1]));
  end

  // Every other register is equal in both, which prepare.py asserts. The
  // invariants below bound where the early flags of the two differ.
  logic        phase_match;
  logic [2:0]  start_delay;
  logic        issued;
  logic        current_beat_valid;
  logic [3:0]  current_index;
  logic        early;
  logic        current_early;
  logic        beat_early;
  logic        mutant_early;
  logic        mutant_current_early;
  logic        mutant_beat_early;
  logic [31:0] high_hold;
  logic [63:0] read_word;

  assign phase_match = phase == PARITY;
  assign start_delay = original.start_delay;
  assign issued = original.issued;
  assign current_beat_valid = original.current_beat_valid;
  assign current_index = original.current_index;
  assign early = original.early;
  assign current_early = original.current_early;
  assign beat_early = original.beat_early;
  assign high_hold = original.high_hold;
  assign read_word = original.read_word;
  assign mutant_early = mutant.early;
  assign mutant_current_early = mutant.current_early;
  assign mutant_beat_early = mutant.beat_early;

  always_comb begin
    if (INVARIANTS && !first_cycle) begin
      // The phase toggles every cycle, so the flag taken at the grant tells
      // the parity of every later cycle of the cell.
      delay0_early: assert (!start_delay[0] || early == !phase_match);
      delay1_early: assert (!start_delay[1] || early == phase_match);
      delay2_early: assert (!start_delay[2] || early == !phase_match);
      beat_parity: assert (!current_beat_valid || phase_match == (current_index[0] == current_early));
      issue_parity: assert (!issued || !phase_match);

      // A late stream loads no read word between an even beat and the odd
      // beat after it, so the held and the present high half are equal.
      late_high: assert (!(current_beat_valid && current_index[0] && !current_early)
                         || high_hold == read_word[63:32]);

      // The flags differ only towards early, and only on a late stream.
      mutant_delay: assert (start_delay == 3'd0 || mutant_early || mutant_early == !phase_match);
      mutant_beat: assert (!beat_early || mutant_beat_early);
      mutant_current: assert (!current_beat_valid || !current_early || mutant_current_early);
    end
  end

endmodule
