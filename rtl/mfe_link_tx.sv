// Output link: output register, tx_sop on beat 0, and the tx_credit input register
module mfe_link_tx (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [31:0] out_data,
  input  logic        out_valid,
  input  logic        out_first,
  output logic        credit_return,

  output logic        tx_valid,
  output logic        tx_sop,
  output logic [31:0] tx_data,
  input  logic        tx_credit
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      tx_valid <= out_valid;
      tx_sop <= out_first;
      credit_return <= tx_credit;
    end
  end

  // The data register also loads the cycle after a cell, when the crossbar
  // select is clear, so the pins return to zero between cells. In reset it
  // loads zero, because the select clears at the same edge.
  mfe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (out_valid | tx_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tx_data <= out_data & {32{reset_n}};
  end

endmodule
