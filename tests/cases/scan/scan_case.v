// Test input written for the scan tracer (tests/scan/cases.sh): one chain of two scan flops that leaves
// through a clamp AND2, whose enable comes from logic, and then through an AND2 opened by scan_mode, as the
// top's scan outputs of the partition's chains are built. The tracer must follow it and the chain must shift;
// tests/scan/cases.sh also makes a broken copy whose gate clamp_en opens, which the tracer must reject.
module scan_case (clk, scan_en, scan_mode, clamp_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input clamp_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0;
  wire q1;
  wire nclamp;
  wire pass;
  wire clamped;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R u_inv (.A(clamp_en), .Y(nclamp));
  OR2x2_ASAP7_75t_R u_pass (.A(nclamp), .B(scan_mode), .Y(pass));
  AND2x2_ASAP7_75t_R u_clamp (.A(q1), .B(pass), .Y(clamped));
  AND2x2_ASAP7_75t_R u_gate (.A(clamped), .B(scan_mode), .Y(scan_out[0]));
endmodule
