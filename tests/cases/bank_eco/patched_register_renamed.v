// Patched netlist of the test design: a register renamed and its next state changed
module slc_test (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n0;
  wire n1;
  wire q;
  wire s;
  NAND2x2_ASAP7_75t_R e1 (.A(a), .B(b), .Y(n0));
  INVx2_ASAP7_75t_R e2 (.A(n0), .Y(n1));
  SDFHx1_ASAP7_75t_R \other$_DFF_P_  (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(q));
  XNOR2x2_ASAP7_75t_R e3 (.A(q), .B(c), .Y(s));
  INVx2_ASAP7_75t_R e4 (.A(s), .Y(y));
endmodule
