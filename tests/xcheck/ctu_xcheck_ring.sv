// Register ring controller for the reset checks, which also checks every frame that it receives.
module ctu_xcheck_ring (
  input  logic        clk,
  input  bit          check,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        in_valid,
  input  logic [47:0] in_data
);

  import ctu_xcheck_pkg::*;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam int REPLY_CYCLES = 100;

  initial begin
    out_valid = 1'b0;
    out_data = '0;
  end

  // RECEIVED FRAMES
  always @(negedge clk) begin
    if (check) begin
      if ($isunknown(in_valid))
        fail("unknown ring valid", $sformatf("ring_out_valid %b", in_valid));
      if (in_valid === 1'b1 && $isunknown(in_data))
        fail("unknown ring data", $sformatf("ring_out_data %h with ring_out_valid", in_data));
    end
  end

  // Sends one frame and waits for the response or error that names the same
  // node and address. ok is clear when none came or its data is unknown.
  task automatic access(input logic [3:0] node, input logic [1:0] op, input logic [9:0] addr,
                        input logic [31:0] data, output logic [31:0] reply, output bit ok);
    @(posedge clk);
    out_valid <= 1'b1;
    out_data <= {node, op, addr, data};
    @(posedge clk);
    out_valid <= 1'b0;
    out_data <= '0;
    ok = 0;
    reply = 'x;
    for (int cycle = 0; cycle < REPLY_CYCLES; cycle++) begin
      @(negedge clk);
      if (in_valid === 1'b1 && in_data[43] === 1'b1 && in_data[47:44] === node && in_data[41:32] === addr) begin
        reply = in_data[31:0];
        ok = in_data[43:42] === OP_RESPONSE && !$isunknown(in_data);
        return;
      end
    end
  endtask

  task automatic read(input logic [3:0] node, input logic [9:0] addr, output logic [31:0] value, output bit ok);
    access(node, OP_READ, addr, '0, value, ok);
  endtask

  task automatic write(input logic [3:0] node, input logic [9:0] addr, input logic [31:0] value, output bit ok);
    logic [31:0] reply;
    access(node, OP_WRITE, addr, value, reply, ok);
    ok = ok && reply === value;
  endtask

endmodule
