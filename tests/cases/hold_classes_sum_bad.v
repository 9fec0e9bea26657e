// Two instances named as hold buffers, of which hold2 is an AND gate. The
// classes then cover one of the two, and the classifier must fail.
module hold_sum_bad (clk, d, q);
 input clk;
 input d;
 output q;

 wire launch;
 wire held;
 wire gated;

 SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(launch), .SE(1'b0), .SI(1'b0));
 HB1xp67_ASAP7_75t_L hold1 (.A(launch), .Y(held));
 AND2x2_ASAP7_75t_L hold2 (.A(held), .B(d), .Y(gated));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(d), .QN(q), .SE(1'b0), .SI(gated));
endmodule
