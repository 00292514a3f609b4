// Parked-update store and the buffer of drained updates waiting for admission.
module ctu_park_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PARK WRITE FROM THE WRITE STAGE
  input  logic             write_park,
  input  logic [7:0]       write_park_index,
  input  ctu_part_pkg::park_word_t write_park_word,

  // DRAIN AND FLUSH READS, REQUESTED IN ODD CYCLES
  input  logic             drain_request,
  input  logic [7:0]       drain_index,
  input  logic             flush_request,
  input  logic [7:0]       flush_index,
  input  logic             flush_expire,     // the read is for an expiry, not the BIST flush

  // DRAIN BUFFER
  output logic [2:0]       entry_ready,
  output logic [2:0]       entry_flush,
  output logic [2:0]       entry_expire,
  output ctu_part_pkg::park_word_t entry_word [3],
  output logic [2:0]       entry_older [3],   // entry_older[i][j]: i was filled before j
  output logic [1:0]       entries_used,
  output logic             entry_free,
  input  logic [2:0]       entry_take,

  // BIST
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wbit,
  input  logic             bist_cmp,
  input  logic             bist_ebit,
  input  logic             bist_clear,
  output logic [1:0]       collar_fail
);

  import ctu_part_pkg::*;

  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] allocate;
  logic               request;
  logic [7:0]         request_index;

  logic               read_valid;
  logic [7:0]         read_index;
  logic [ENTRIES-1:0] read_entry;
  logic               capture_valid;
  logic [ENTRIES-1:0] capture_entry;

  logic               park_ce;
  logic [7:0]         park_addr;
  logic [255:0]       park_rdata;

  // ALLOCATION
  assign request       = drain_request || flush_request;
  assign request_index = drain_request ? drain_index : flush_index;

  always_comb begin
    allocate = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        allocate = '0;
        allocate[e] = request;
      end
    end
  end

  assign entry_free = entry_busy != '1;

  // Admission keeps a free entry for every request, so none is dropped here.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!request || entry_free);
      assert (!(drain_request && flush_request));
    end
  end

  always_comb begin
    entries_used = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entries_used = entries_used + 2'(entry_busy[e]);
    end
  end

  // READ, ONE EVEN CYCLE AFTER THE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid    <= request;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index    <= request_index;
    read_entry    <= allocate;
    capture_entry <= read_entry;
  end

  assign park_ce   = read_valid || write_park;
  assign park_addr = read_valid ? read_index : write_park_index;

  // PARKED STORE MACROS
  ctu_bist_collar #(.WIDTH(128)) u_park_ram0 (
    .clk(clk), .scan_en(scan_en), .ce(park_ce), .we(write_park), .addr(park_addr),
    .wdata(write_park_word[127:0]), .rdata(park_rdata[127:0]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[0])
  );

  ctu_bist_collar #(.WIDTH(128)) u_park_ram1 (
    .clk(clk), .scan_en(scan_en), .ce(park_ce), .we(write_park), .addr(park_addr),
    .wdata(write_park_word[255:128]), .rdata(park_rdata[255:128]),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[1])
  );

  // DRAIN BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy  <= '0;
      entry_ready <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          entry_busy[e]  <= 1'b1;
          entry_ready[e] <= 1'b0;
        end else if (entry_take[e]) begin
          entry_busy[e]  <= 1'b0;
          entry_ready[e] <= 1'b0;
        end else if (capture_valid && capture_entry[e]) begin
          entry_ready[e] <= 1'b1;
        end
      end
    end
  end

  // A new entry is younger than every other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_older[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          for (int j = 0; j < ENTRIES; j++) begin
            entry_older[e][j] <= 1'b0;
            if (j != e) begin
              entry_older[j][e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        entry_flush[e]  <= flush_request && !flush_expire;
        entry_expire[e] <= flush_request && flush_expire;
      end
      if (capture_valid && capture_entry[e]) begin
        entry_word[e] <= park_word_t'(park_rdata);
      end
    end
  end

endmodule
