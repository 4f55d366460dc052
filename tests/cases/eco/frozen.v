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
  wire qc;
  wire both;
  SDFHx1_ASAP7_75t_R ra (.CLK(clk), .D(a), .QN(qa), .SE(scan_en), .SI(scan_in));
  SDFHx1_ASAP7_75t_R rb (.CLK(clk), .D(b), .QN(qb), .SE(scan_en), .SI(qa));
  SDFHx1_ASAP7_75t_R rc (.CLK(clk), .D(c), .QN(qc), .SE(scan_en), .SI(qb));
  NOR2x1_ASAP7_75t_R decide (.A(qa), .B(qb), .Y(both));
  SDFHx1_ASAP7_75t_R ry (.CLK(clk), .D(both), .QN(y), .SE(scan_en), .SI(qc));
endmodule
