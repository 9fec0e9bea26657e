// Bad input for the reset tree check: the cleared flop drives a logic flop
// through a gate, as the tile did before its plain reset flops.
module reset_tree_bad (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  wire first_n;
  wire second_n;
  wire high;
  wire gated;
  wire state_n;

  TIEHIx1_ASAP7_75t_L u_tie (.H(high));

  DFFASRHQNx1_ASAP7_75t_L \u_sync.first_stage (.QN(first_n), .CLK(clk), .D(high), .RESETN(rst_n), .SETN(high));
  DFFASRHQNx1_ASAP7_75t_L \u_sync.second_stage (.QN(second_n), .CLK(clk), .D(first_n), .RESETN(rst_n), .SETN(high));

  NOR2x1_ASAP7_75t_L u_gate (.A(second_n), .B(d), .Y(gated));
  DFFHQNx1_ASAP7_75t_L \u_logic.state (.QN(state_n), .CLK(clk), .D(gated));
  INVx1_ASAP7_75t_L u_out (.A(state_n), .Y(q));

endmodule
