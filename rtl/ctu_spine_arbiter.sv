// Partition input arbiter: one update slot for each engine, round robin into the partition.
module ctu_spine_arbiter
  import ctu_pkg::*;
#(
  parameter int NUM_PARTITIONS = 8,
  parameter int PARTITION = 0
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_enable,  // opens the clock gates in scan shift

  // update lanes at this row
  input  logic [ENGINES-1:0][NUM_PARTITIONS-1:0]   lane_target,
  input  logic [ENGINES-1:0][UPD_W+15:0]           lane_payload,
  output logic [ENGINES-1:0]                       slot_freed,

  // partition input port
  output logic                                     upd_valid,
  output logic [UPD_W-1:0]                         upd_data,
  output logic [7:0]                               upd_set,
  output logic [7:0]                               upd_sig,
  output logic [2:0]                               upd_engine,
  input  logic                                     upd_credit,
  output logic                                     sweep_ended
);

  localparam int PAYLOAD_W = UPD_W + 16;
  localparam int CREDIT_W = $clog2(IN_QUEUE_DEPTH + 1);

  // SLOTS
  logic [ENGINES-1:0]                slot_valid;
  logic [ENGINES-1:0][PAYLOAD_W-1:0] slot_payload;
  logic [ENGINES-1:0]                arrive;
  logic [ENGINES-1:0]                grant;       // slot that goes to the partition in this cycle
  logic [ENGINES-1:0]                slot_valid_next;

  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      arrive[k] = lane_target[k][PARTITION];
    end
  end

  assign slot_valid_next = arrive | (slot_valid & ~grant);

  // Each slot loads through its own clock gate.
  for (genvar k = 0; k < ENGINES; k++) begin : g_slot
    logic                 slot_clk;
    logic [PAYLOAD_W-1:0] payload;

    ctu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (arrive[k]),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= lane_payload[k];
    end

    assign slot_payload[k] = payload;
  end

  // PARTITION CREDITS
  // The partition hands out its queue entries only when its sweep ends, so
  // the first time the count is full marks the end of the sweep. The
  // returned credit is registered before it reaches the round robin, so
  // the partition's output only drives a flop, and a credit is spent when
  // its grant is made.
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                credit_return;

  assign credits_next = credits + CREDIT_W'(credit_return) - CREDIT_W'(grant != '0);

  // ROUND ROBIN
  // The grant for the next cycle is chosen from the next state and
  // registered, so the slot multiplexer is driven from flops.
  logic [ENGINES-1:0] request_next;
  logic [ENGINES-1:0] grant_next;

  assign request_next = credits_next != '0 ? slot_valid_next : '0;

  ctu_round_robin #(
    .WIDTH(ENGINES)
  ) u_round_robin (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(request_next),
    .served (grant_next),
    .grant  (grant_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      credits <= '0;
      credit_return <= 1'b0;
      sweep_ended <= 1'b0;
      grant <= '0;
      slot_freed <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      credits <= credits_next;
      credit_return <= upd_credit;
      sweep_ended <= sweep_ended | (credits == CREDIT_W'(IN_QUEUE_DEPTH));
      grant <= grant_next;
      slot_freed <= grant_next;
    end
  end

  // PARTITION PORT
  // The granted slot goes through the multiplexer into the port register,
  // so each partition input comes straight from a flop beside its pin.
  logic [PAYLOAD_W-1:0] selected;
  logic [2:0]           engine;
  logic                 port_clk;
  logic [PAYLOAD_W-1:0] port_payload;

  always_comb begin
    selected = '0;
    engine = '0;
    for (int k = 0; k < ENGINES; k++) begin
      selected = selected | (slot_payload[k] & {PAYLOAD_W{grant[k]}});
      engine = engine | (3'(k) & {3{grant[k]}});
    end
  end

  ctu_clock_gate u_port_clock_gate (
    .clk        (clk),
    .enable     (grant != '0),
    .test_enable(test_enable),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_payload <= selected;
    upd_engine <= engine;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= grant != '0;
    end
  end

  assign upd_data = port_payload[UPD_W-1:0];
  assign upd_set = port_payload[UPD_W +: 8];
  assign upd_sig = port_payload[UPD_W + 8 +: 8];

endmodule
