module scan_top (clk,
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

 wire block_out;

 scan_block block (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(block_out));
 BUFx2_ASAP7_75t_R scan_buffer (.A(block_out),
    .Y(scan_out));
 BUFx2_ASAP7_75t_R result_buffer (.A(data),
    .Y(result));
endmodule
