// Reset synchronizer: asserts at once, releases on the second clock edge
module mfe_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // These two flops keep their asynchronous clear, so they stay off the scan
  // chains; test_mode hands the reset pin straight to the logic instead.
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_n = test_mode ? async_reset_n : second_stage;

endmodule
