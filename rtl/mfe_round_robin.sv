// Round-robin arbiter, priority starts after the last winner
module mfe_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             grant_any
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic             masked_any;

  // bit k set when any bit below k is set, in log depth
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] prefix;
    prefix = value;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      prefix = prefix | (prefix << distance);
    end
    return prefix << 1;
  endfunction

  assign masked_request = request & priority_mask;
  assign masked_below = any_below(masked_request);
  assign plain_below = any_below(request);
  assign masked_any = |masked_request;

  // first request above the mask, else the first one
  assign grant = masked_any ? (masked_request & ~masked_below) : (request & ~plain_below);
  assign grant_any = |request;

  // The bits below the winner's own prefix are the bits above the winner,
  // so the next mask comes from the prefix and not from the grant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else if (grant_any) begin
      priority_mask <= masked_any ? masked_below : plain_below;
    end
  end

endmodule
