// Partition registers: BIST control, status, eviction and the outcome counters.
module ctu_part_regs
  import ctu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  part_id,

  // RING REQUESTS
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_data,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_data,

  // PARTITION STATE
  input  logic        sweep_done,
  input  logic        busy,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_failed,
  input  logic [13:0] bist_mask,
  input  logic [6:0]  outcome_event,
  input  logic        parked_event,
  input  logic        drained_event,
  input  logic        expired_event,

  // CONTROL
  output logic        bist_start,
  output logic        evict_valid,
  output logic [7:0]  evict_set,
  output logic [1:0]  evict_way,
  input  logic        evict_taken,
  output logic [23:0] timeout_period
);

  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CTRL     = 10'h001;
  localparam logic [9:0] ADDR_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_EVICT    = 10'h003;
  localparam logic [9:0] ADDR_TIMEOUT  = 10'h004;
  localparam logic [9:0] ADDR_COUNTERS = 10'h010;  // seven outcomes, parked, drained, expired
  localparam int         COUNTERS      = 10;
  localparam logic [23:0] TIMEOUT_RESET = 24'd65536;
  localparam logic [31:0] TIMEOUT_MIN   = 32'd256;

  logic [31:0] live     [COUNTERS];
  logic [31:0] snapshot [COUNTERS];
  logic [COUNTERS-1:0] events;

  logic        access;
  logic        counter_addr;
  logic [3:0]  counter_index;
  logic        start_refused;
  logic        write_ctrl;
  logic        write_evict;
  logic        write_timeout;
  logic        timeout_refused;
  logic        take_snapshot;
  logic        error;
  logic [31:0] error_code;
  logic [31:0] read_value;

  // DECODE
  assign access        = req_valid && req_ready;
  assign counter_index = req_addr[3:0];
  assign counter_addr  = (req_addr[9:4] == ADDR_COUNTERS[9:4]) && (counter_index < 4'(COUNTERS));
  assign start_refused = req_data[0] && (!sweep_done || bist_running || busy);
  assign timeout_refused = req_data < TIMEOUT_MIN || req_data[31:24] != '0;

  always_comb begin
    error      = 1'b0;
    error_code = RING_ERR_ADDRESS;
    read_value = '0;
    unique case (1'b1)
      req_addr == ADDR_ID: begin
        read_value = 32'h4350_0000 | 32'(part_id);
        error      = req_write;
      end
      req_addr == ADDR_CTRL: begin
        error      = req_write && start_refused;
        error_code = RING_ERR_REFUSED;
      end
      req_addr == ADDR_STATUS: begin
        read_value = {14'd0, bist_mask, bist_failed, bist_done, bist_running, sweep_done};
        error      = req_write;
      end
      req_addr == ADDR_EVICT: begin
        error      = req_write && evict_valid;
        error_code = RING_ERR_REFUSED;
      end
      req_addr == ADDR_TIMEOUT: begin
        read_value = {8'd0, timeout_period};
        error      = req_write && timeout_refused;
        error_code = RING_ERR_REFUSED;
      end
      counter_addr: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_index == 4'(i)) begin
            read_value = snapshot[i];
          end
        end
        error = req_write;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  assign write_ctrl    = access && req_write && !error && (req_addr == ADDR_CTRL);
  assign write_evict   = access && req_write && !error && (req_addr == ADDR_EVICT);
  assign write_timeout = access && req_write && !error && (req_addr == ADDR_TIMEOUT);
  assign take_snapshot = write_ctrl && req_data[1];

  // RESPONSE
  // The answer is given in the cycle that takes the request, and the ring
  // node registers it. No request is taken in a cycle with the reset low.
  logic ready;

  assign req_ready = ready && rst_n;
  assign rsp_valid = access;
  assign rsp_error = error;
  assign rsp_data  = error ? error_code : (req_write ? req_data : read_value);

  always_ff @(posedge clk) begin
    ready <= rst_n;
  end

  // BIST START AND EVICTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start  <= 1'b0;
      evict_valid <= 1'b0;
      evict_set   <= '0;
      evict_way   <= '0;
    end else begin
      bist_start <= write_ctrl && req_data[0];
      if (write_evict) begin
        evict_valid <= 1'b1;
        evict_set   <= req_data[7:0];
        evict_way   <= req_data[9:8];
      end else if (evict_taken) begin
        evict_valid <= 1'b0;
      end
    end
  end

  // PARKED-UPDATE TIMEOUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_period <= TIMEOUT_RESET;
    end else if (write_timeout) begin
      timeout_period <= req_data[23:0];
    end
  end

  // COUNTERS
  assign events = {expired_event, drained_event, parked_event, outcome_event};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        live[i]     <= '0;
        snapshot[i] <= '0;
      end else begin
        live[i] <= live[i] + 32'(events[i]);
        if (take_snapshot) begin
          snapshot[i] <= live[i];
        end
      end
    end
  end

endmodule
