// Four-state reset check of one partition: no control output is unknown once the resets have acted.
`timescale 1ns / 1ps

module ctu_part_xcheck;

  import ctu_xcheck_pkg::*;

  localparam real CORE_PERIOD = 0.840;
  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = 400;       // 256 sets, the reset registers and the pipeline
  localparam int QUEUE_ENTRIES = 4;
  localparam logic [2:0] PART_ID = 3'd5;
  localparam logic [9:0] REG_STATUS = 10'h002;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // DUT
  // Every input is known from time 0 and stays idle, apart from one ring read.
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         upd_valid = 1'b0;
  logic [207:0] upd_data = '0;
  logic [7:0]   upd_set = '0;
  logic [7:0]   upd_sig = '0;
  logic [2:0]   upd_engine = '0;
  logic         upd_credit;
  logic         vrd_valid;
  logic [39:0]  vrd_data;
  logic [2:0]   vrd_engine;
  logic [7:0]   vrd_credit = '0;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [2:0]   part_id = PART_ID;
  bit           core_checked = 0;
  bit           ring_checked = 0;

  ctu_part dut (.*);

  ctu_xcheck_ring ring (
    .clk      (ring_clk),
    .check    (ring_checked),
    .out_valid(ring_in_valid),
    .out_data (ring_in_data),
    .in_valid (ring_out_valid),
    .in_data  (ring_out_data)
  );

  // CORE OUTPUTS
  // Outputs are sampled at the falling edge, half a cycle after they change.
  int credits = 0;

  always @(negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown({upd_credit, vrd_valid, vrd_engine}))
        fail("unknown control output",
             $sformatf("upd_credit %b vrd_valid %b vrd_engine %b", upd_credit, vrd_valid, vrd_engine));
      if (vrd_valid === 1'b1)
        fail("verdict without update", $sformatf("vrd_data %h", vrd_data));
      if (upd_credit === 1'b1 && core_rst_n !== 1'b1)
        fail("credit in reset", "upd_credit high while core_rst_n is not 1");
      if (upd_credit === 1'b1)
        credits++;
    end
  end

  // SEQUENCE
  // The sweep ends with one credit for each input-queue entry. STATUS is
  // then read over the ring.
  logic [31:0] status;
  bit          ok;

  initial begin
    fork
      begin
        hold_reset(core_clk, core_rst_n, core_checked, CORE_RESET_CYCLES, "core");
        repeat (SWEEP_CYCLES) @(posedge core_clk);
      end
      hold_reset(ring_clk, ring_rst_n, ring_checked, RING_RESET_CYCLES, "ring");
    join

    if (credits != QUEUE_ENTRIES)
      fail("sweep", $sformatf("%0d credits after the clearing sweep, expected %0d", credits, QUEUE_ENTRIES));
    ring.read({1'b0, PART_ID} + 4'd1, REG_STATUS, status, ok);
    if (!ok || status[0] !== 1'b1)
      fail("status", $sformatf("STATUS read %s: %h, expected the sweep ended", ok ? "answered" : "refused", status));
    repeat (8) @(posedge ring_clk);

    verdict("ctu_part", $sformatf("%0d credits, STATUS %h", credits, status));
    $finish;
  end

endmodule
