module qm_top (core_clk, d_in, q_out);
  input core_clk;
  input d_in;
  output q_out;
  wire launch;
  wire capture;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(core_clk), .D(d_in), .QN(launch));
  qm_slice u_slice_0 (.core_clk(core_clk), .d(launch), .q(capture));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(core_clk), .D(capture), .QN(q_out));
endmodule
