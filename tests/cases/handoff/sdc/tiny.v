module tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_qn;
  wire middle;
  wire capture_qn;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_qn));
  INVx1_ASAP7_75t_R invert (.A(launch_qn), .Y(middle));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(middle), .QN(capture_qn));
  BUFx2_ASAP7_75t_R drive (.A(capture_qn), .Y(q));
endmodule
