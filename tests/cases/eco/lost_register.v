module tiny(clk, a, b, c, scan_en, scan_in, y);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input scan_in;
  output y;
  wire qa;
  wire qb;
  wire both;
  DFFHQNx1_ASAP7_75t_R ra (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_R rb (.CLK(clk), .D(b), .QN(qb));
  NOR2x1_ASAP7_75t_R decide (.A(qa), .B(qb), .Y(both));
  DFFHQNx1_ASAP7_75t_R ry (.CLK(clk), .D(both), .QN(y));
endmodule
