// Two-flop synchronizer for a level from another clock domain
module mfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  // No reset, so that nothing but the foreign level reaches the first stage.
  // The output is settled two edges after the source's own reset.
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
