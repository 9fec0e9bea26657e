// Reset synchronizer. The reset pin clears the first two flops at once, and they release
// on the second clock edge after it rises. Two plain flops then carry both edges into the
// domain, so the logic sees reset_n fall two clock edges after the pin falls and rise
// four edges after the pin rises, each time on a clock edge.
module mfe_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;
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

  // The cleared flops fall at any time in the cycle, and the reset tree would bring
  // that edge to some flops before a clock edge and to others after it. A table
  // write could then load a cleared address with its enable still set.
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
    fourth_stage <= third_stage;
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
    .B2 (fourth_stage),
    .Y  (reset_n)
  );

endmodule
