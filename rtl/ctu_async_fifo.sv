// Dual-clock FIFO with Gray-coded pointers and words held in write-side flops.
module ctu_async_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 4
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  // Both resets come from one source on the side with the slower clock, and
  // the faster side takes it through a synchronizer. A side in reset clears
  // its pointer and its copy of the other side's pointer, so both sides agree
  // on an empty FIFO once both resets have ended. The order matters at entry:
  // when the source is on the write side, the reader is in reset within three
  // of its fast cycles, before the cleared write pointer (one slow cycle
  // later) can reach it, so it never sees a pointer move backwards and never
  // reads a stale word. When the source is on the read side, the reader is
  // in reset at once. A source on the faster side breaks this order.

  localparam int AW = $clog2(DEPTH);
  localparam logic [AW:0] FULL_MASK = (AW + 1)'(3) << (AW - 1);

  logic [WIDTH-1:0] words [DEPTH];

  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] wr_bin_next;
  logic [AW:0] rd_gray_at_wr;
  logic        wr_push;

  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_bin_next;
  logic [AW:0] wr_gray_at_rd;
  logic        rd_pop;

  // WRITE SIDE
  assign wr_ready    = (wr_gray != (rd_gray_at_wr ^ FULL_MASK));
  assign wr_push     = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      words[wr_bin[AW-1:0]] <= wr_data;
    end
  end

  ctu_sync #(
    .WIDTH(AW + 1)
  ) u_rd_gray_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_at_wr)
  );

  // READ SIDE
  assign rd_valid    = (rd_gray != wr_gray_at_rd);
  assign rd_pop      = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_data     = words[rd_bin[AW-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  ctu_sync #(
    .WIDTH(AW + 1)
  ) u_wr_gray_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_at_rd)
  );

endmodule
