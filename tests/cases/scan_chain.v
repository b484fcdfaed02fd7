module eor_slice (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \first[0]$_DFF_P_  (.CLK(core_clk),
    .D(net5),
    .QN(net2),
    .SE(scan_en),
    .SI(net1));
 INVx1_ASAP7_75t_L hold1 (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \second$_DFF_P_  (.CLK(core_clk),
    .D(net2),
    .QN(net4),
    .SE(scan_en),
    .SI(net3));
 BUFx2_ASAP7_75t_R output1 (.A(net4),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL third (.CLK(core_clk),
    .D(net4),
    .QN(net5),
    .SE(scan_en),
    .SI(scan_in[1]));
 assign scan_out[1] = net5;
endmodule
