// ----------------------------------------------------------------------
// scan_top_outputs_bad.v   Top netlist with badly loaded scan outputs
// ----------------------------------------------------------------------

module dmu (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire head_q;
 wire lockup_q;
 wire out0;
 wire out0_buffered;
 wire out1;
 wire out2;
 wire out3;
 wire top_q;
 wire latch_q;
 wire func_q;
 wire capture_d;

 DFFHQNx1_ASAP7_75t_R \scan_in[0]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[0]),
    .QN(head_q));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk_core),
    .D(head_q),
    .Q(lockup_q));
 dmu_slice u_slice_0 (.clk_core(clk_core),
    .scan_en(scan_en),
    .scan_in({scan_in[3],
    scan_in[2],
    scan_in[1],
    lockup_q}),
    .scan_out({out3,
    out2,
    out1,
    out0}));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(out0),
    .Y(out0_buffered));
 SDFHx1_ASAP7_75t_R \u_xbar/in_data[0]$_DFF_P_  (.CLK(clk_core),
    .D(capture_d),
    .QN(top_q),
    .SE(scan_en),
    .SI(out0_buffered));
 DFFHQNx1_ASAP7_75t_R \scan_out[0]$_DFF_P_  (.CLK(clk_core),
    .D(top_q),
    .QN(scan_out[0]));
 DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(clk_core),
    .D(out1),
    .Q(latch_q));
 DFFHQNx1_ASAP7_75t_R \scan_out[1]$_DFF_P_  (.CLK(clk_core),
    .D(latch_q),
    .QN(scan_out[1]));
 DFFHQNx1_ASAP7_75t_R \scan_out[2]$_DFF_P_  (.CLK(clk_core),
    .D(out2),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_xbar/in_data[1]$_DFF_P_  (.CLK(clk_core),
    .D(out3),
    .QN(func_q),
    .SE(scan_en),
    .SI(top_q));
 INVx2_ASAP7_75t_R rebuffer2 (.A(out3),
    .Y(scan_out[3]));
endmodule
