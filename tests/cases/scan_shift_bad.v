module scan_case (core_clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input d;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire n0;
 wire a0;
 wire a1;
 wire a1_bar;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire c0;
 wire c1;
 wire c2;
 wire c2_buffered;
 wire d0;
 wire d1;
 wire d2;
 wire gated_clk;

 BUFx2_ASAP7_75t_R in_buffer_0 (.A(scan_in[0]),
    .Y(n0));
 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(core_clk),
    .D(d),
    .QN(a0),
    .SE(scan_en),
    .SI(n0));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(core_clk),
    .D(a0),
    .QN(a1),
    .SE(scan_en),
    .SI(d));
 INVx1_ASAP7_75t_R inverter_0 (.A(a1),
    .Y(a1_bar));
 SDFHx1_ASAP7_75t_R \a[2]$_DFF_P_  (.CLK(core_clk),
    .D(d),
    .QN(a2),
    .SE(scan_en),
    .SI(a1_bar));
 BUFx2_ASAP7_75t_R out_buffer_0 (.A(a2),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_sync.stage_first$_DFF_P_  (.CLK(core_clk),
    .D(d),
    .QN(b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_sync.stage_last$_DFF_P_  (.CLK(core_clk),
    .D(b0),
    .QN(b1),
    .SE(scan_en),
    .SI(b0));
 SDFHx1_ASAP7_75t_R \u_sync_late.stage_first$_DFF_P_  (.CLK(core_clk),
    .D(b1),
    .QN(b2),
    .SE(scan_en),
    .SI(b1));
 BUFx2_ASAP7_75t_R out_buffer_1 (.A(b2),
    .Y(scan_out[1]));
 ICGx1_ASAP7_75t_R u_clock_gate (.CLK(core_clk),
    .ENA(d),
    .GCLK(gated_clk),
    .SE(1'b0));
 SDFHx1_ASAP7_75t_L \c[0]$_DFF_P_  (.CLK(gated_clk),
    .D(d),
    .QN(c0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \c[1]$_DFF_P_  (.CLK(gated_clk),
    .D(c0),
    .QN(c1),
    .SE(scan_en),
    .SI(c0));
 SDFHx1_ASAP7_75t_L \c[2]$_DFF_P_  (.CLK(gated_clk),
    .D(c1),
    .QN(c2),
    .SE(scan_en),
    .SI(c1));
 BUFx2_ASAP7_75t_SL out_buffer_2 (.A(c2),
    .Y(c2_buffered));
 BUFx2_ASAP7_75t_R out_buffer_3 (.A(c2_buffered),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \d[0]$_DFF_P_  (.CLK(core_clk),
    .D(d),
    .QN(d0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \d[1]$_DFF_P_  (.CLK(core_clk),
    .D(d0),
    .QN(d1),
    .SE(scan_en),
    .SI(d0));
 SDFHx1_ASAP7_75t_R \d[2]$_DFF_P_  (.CLK(core_clk),
    .D(d1),
    .QN(d2),
    .SE(scan_en),
    .SI(d1));
 BUFx2_ASAP7_75t_R out_buffer_4 (.A(d2),
    .Y(scan_out[0]));
endmodule
