// Two scan chains, the second with one flop's scan enable tied low
module scan_case (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_in;
 wire chain0_middle;
 wire chain1_middle;
 wire chain1_inverted;
 wire unused0;
 wire unused1;

 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_R chain0_first (.CLK(core_clk),
    .D(1'b0),
    .QN(chain0_middle),
    .SE(scan_en),
    .SI(chain0_in));
 SDFHx1_ASAP7_75t_R chain0_last (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain0_middle));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(core_clk),
    .D(1'b0),
    .QN(chain1_middle),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L middle_inverter (.A(chain1_middle),
    .Y(chain1_inverted));
 SDFHx1_ASAP7_75t_SL chain1_last (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[1]),
    .SE(1'b0),
    .SI(chain1_inverted));
endmodule
