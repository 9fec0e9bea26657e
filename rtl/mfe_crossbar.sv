// Crossbar from the 16 read streams to the 16 output links, 32 bits wide.
// Each output holds a registered one-hot select of one stream for the 16 beats of
// a cell and forms its data as an AND-OR of the stream beats. The select is loaded
// one cycle before beat 0 reaches the stream beat register, and cleared after beat
// 15 unless the next cell follows straight on.
module mfe_crossbar (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  input  logic [511:0]   stream_beat,
  input  logic [15:0]    load,
  input  logic [255:0]   load_select,

  output logic [511:0]   out_data,
  output logic [15:0]    out_valid,
  output logic [15:0]    out_first
);

  for (genvar o = 0; o < 16; o++) begin : g_output
    logic        active;
    logic [3:0]  beat_index;
    logic        cell_end;
    logic        select_clk;
    logic [15:0] select;
    logic [31:0] data;

    assign cell_end = active & (beat_index == 4'd15);

    // beat count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        active <= 1'b0;
        beat_index <= '0;
      end else if (load[o]) begin
        active <= 1'b1;
        beat_index <= '0;
      end else if (active) begin
        active <= !cell_end;
        beat_index <= beat_index + 4'd1;
      end
    end

    // select register
    mfe_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (load[o] | cell_end | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      if (!reset_n) begin
        select <= '0;
      end else if (load[o]) begin
        select <= load_select[16*o +: 16];
      end else begin
        select <= '0;
      end
    end

    // one-hot AND-OR
    always_comb begin
      data = '0;
      for (int i = 0; i < 16; i++) begin
        data = data | (stream_beat[32*i +: 32] & {32{select[i]}});
      end
    end

    assign out_data[32*o +: 32] = data;
    assign out_valid[o] = active;
    assign out_first[o] = active & (beat_index == 4'd0);
  end

endmodule
