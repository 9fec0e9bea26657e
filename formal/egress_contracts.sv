// Egress: grants to one read stream lie at least three cycles apart, and the
// crossbar reads a stream's beat only after the stream has loaded one
module egress_contracts #(
  parameter int   DESC_DEPTH = 3,
  parameter logic INVARIANTS = 1'b1
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                desc_valid,
  input  logic [3:0]          desc_link,
  input  logic [2:0]          desc_slot,
  input  logic [15:0]         desc_outputs,
  input  logic [16*8*4-1:0]   slot_word_count,
  input  logic [8*64-1:0]     buf_read_data,
  input  logic [15:0]         tx_credit
);

  mfe_egress #(
    .DESC_DEPTH (DESC_DEPTH)
  ) dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_link        (desc_link),
    .desc_slot        (desc_slot),
    .desc_outputs     (desc_outputs),
    .desc_release     (),
    .slot_free_valid  (),
    .slot_free_index  (),
    .slot_word_count  (slot_word_count),
    .credit_count     (),
    .buf_read_enable  (),
    .buf_read_address (),
    .buf_read_data    (buf_read_data),
    .tx_valid         (),
    .tx_sop           (),
    .tx_data          (),
    .tx_credit        (tx_credit)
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

  // grants of the last two cycles, by input
  logic [15:0] grant;
  logic [15:0] recent [2];

  assign grant = dut.input_grant;

  always_ff @(posedge clk) begin
    recent[0] <= grant;
    recent[1] <= recent[0];
  end

  always_comb begin
    if (!first_cycle) begin
      grant_spacing: assert ((grant & (recent[0] | recent[1])) == 16'h0000);
    end
  end

  // streams that loaded a beat in the last cycle, out of reset
  logic [15:0] shown;
  logic [2:0]  start_delay [16];
  logic [15:0] beat_valid;
  logic [3:0]  beat_index [16];

  for (genvar i = 0; i < 16; i++) begin : g_stream
    assign start_delay[i] = dut.g_stream[i].u_stream.start_delay;
    assign beat_valid[i] = dut.g_stream[i].u_stream.current_beat_valid;
    assign beat_index[i] = dut.g_stream[i].u_stream.current_index;

    always_ff @(posedge clk) begin
      shown[i] <= beat_valid[i] && reset_n;
    end

    // The input stays busy until beat 12 of its cell, so the next cell's
    // beat 0 follows beat 15 at the earliest.
    logic       running;
    logic [3:0] next_beat;
    logic [3:0] count;

    assign running = dut.g_stream[i].u_stream.beat_running;
    assign next_beat = dut.g_stream[i].u_stream.beat_index;
    assign count = dut.u_allocator.input_count[i];

    always_comb begin
      if (INVARIANTS && !first_cycle && running) begin
        if (next_beat <= 4'd11) begin
          assert (count == 4'd12 - next_beat && !dut.u_allocator.input_idle[i]);
        end
        if (next_beat <= 4'd12) begin
          assert (start_delay[i] == 3'd0 && !grant[i]);
        end
        if (next_beat == 4'd13) begin
          assert (start_delay[i] == 3'd0);
        end
        if (next_beat == 4'd14) begin
          assert (start_delay[i][2:1] == 2'd0);
        end
        if (next_beat == 4'd15) begin
          assert (!start_delay[i][2]);
        end
        assert (next_beat != 4'd0);
      end
    end
  end

  for (genvar o = 0; o < 16; o++) begin : g_select
    logic [3:0]  count;
    logic [15:0] granted;
    logic [15:0] select;
    logic [3:0]  cell_beat;

    assign count = dut.u_allocator.output_count[o];
    assign granted = dut.u_allocator.select[o];
    assign select = dut.u_crossbar.g_output[o].select;
    assign cell_beat = dut.u_crossbar.g_output[o].beat_index;

    always_comb begin
      if (!first_cycle) begin
        select_shown: assert ((select & ~shown) == 16'h0000);
      end
      if (INVARIANTS && !first_cycle) begin
        // The output counts the cell in step with the granted stream, which
        // starts when the count is 15 and loads beat 0 when it is 12, in the
        // cycle of the crossbar load.
        assert (!dut.u_allocator.output_free[o] || count == 4'd0);
        assert (!dut.u_allocator.output_start[o] || count == 4'd12);
        assert (select == 16'h0000 || dut.u_crossbar.g_output[o].active);
        for (int i = 0; i < 16; i++) begin
          if (granted[i]) begin
            assert (count != 4'd15 || grant[i]);
            assert (count != 4'd14 || start_delay[i][0]);
            assert (count != 4'd13 || start_delay[i][1]);
            assert (count != 4'd12 || start_delay[i][2]);
          end
          if (select[i] && cell_beat != 4'd15) begin
            assert (beat_valid[i] && beat_index[i] == cell_beat + 4'd1);
          end
        end
      end
    end
  end

  // An input is granted only while idle, and then counts a whole cell.
  always_comb begin
    if (INVARIANTS && !first_cycle) begin
      for (int i = 0; i < 16; i++) begin
        assert (!dut.u_allocator.input_idle[i] || dut.u_allocator.input_count[i] == 4'd0);
        assert (!grant[i] || dut.u_allocator.input_count[i] == 4'd15);
      end
    end
  end

endmodule
