// New synthesis netlist of a small test design
module slc_test (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire q;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
  XOR2x2_ASAP7_75t_R g2 (.A(q), .B(c), .Y(y));
endmodule
