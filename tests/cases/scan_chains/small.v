// Two short scan chains, the second through an inverter into a flop behind clock buffers and a gate.
module scan_small (clk,
    scan_en,
    scan_mode,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a1_buf;
 wire b0;
 wire b0_inv;
 wire clk_buf0;
 wire clk_buf1;
 wire gated_clk;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .D(d),
    .QN(a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(d),
    .QN(a1),
    .SE(scan_en),
    .SI(a0));
 BUFx2_ASAP7_75t_R chain0_buffer (.A(a1),
    .Y(a1_buf));
 SDFHx1_ASAP7_75t_SL chain0_flop2 (.CLK(clk),
    .D(d),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(a1_buf));
 BUFx4_ASAP7_75t_R clock_buffer0 (.A(clk),
    .Y(clk_buf0));
 BUFx4_ASAP7_75t_R clock_buffer1 (.A(clk_buf0),
    .Y(clk_buf1));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buf1),
    .ENA(d),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk),
    .D(d),
    .QN(b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R chain1_inverter (.A(b0),
    .Y(b0_inv));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(gated_clk),
    .D(d),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(b0_inv));
endmodule
