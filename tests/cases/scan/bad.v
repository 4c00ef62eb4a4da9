module scan_pair (clk,
    rst_n,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q1_0;
 wire q1_1;
 wire q1_1_n;
 wire q1_2;
 wire gated;
 wire tie_low;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 ICGx2_ASAP7_75t_R gate (.CLK(clk),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R flop0_0 (.CLK(clk),
    .D(data[0]),
    .QN(q0_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop0_1 (.CLK(gated),
    .D(q0_0),
    .QN(q0_1),
    .SE(scan_en),
    .SI(q0_0));
 SDFHx2_ASAP7_75t_R flop0_2 (.CLK(clk),
    .D(q0_1),
    .QN(q0_2),
    .SE(scan_en),
    .SI(q0_1));
 BUFx2_ASAP7_75t_R out0 (.A(q0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop1_0 (.CLK(clk),
    .D(data[1]),
    .QN(q1_0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R flop1_1 (.CLK(gated),
    .D(q1_0),
    .QN(q1_1),
    .SE(scan_en),
    .SI(tie_low));
 INVx1_ASAP7_75t_R invert1 (.A(q1_1),
    .Y(q1_1_n));
 SDFHx1_ASAP7_75t_R flop1_2 (.CLK(clk),
    .D(q1_1),
    .QN(q1_2),
    .SE(scan_en),
    .SI(q1_1_n));
 BUFx2_ASAP7_75t_R out1 (.A(q1_2),
    .Y(scan_out[1]));
endmodule
