// SRAM with a memory BIST access port and a sticky compare flag.
module ctu_bist_collar #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             scan_en,

  // FUNCTIONAL ACCESS
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // BIST ACCESS
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wbit,
  input  logic             bist_cmp,   // check the word read in the previous cycle
  input  logic             bist_ebit,  // expected value of every bit
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [WIDTH-1:0] sram_wdata;
  logic             mismatch;

  // ACCESS SELECT
  assign sram_ce    = bist_sel ? bist_ce : ce;
  assign sram_we    = bist_sel ? bist_we : we;
  assign sram_addr  = bist_sel ? bist_addr : addr;
  assign sram_wdata = bist_sel ? {WIDTH{bist_wbit}} : wdata;

  ctu_sram #(
    .WIDTH(WIDTH)
  ) u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (sram_ce),
    .we     (sram_we),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (rdata)
  );

  // COMPARE
  assign mismatch = |(rdata ^ {WIDTH{bist_ebit}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
