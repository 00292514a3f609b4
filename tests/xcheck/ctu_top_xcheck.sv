// Four-state reset check of the top with its partitions: no control output is unknown once the resets have acted.
`timescale 1ns / 1ps

`define ENGINE_PORTS(k) \
    .eng``k``_upd_valid(1'b0), \
    .eng``k``_upd_ready(upd_ready[k]), \
    .eng``k``_upd_data ('0), \
    .eng``k``_vrd_valid(vrd_valid[k]), \
    .eng``k``_vrd_data (vrd_data[k])

module ctu_top_xcheck;

  import ctu_xcheck_pkg::*;

  localparam real CORE_PERIOD = 0.840;
  localparam real RING_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int SCAN_CHAINS = 8 * 8 + 40;  // eight partitions and the top's own chains
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int STATUS_POLLS = 40;
  localparam int READY_CYCLES = 40;        // a register write takes effect within ten core cycles
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h003;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // DUT
  // Every input is known from time 0. The engines offer nothing.
  logic                    core_rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic [7:0]              upd_ready;
  logic [7:0]              vrd_valid;
  logic [7:0][39:0]        vrd_data;
  logic                    ring_in_valid;
  logic [47:0]             ring_in_data;
  logic                    ring_out_valid;
  logic [47:0]             ring_out_data;
  logic [SCAN_CHAINS-1:0]  scan_out;
  bit                      core_checked = 0;
  bit                      ring_checked = 0;

  // No parameter is overridden, so the same bench runs on a netlist.
  ctu_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    `ENGINE_PORTS(0),
    `ENGINE_PORTS(1),
    `ENGINE_PORTS(2),
    `ENGINE_PORTS(3),
    `ENGINE_PORTS(4),
    `ENGINE_PORTS(5),
    `ENGINE_PORTS(6),
    `ENGINE_PORTS(7),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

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
  always @(negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown({upd_ready, vrd_valid}))
        fail("unknown control output", $sformatf("upd_ready %b vrd_valid %b", upd_ready, vrd_valid));
      if (vrd_valid !== '0)
        fail("verdict without update", $sformatf("vrd_valid %b", vrd_valid));
      if (core_rst_n !== 1'b1 && upd_ready !== '0)
        fail("ready in reset", $sformatf("upd_ready %b while core_rst_n is not 1", upd_ready));
    end
  end

  // SEQUENCE
  // After both resets, STATUS is polled until every partition has ended its
  // clearing sweep, and traffic is then enabled, which must raise every
  // engine's ready.
  logic [31:0] status = '0;
  bit          ok;
  int          reads = 0;
  int          waited = 0;

  initial begin
    fork
      hold_reset(core_clk, core_rst_n, core_checked, CORE_RESET_CYCLES, "core");
      hold_reset(ring_clk, ring_rst_n, ring_checked, RING_RESET_CYCLES, "ring");
    join

    while (reads < STATUS_POLLS && status[1] !== 1'b1) begin
      repeat (4) @(posedge ring_clk);
      ring.read(4'd0, REG_STATUS, status, ok);
      reads++;
      if (!ok)
        fail("status", $sformatf("STATUS read failed: %h", status));
    end
    if (status[1] !== 1'b1)
      fail("sweep", $sformatf("STATUS %h after %0d reads, expected every sweep ended", status, reads));

    ring.write(4'd0, REG_CTRL, 32'd1, ok);
    if (!ok)
      fail("traffic enable", "CTRL write failed");
    while (waited < READY_CYCLES && upd_ready !== '1) begin
      @(posedge core_clk);
      waited++;
    end
    if (upd_ready !== '1)
      fail("traffic enable", $sformatf("upd_ready %b after traffic was enabled", upd_ready));
    repeat (8) @(posedge ring_clk);

    verdict("ctu_top", $sformatf("STATUS %h after %0d reads, ready %0d cycles after the enable", status, reads, waited));
    $finish;
  end

endmodule
