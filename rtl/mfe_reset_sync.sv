// Reset synchronizer: asserts at once, releases on the second clock edge
module mfe_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;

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

  // test mode bypass
  // The select is built from kit cells so that synthesis cannot fold it into
  // the logic behind it. Folded, it left the reset pin on paths that holding
  // test_mode low no longer cuts, and the reset crossing was lost.
  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (async_reset_n),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (reset_n)
  );

endmodule
