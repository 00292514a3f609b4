// Static clock select built from library cells.
module ctu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The select is held constant in each mode and only changes while both
  // clocks are quiet, so a plain AND-OR is glitch-free here. Instantiated
  // cells keep synthesis from restructuring the clock path.
  INVx2_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n),
    .Y (clk_out)
  );

endmodule
