// Register ring node: takes this node's requests off the ring and returns the core side's responses.
module ctu_ring_node
  import ctu_pkg::*;
#(
  parameter bit TOP = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  node_id,

  // RING
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // CORE SIDE
  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_data,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_data,

  // TOP NODE ONLY
  input  logic        traffic_enabled,
  input  logic [3:0]  num_partitions
);

  localparam int REQ_W = 1 + 10 + 32;  // write, address, data
  localparam int RSP_W = 1 + 10 + 32;  // error, address, data

  // FIELDS OF THE ARRIVING FRAME
  logic [31:0] in_data;
  logic [9:0]  in_addr;
  logic [1:0]  in_op;
  logic [3:0]  in_node;
  logic        in_request;
  logic        in_mine;

  assign in_data    = ring_in_data[31:0];
  assign in_addr    = ring_in_data[41:32];
  assign in_op      = ring_in_data[43:42];
  assign in_node    = ring_in_data[47:44];
  assign in_request = ring_in_valid && (in_op == RING_OP_READ || in_op == RING_OP_WRITE);
  assign in_mine    = in_request && (in_node == node_id);

  // TOP NODE CHECK
  // The synchronizer has no reset, so the check holds from the first cycle
  // after a ring reset.
  logic refuse;

  if (TOP) begin : g_top_check
    logic traffic_at_ring;
    logic partition_ctrl;

    ctu_sync u_traffic_sync (
      .clk  (ring_clk),
      .rst_n(1'b1),
      .d    (traffic_enabled),
      .q    (traffic_at_ring)
    );

    // BIST start written to a partition's CTRL while traffic runs
    assign partition_ctrl = (in_node != 4'd0) && (in_node <= num_partitions) && (in_addr == 10'h001);
    assign refuse = in_request && (in_op == RING_OP_WRITE) && partition_ctrl && in_data[0] && traffic_at_ring;
  end else begin : g_no_top_check
    logic unused_straps;

    assign unused_straps = traffic_enabled ^ (^num_partitions);
    assign refuse = 1'b0;
  end

  // REQUEST QUEUE, RING TO CORE
  // Both queues and the core side of the node are reset by the ring reset
  // alone, taken into the core domain through a synchronizer without reset.
  // A core reset leaves them running, and the core side answers code 1 for
  // every request that reaches it while the register block is in reset.
  logic             ring_rst_n_at_core;
  logic             req_push;
  logic             req_space;
  logic             req_queued;
  logic [REQ_W-1:0] req_word;
  logic             req_take;

  ctu_sync u_ring_rst_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (ring_rst_n),
    .q    (ring_rst_n_at_core)
  );

  assign req_push = in_mine;

  ctu_async_fifo #(
    .WIDTH(REQ_W),
    .DEPTH(4)
  ) u_req_fifo (
    .wr_clk  (ring_clk),
    .wr_rst_n(ring_rst_n),
    .wr_valid(req_push),
    .wr_data ({in_op == RING_OP_WRITE, in_addr, in_data}),
    .wr_ready(req_space),
    .rd_clk  (core_clk),
    .rd_rst_n(ring_rst_n_at_core),
    .rd_valid(req_queued),
    .rd_data (req_word),
    .rd_ready(req_take)
  );

  // RESPONSE QUEUE, CORE TO RING
  logic [RSP_W-1:0] rsp_word_in;
  logic             rsp_push;
  logic             rsp_space;
  logic             rsp_queued;
  logic [RSP_W-1:0] rsp_word;
  logic             rsp_insert;

  ctu_async_fifo #(
    .WIDTH(RSP_W),
    .DEPTH(4)
  ) u_rsp_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(ring_rst_n_at_core),
    .wr_valid(rsp_push),
    .wr_data (rsp_word_in),
    .wr_ready(rsp_space),
    .rd_clk  (ring_clk),
    .rd_rst_n(ring_rst_n),
    .rd_valid(rsp_queued),
    .rd_data (rsp_word),
    .rd_ready(rsp_insert)
  );

  // RING OUTPUT
  logic [31:0] error_code;
  logic        send_error;

  always_comb begin
    send_error = 1'b1;
    if (refuse) begin
      error_code = RING_ERR_REFUSED;
    end else if (in_mine && !req_space) begin
      error_code = RING_ERR_FULL;
    end else begin
      error_code = '0;
      send_error = 1'b0;
    end
  end

  // Responses go out only in cycles in which no frame arrives.
  assign rsp_insert = !ring_in_valid && rsp_queued;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (send_error) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {in_node, RING_OP_ERROR, in_addr, error_code};
    end else if (in_mine) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (rsp_insert) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {node_id, rsp_word[42] ? RING_OP_ERROR : RING_OP_RESPONSE, rsp_word[41:0]};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

  // CORE SIDE
  // One request at a time, and only with room for its answer. The register
  // block answers in the cycle that takes the request.
  logic refuse_in_reset;

  assign req_take        = req_queued && !req_valid && rsp_space && ring_rst_n_at_core;
  assign refuse_in_reset = req_valid && !core_rst_n;
  assign rsp_push        = rsp_valid || refuse_in_reset;
  assign rsp_word_in     = refuse_in_reset ? {1'b1, req_addr, RING_ERR_RESET} : {rsp_error, req_addr, rsp_data};

  always_ff @(posedge core_clk) begin
    if (!ring_rst_n_at_core) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr  <= '0;
      req_data  <= '0;
    end else if (req_take) begin
      req_valid <= 1'b1;
      req_write <= req_word[42];
      req_addr  <= req_word[41:32];
      req_data  <= req_word[31:0];
    end else if (req_ready || refuse_in_reset) begin
      req_valid <= 1'b0;
    end
  end

endmodule
