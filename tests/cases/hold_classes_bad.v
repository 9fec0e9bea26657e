// One hold buffer between two scan flops, and a behavioural line that the
// hold buffer classifier must refuse (line 14).
module hold_bad (clk, d, q);
 input clk;
 input d;
 output q;

 wire launch;
 wire held;

 SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(launch), .SE(1'b0), .SI(1'b0));
 BUFx2_ASAP7_75t_L hold1 (.A(launch), .Y(held));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(d), .QN(q), .SE(1'b0), .SI(held));
 always @(posedge clk) q <= d;
endmodule
