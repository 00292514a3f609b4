// Single-port 256-word SRAM macro with its clock gated to the access cycles.
module ctu_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic macro_clk;

  // The macro sees a clock edge only at the end of an access cycle, so its
  // read data stays put between accesses.
  ctu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  if (WIDTH == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk    (macro_clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end else begin : g_macro
    fakeram_256x128 u_macro (
      .clk    (macro_clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end

endmodule
