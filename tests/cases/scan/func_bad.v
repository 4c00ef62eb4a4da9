module scan_func (clk,
    scan_en,
    data,
    scan_in,
    result,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input scan_in;
 output result;
 output scan_out;

 wire q0;
 wire q1;
 wire mixed;

 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .D(data),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q0));
 XOR2xp5_ASAP7_75t_R leak (.A(q0),
    .B(scan_in),
    .Y(mixed));
 SDFHx1_ASAP7_75t_L second (.CLK(clk),
    .D(mixed),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 BUFx2_ASAP7_75t_R result_buffer (.A(q1),
    .Y(result));
 BUFx2_ASAP7_75t_R scan_buffer (.A(q1),
    .Y(scan_out));
endmodule
