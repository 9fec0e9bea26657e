// Read stream of one input link: reads a granted cell once and turns it into beats.
// The link's buffer macro also serves its partner link, so this stream reads on
// cycles of its own parity only, one word every other cycle. A stream granted on
// the matching parity reads one cycle early and takes its odd beats from the phase
// register, so beat 0 leaves a fixed four cycles after the grant either way.
module mfe_read_stream #(
  parameter logic PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        phase,

  // grant
  input  logic        start,
  input  logic [2:0]  start_slot,
  input  logic        start_last,

  // slot fill level, one count per slot
  input  logic [31:0] word_count,

  // buffer read port
  output logic        read_issue,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,

  // slot return
  output logic        slot_free_valid,
  output logic [2:0]  slot_free_index,

  // to the crossbar
  output logic [31:0] beat
);

  // read side
  logic        reading;
  logic [2:0]  word;
  logic [2:0]  slot;
  logic        last;
  logic        early;
  logic        issued;
  logic        issued_valid;

  logic        current_valid;
  logic [2:0]  current_slot;
  logic [2:0]  current_word;
  logic        current_last;
  logic [3:0]  current_count;

  // beat side
  logic [2:0]  start_delay;
  logic        beat_running;
  logic [3:0]  beat_index;
  logic        beat_early;
  logic        current_beat_valid;
  logic [3:0]  current_index;
  logic        current_early;

  logic        read_clk;
  logic        beat_clk;
  logic [63:0] read_word;
  logic [31:0] high_hold;

  // address select
  assign current_valid = start | reading;
  assign current_slot = start ? start_slot : slot;
  assign current_word = start ? 3'd0 : word;
  assign current_last = start ? start_last : last;
  assign current_count = word_count[4*current_slot +: 4];

  assign read_issue = current_valid & (phase == PARITY);
  assign read_address = {current_slot, current_word};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      issued <= 1'b0;
      issued_valid <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      reading <= current_valid & !(read_issue & (current_word == 3'd7));
      issued <= read_issue;

      // past the slot's written words the stream sends zeros
      issued_valid <= read_issue & ({1'b0, current_word} < current_count);

      // last copy has read word 7
      slot_free_valid <= read_issue & (current_word == 3'd7) & current_last;
    end
  end

  always_ff @(posedge clk) begin
    slot <= current_slot;
    last <= current_last;
    if (read_issue) begin
      word <= current_word + 3'd1;
    end else begin
      word <= current_word;
    end
    if (start) begin
      early <= (phase == PARITY);
    end
    if (read_issue & (current_word == 3'd7)) begin
      slot_free_index <= current_slot;
    end
  end

  // read data register
  mfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issued | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data & {64{issued_valid}};
  end

  // beat sequence, three cycles behind the grant
  assign current_beat_valid = start_delay[2] | beat_running;
  assign current_index = start_delay[2] ? 4'd0 : beat_index;
  assign current_early = start_delay[2] ? early : beat_early;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_delay <= '0;
      beat_running <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], start};
      beat_running <= current_beat_valid & (current_index != 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= current_index + 4'd1;
    beat_early <= current_early;
  end

  // phase register and stream beat register
  mfe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (current_beat_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    high_hold <= read_word[63:32];
    if (!current_index[0]) begin
      beat <= read_word[31:0];
    end else if (current_early) begin
      beat <= high_hold;
    end else begin
      beat <= read_word[63:32];
    end
  end

endmodule
