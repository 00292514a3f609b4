// Top registers: traffic enable, hash seed, status and the traffic counters.
module ctu_top_regs
  import ctu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  num_partitions,

  // RING REQUESTS
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_data,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_data,

  // TRAFFIC
  input  logic        sweeps_done,
  input  logic        taken_event_any,
  input  logic [3:0]  taken_count,
  input  logic [3:0]  verdict_count,
  output logic        traffic_enable,
  output logic [31:0] seed,
  output logic        taken_since_reset
);

  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CTRL     = 10'h001;
  localparam logic [9:0] ADDR_SEED     = 10'h002;
  localparam logic [9:0] ADDR_STATUS   = 10'h003;
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h004;
  localparam logic [9:0] ADDR_TAKEN    = 10'h010;
  localparam logic [9:0] ADDR_VERDICTS = 10'h011;

  logic [31:0] taken_live;
  logic [31:0] taken_snapshot;
  logic [31:0] verdicts_live;
  logic [31:0] verdicts_snapshot;

  logic        access;
  logic        write;
  logic        error;
  logic [31:0] error_code;
  logic [31:0] read_value;

  // DECODE
  assign access = req_valid && req_ready;

  always_comb begin
    error      = 1'b0;
    error_code = RING_ERR_ADDRESS;
    read_value = '0;
    unique case (req_addr)
      ADDR_ID: begin
        read_value = 32'h4354_0000 | 32'(num_partitions);
        error      = req_write;
      end
      ADDR_CTRL: begin
        read_value = {31'd0, traffic_enable};
      end
      ADDR_SEED: begin
        read_value = seed;
        error      = req_write && (traffic_enable || taken_since_reset);
        error_code = RING_ERR_REFUSED;
      end
      ADDR_STATUS: begin
        read_value = {29'd0, taken_since_reset, sweeps_done, traffic_enable};
        error      = req_write;
      end
      ADDR_SNAPSHOT: begin
      end
      ADDR_TAKEN: begin
        read_value = taken_snapshot;
        error      = req_write;
      end
      ADDR_VERDICTS: begin
        read_value = verdicts_snapshot;
        error      = req_write;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  assign write = access && req_write && !error;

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

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      traffic_enable    <= 1'b0;
      seed              <= 32'hFFFF_FFFF;
      taken_since_reset <= 1'b0;
    end else begin
      if (write && req_addr == ADDR_CTRL) begin
        traffic_enable <= req_data[0];
      end
      if (write && req_addr == ADDR_SEED) begin
        seed <= req_data;
      end
      if (taken_event_any) begin
        taken_since_reset <= 1'b1;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_live        <= '0;
      verdicts_live     <= '0;
      taken_snapshot    <= '0;
      verdicts_snapshot <= '0;
    end else begin
      taken_live    <= taken_live + 32'(taken_count);
      verdicts_live <= verdicts_live + 32'(verdict_count);
      if (write && req_addr == ADDR_SNAPSHOT) begin
        taken_snapshot    <= taken_live;
        verdicts_snapshot <= verdicts_live;
      end
    end
  end

endmodule
