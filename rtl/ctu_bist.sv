// March C- controller driving every BIST collar of a partition together.
module ctu_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        running,
  output logic        done,
  input  logic [13:0] collar_fail,
  output logic [13:0] fail_mask,
  output logic        failed,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_cmp,
  output logic        bist_ebit,
  output logic        bist_clear
);

  // March elements, in order: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), up(r0). Elements 1 to 4 read and then write each address,
  // which takes two cycles on a single-port macro. A read expects the
  // inverse of bit 0 of the element number, and a write stores bit 0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic       second;   // second operation of a read-write pair
  logic       active;   // an operation is on the collar bus this cycle
  logic [1:0] tail;     // last read in its compare cycle, then the fail flags settle

  logic [2:0] next_element;
  logic [7:0] next_addr;
  logic       next_second;
  logic       next_active;
  logic       pair;
  logic       descending;
  logic       end_of_element;

  // NEXT OPERATION
  assign pair           = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign end_of_element = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);

  always_comb begin
    next_element = element;
    next_addr    = bist_addr;
    next_second  = 1'b0;
    next_active  = 1'b1;
    if (pair && !second) begin
      next_second = 1'b1;
    end else if (!end_of_element) begin
      next_addr = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else if (element != LAST_ELEMENT) begin
      next_element = element + 3'd1;
      next_addr    = (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
    end else begin
      next_active = 1'b0;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      element   <= '0;
      second    <= 1'b0;
      bist_addr <= '0;
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_wbit <= 1'b0;
    end else if (start && !running) begin
      active    <= 1'b1;
      element   <= '0;
      second    <= 1'b0;
      bist_addr <= '0;
      bist_ce   <= 1'b1;
      bist_we   <= 1'b1;
      bist_wbit <= 1'b0;
    end else if (active) begin
      active    <= next_active;
      element   <= next_element;
      second    <= next_second;
      bist_addr <= next_addr;
      bist_ce   <= next_active;
      bist_we   <= next_second || (next_element == 3'd0);
      bist_wbit <= next_element[0];
    end
  end

  // COMPARE, ONE CYCLE AFTER EACH READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cmp  <= 1'b0;
      bist_ebit <= 1'b0;
    end else begin
      bist_cmp  <= bist_ce && !bist_we;
      bist_ebit <= !element[0];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      bist_sel   <= 1'b0;
      done       <= 1'b0;
      failed     <= 1'b0;
      fail_mask  <= '0;
      tail       <= '0;
      bist_clear <= 1'b1;
    end else begin
      bist_clear <= start && !running;
      tail       <= {tail[0], active && !next_active};
      if (start && !running) begin
        running   <= 1'b1;
        bist_sel  <= 1'b1;
        done      <= 1'b0;
        failed    <= 1'b0;
        fail_mask <= '0;
      end else if (tail[1]) begin
        running   <= 1'b0;
        bist_sel  <= 1'b0;
        done      <= 1'b1;
        failed    <= |collar_fail;
        fail_mask <= collar_fail;
      end
    end
  end

endmodule
