module qm_slice (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire stage;

  DFFHQNx1_ASAP7_75t_R u_stage (.CLK(core_clk), .D(d), .QN(stage));
  BUFx2_ASAP7_75t_R u_port (.A(stage), .Y(q));
endmodule
