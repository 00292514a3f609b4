// Ring frames at the end of a ring reset, with the top's synchronizer on time and one edge late.
`timescale 1ns / 1ps

module ring_reset_late_tb;

  import ctu_ref_pkg::*;

  localparam logic [3:0] NO_NODE = 4'hF;

  // CLOCKS
  logic core_clk;
  logic ring_clk;

  ctu_tb_clocks clocks (
    .core_clk(core_clk),
    .ring_clk(ring_clk)
  );

  // DUT
  // Only the ring is used. The engine ports stay idle and traffic stays
  // disabled.
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  ctu_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .eng0_upd_valid(1'b0),
    .eng0_upd_ready(),
    .eng0_upd_data ('0),
    .eng0_vrd_valid(),
    .eng0_vrd_data (),
    .eng1_upd_valid(1'b0),
    .eng1_upd_ready(),
    .eng1_upd_data ('0),
    .eng1_vrd_valid(),
    .eng1_vrd_data (),
    .eng2_upd_valid(1'b0),
    .eng2_upd_ready(),
    .eng2_upd_data ('0),
    .eng2_vrd_valid(),
    .eng2_vrd_data (),
    .eng3_upd_valid(1'b0),
    .eng3_upd_ready(),
    .eng3_upd_data ('0),
    .eng3_vrd_valid(),
    .eng3_vrd_data (),
    .eng4_upd_valid(1'b0),
    .eng4_upd_ready(),
    .eng4_upd_data ('0),
    .eng4_vrd_valid(),
    .eng4_vrd_data (),
    .eng5_upd_valid(1'b0),
    .eng5_upd_ready(),
    .eng5_upd_data ('0),
    .eng5_vrd_valid(),
    .eng5_vrd_data (),
    .eng6_upd_valid(1'b0),
    .eng6_upd_ready(),
    .eng6_upd_data ('0),
    .eng6_vrd_valid(),
    .eng6_vrd_data (),
    .eng7_upd_valid(1'b0),
    .eng7_upd_ready(),
    .eng7_upd_data ('0),
    .eng7_vrd_valid(),
    .eng7_vrd_data (),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // RING OUTPUT
  // Every frame on ring_out, with the rising ring edge that sampled it.
  int     ring_edge = 0;
  frame_t out_frames[$];
  int     out_edges[$];
  int     failures = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_out_valid) begin
      out_frames.push_back(ring_out_data);
      out_edges.push_back(ring_edge);
    end
  end

  function automatic void fail(input string text);
    failures++;
    $display("MISMATCH: %s", text);
  endfunction

  // RING INPUT
  // A frame is driven at a falling edge, so the next rising edge samples it.
  // The edge number that it returns is that rising edge.
  task automatic drive(input frame_t frame, output int sampled_at);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    sampled_at = ring_edge + 1;
  endtask

  task automatic idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Removes and returns the first frame on ring_out with this node and
  // address; op is -1 when none came.
  function automatic void take_reply(input logic [3:0] node, input logic [9:0] addr, output int op,
                                     output logic [31:0] data);
    op = -1;
    data = '0;
    foreach (out_frames[i])
      if (out_frames[i].node == node && out_frames[i].addr == addr) begin
        op = int'(out_frames[i].op);
        data = out_frames[i].data;
        out_frames.delete(i);
        out_edges.delete(i);
        return;
      end
  endfunction

  function automatic string reply_text(input int op, input logic [31:0] data);
    case (op)
      -1: return "nothing";
      int'(OP_RESPONSE): return $sformatf("a response, data %08h", data);
      int'(OP_ERROR): return $sformatf("error code %0d", data);
      default: return $sformatf("the frame itself (op %0d), passed on", op);
    endcase
  endfunction

  task automatic read(input logic [9:0] addr, output logic [31:0] value);
    int sampled_at;
    int op;
    drive({4'd0, OP_READ, addr, 32'h0}, sampled_at);
    idle();
    repeat (40) @(posedge ring_clk);
    take_reply(4'd0, addr, op, value);
    if (op != int'(OP_RESPONSE))
      fail($sformatf("top register %03h read: %s", addr, reply_text(op, value)));
  endtask

  // PASS-THROUGH LATENCY
  // A frame that names no node comes back unchanged; the count is from the
  // edge at which ring_in samples it to the edge at which ring_out shows it.
  task automatic pass_through(input int partitions);
    frame_t frame = {NO_NODE, OP_READ, 10'h155, 32'hC0DE_0001};
    int sampled_at;
    int latency = -1;
    drive(frame, sampled_at);
    idle();
    repeat (40) @(posedge ring_clk);
    foreach (out_frames[i])
      if (out_frames[i] == frame) begin
        latency = out_edges[i] - sampled_at;
        out_frames.delete(i);
        out_edges.delete(i);
        break;
      end
    $display("pass-through: a frame that names no node takes %0d ring cycles from ring_in to ring_out", latency);
    $display("FIGURE ring_pass_through_cycles %0d", latency);
    if (latency != partitions + 4)
      fail($sformatf("pass-through latency %0d ring cycles, expected %0d", latency, partitions + 4));
  endtask

  // RING RESET
  // Frames are sampled at the last edge with ring_rst_n low (ID), at the
  // first edge after it rises (CTRL) and at the second (STATUS). In the late
  // case the synchronizer is held in reset over the first edge, as if its
  // first stage had resolved the release to 0.
  task automatic ring_reset(input bit late, input logic [31:0] status);
    int last_low;
    int first;
    int second;
    int op;
    logic [31:0] data;
    string name = late ? "late" : "normal";

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    drive({4'd0, OP_READ, TOP_ID, 32'h0}, last_low);
    drive({4'd0, OP_READ, TOP_CTRL, 32'h0}, first);
    ring_rst_n = 1'b1;
    if (late)
      force dut.u_ring_reset_sync.stage = 2'b00;
    drive({4'd0, OP_READ, TOP_STATUS, 32'h0}, second);
    if (late)
      release dut.u_ring_reset_sync.stage;
    idle();
    repeat (60) @(posedge ring_clk);

    take_reply(4'd0, TOP_ID, op, data);
    $display("%s release: frame at the last edge with ring_rst_n low gets %s", name, reply_text(op, data));
    if (op != -1)
      fail($sformatf("%s release: a frame sampled while ring_rst_n was low got %s", name, reply_text(op, data)));

    take_reply(4'd0, TOP_CTRL, op, data);
    $display("%s release: frame at the first edge after the release gets %s", name, reply_text(op, data));
    if (!late && !(op == int'(OP_RESPONSE) && data == 32'h0))
      fail($sformatf("normal release: the frame at the first edge got %s, not its response", reply_text(op, data)));
    if (late && op != -1)
      fail($sformatf("late release: the frame at the first edge got %s, so the late release was not modelled",
                     reply_text(op, data)));

    take_reply(4'd0, TOP_STATUS, op, data);
    $display("%s release: frame at the second edge after the release gets %s", name, reply_text(op, data));
    if (!(op == int'(OP_RESPONSE) && data == status))
      fail($sformatf("%s release: the STATUS read at the second edge got %s, expected a response with %08h", name,
                     reply_text(op, data), status));

    foreach (out_frames[i])
      fail($sformatf("%s release: ring frame %012h answers no request", name, out_frames[i]));
    out_frames.delete();
    out_edges.delete();
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] id;
    logic [31:0] status;

    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    // The node sees its core side out of reset, and the sweeps end.
    repeat (80) @(posedge ring_clk);
    read(TOP_ID, id);
    read(TOP_STATUS, status);
    if (id[31:16] != TOP_ID_BASE[31:16] || status != 32'h2)
      fail($sformatf("before the test: ID %08h, STATUS %08h", id, status));

    pass_through(int'(id[3:0]));
    ring_reset(1'b0, status);
    ring_reset(1'b1, status);
    pass_through(int'(id[3:0]));

    if (failures == 0)
      $display("RING RESET PASS");
    else
      $display("RING RESET FAIL: %0d mismatches", failures);
    $finish;
  end

endmodule
