// Patched netlist of the test design: a multiplexer in front of n0 whose load drives its
// own select, as a promoted multiplexer whose loads reach its own cone
module slc_test (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n0;
  wire n1;
  wire m0;
  wire sn;
  wire q;
  wire s;
  NAND2x2_ASAP7_75t_R e1 (.A(a), .B(b), .Y(n0));
  AO22x1_ASAP7_75t_R m1 (.A1(n1), .A2(c), .B1(sn), .B2(n0), .Y(m0));
  INVx2_ASAP7_75t_R e2 (.A(m0), .Y(n1));
  INVx2_ASAP7_75t_R e5 (.A(n1), .Y(sn));
  SDFHx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(q));
  XNOR2x2_ASAP7_75t_R e3 (.A(q), .B(c), .Y(s));
  INVx2_ASAP7_75t_R e4 (.A(s), .Y(y));
endmodule
