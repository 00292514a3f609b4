// Register ring controller for the testbenches.
module ctu_ring_master (
  input  logic        clk,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        in_valid,
  input  logic [47:0] in_data
);

  import ctu_ref_pkg::*;

  frame_t to_send[$];
  frame_t received[$];
  int     timeout_cycles;
  int     failures;
  bit     trace;

  initial begin
    out_valid = 1'b0;
    out_data = '0;
    timeout_cycles = 400;
    failures = 0;
    trace = $test$plusargs("trace_ring");
  end

  // PORT
  always @(posedge clk) begin
    if (in_valid && trace)
      $display("ring in  %012h", in_data);
    if (out_valid && trace)
      $display("ring out %012h", out_data);
    if (in_valid)
      received.push_back(in_data);
    if (to_send.size() != 0) begin
      out_valid <= 1'b1;
      out_data <= to_send.pop_front();
    end else begin
      out_valid <= 1'b0;
      out_data <= '0;
    end
  end

  function automatic bit is_reply(input frame_t f);
    return f.op == OP_RESPONSE || f.op == OP_ERROR;
  endfunction

  function automatic void forget();
    to_send.delete();
    received.delete();
  endfunction

  function automatic bit idle();
    return to_send.size() == 0;
  endfunction

  // Waits for the first frame that satisfies the request's reply, or that
  // equals the request where it should come back unchanged.
  task automatic wait_frame(input frame_t request, input bit unchanged, output frame_t reply, output bit ok);
    int waited = 0;
    ok = 0;
    reply = '0;
    while (waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
      foreach (received[i]) begin
        frame_t f = received[i];
        if (unchanged ? f == request : (is_reply(f) && f.node == request.node && f.addr == request.addr)) begin
          reply = f;
          received.delete(i);
          ok = 1;
          return;
        end
      end
    end
    failures++;
    $display("MISMATCH: ring frame %012h got no reply", request);
  endtask

  task automatic access(input int node, input logic [1:0] op, input logic [9:0] addr, input logic [31:0] data,
                        output frame_t reply);
    frame_t request = {4'(node), op, addr, data};
    bit ok;
    to_send.push_back(request);
    wait_frame(request, 0, reply, ok);
  endtask

  // A burst sent in consecutive ring cycles; replies are gathered in order.
  task automatic burst(input frame_t requests[$], output frame_t replies[$]);
    bit ok;
    frame_t reply;
    replies.delete();
    foreach (requests[i])
      to_send.push_back(requests[i]);
    foreach (requests[i]) begin
      wait_frame(requests[i], 0, reply, ok);
      replies.push_back(reply);
    end
  endtask

  // REGISTER ACCESS
  function automatic void fail(input string text);
    failures++;
    $display("MISMATCH: %s", text);
  endfunction

  task automatic read_reg(input int node, input logic [9:0] addr, output logic [31:0] value);
    frame_t reply;
    access(node, OP_READ, addr, '0, reply);
    value = reply.data;
    if (reply.op != OP_RESPONSE)
      fail($sformatf("node %0d register %03h read: op %0d data %08h", node, addr, reply.op, reply.data));
  endtask

  task automatic expect_reg(input int node, input logic [9:0] addr, input logic [31:0] value,
                            input logic [31:0] mask = '1);
    frame_t reply;
    access(node, OP_READ, addr, '0, reply);
    if (reply.op != OP_RESPONSE || (reply.data & mask) != (value & mask))
      fail($sformatf("node %0d register %03h: op %0d data %08h, expected %08h (mask %08h)", node, addr, reply.op,
                     reply.data, value, mask));
  endtask

  task automatic write_reg(input int node, input logic [9:0] addr, input logic [31:0] value);
    frame_t reply;
    access(node, OP_WRITE, addr, value, reply);
    if (reply.op != OP_RESPONSE || reply.data != value)
      fail($sformatf("node %0d register %03h write %08h: op %0d data %08h", node, addr, value, reply.op, reply.data));
  endtask

  task automatic expect_error(input int node, input logic [1:0] op, input logic [9:0] addr, input logic [31:0] value,
                              input int code);
    frame_t reply;
    access(node, op, addr, value, reply);
    if (reply.op != OP_ERROR || reply.data != code)
      fail($sformatf("node %0d register %03h op %0d: op %0d data %0d, expected error %0d", node, addr, op, reply.op,
                     reply.data, code));
  endtask

  // Twelve reads of different registers in consecutive ring cycles. The
  // node holds four requests and four responses; later frames may be
  // refused with code 2 in their own ring cycle.
  task automatic flood(input int node, input logic [9:0] addresses[12], input logic [31:0] id_value);
    frame_t requests[$];
    frame_t replies[$];
    int refused = 0;
    foreach (addresses[i])
      requests.push_back({4'(node), OP_READ, addresses[i], 32'h0});
    burst(requests, replies);
    foreach (replies[i]) begin
      if (replies[i].op == OP_ERROR && replies[i].data == ERR_FULL && i >= 8)
        refused++;
      else if (replies[i].op != OP_RESPONSE || (addresses[i] == 10'h000 && replies[i].data != id_value))
        fail($sformatf("node %0d back-to-back read %0d: reply %012h", node, i, replies[i]));
    end
    if (refused == 0)
      fail($sformatf("node %0d: twelve back-to-back reads, none refused as full", node));
    $display("node %0d: %0d of twelve back-to-back reads refused as full", node, refused);
  endtask

  // Every frame that came back answered a request of the test.
  task automatic expect_none_left();
    repeat (20) @(posedge clk);
    foreach (received[i])
      fail($sformatf("ring frame %012h answers no request", received[i]));
    received.delete();
  endtask

  task automatic loop_back(input frame_t request, output bit ok);
    frame_t reply;
    to_send.push_back(request);
    wait_frame(request, 1, reply, ok);
  endtask

endmodule
