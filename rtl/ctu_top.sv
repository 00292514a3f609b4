// Top level: engine ingress, update and verdict spine, north control and the partitions.
module ctu_top
  import ctu_pkg::*;
#(
  parameter int NUM_PARTITIONS = 8,
  parameter int SCAN_TOP_CHAINS = 40
) (
  input  logic                core_clk,
  input  logic                ring_clk,
  input  logic                scan_clk,
  input  logic                core_rst_n,
  input  logic                ring_rst_n,

  input  logic                eng0_upd_valid,
  output logic                eng0_upd_ready,
  input  logic [UPD_W-1:0]    eng0_upd_data,
  output logic                eng0_vrd_valid,
  output logic [VRD_W-1:0]    eng0_vrd_data,
  input  logic                eng1_upd_valid,
  output logic                eng1_upd_ready,
  input  logic [UPD_W-1:0]    eng1_upd_data,
  output logic                eng1_vrd_valid,
  output logic [VRD_W-1:0]    eng1_vrd_data,
  input  logic                eng2_upd_valid,
  output logic                eng2_upd_ready,
  input  logic [UPD_W-1:0]    eng2_upd_data,
  output logic                eng2_vrd_valid,
  output logic [VRD_W-1:0]    eng2_vrd_data,
  input  logic                eng3_upd_valid,
  output logic                eng3_upd_ready,
  input  logic [UPD_W-1:0]    eng3_upd_data,
  output logic                eng3_vrd_valid,
  output logic [VRD_W-1:0]    eng3_vrd_data,
  input  logic                eng4_upd_valid,
  output logic                eng4_upd_ready,
  input  logic [UPD_W-1:0]    eng4_upd_data,
  output logic                eng4_vrd_valid,
  output logic [VRD_W-1:0]    eng4_vrd_data,
  input  logic                eng5_upd_valid,
  output logic                eng5_upd_ready,
  input  logic [UPD_W-1:0]    eng5_upd_data,
  output logic                eng5_vrd_valid,
  output logic [VRD_W-1:0]    eng5_vrd_data,
  input  logic                eng6_upd_valid,
  output logic                eng6_upd_ready,
  input  logic [UPD_W-1:0]    eng6_upd_data,
  output logic                eng6_vrd_valid,
  output logic [VRD_W-1:0]    eng6_vrd_data,
  input  logic                eng7_upd_valid,
  output logic                eng7_upd_ready,
  input  logic [UPD_W-1:0]    eng7_upd_data,
  output logic                eng7_vrd_valid,
  output logic [VRD_W-1:0]    eng7_vrd_data,

  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,

  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [8*NUM_PARTITIONS+SCAN_TOP_CHAINS-1:0] scan_in,
  output logic [8*NUM_PARTITIONS+SCAN_TOP_CHAINS-1:0] scan_out
);

  localparam int PAYLOAD_W = UPD_W + 16;
  localparam int LANE_W = PAYLOAD_W + NUM_PARTITIONS;
  localparam int VERDICT_LANE_W = VRD_W + ENGINES;
  localparam int POOL_DEPTH = 4;

  // FLOORPLAN ROWS
  // Partitions stand in two columns beside the spine, partition p in row
  // p mod ROWS, row 0 at the north strip. Engine ports sit at the height of
  // the rows, four on each side. Spine registers follow these rows.
  localparam int ROWS = (NUM_PARTITIONS + 1) / 2;

  function automatic int partition_row(int partition);
    return partition % ROWS;
  endfunction

  function automatic int engine_row(int engine);
    return (engine % 4) * ROWS / 4;
  endfunction

  // ENGINE PINS
  logic [ENGINES-1:0]            upd_valid;
  logic [ENGINES-1:0]            upd_ready;
  logic [ENGINES-1:0][UPD_W-1:0] upd_data;
  logic [ENGINES-1:0]            vrd_valid;
  logic [ENGINES-1:0][VRD_W-1:0] vrd_data;

  assign upd_valid = {eng7_upd_valid, eng6_upd_valid, eng5_upd_valid, eng4_upd_valid, eng3_upd_valid, eng2_upd_valid, eng1_upd_valid, eng0_upd_valid};
  assign upd_data = {eng7_upd_data, eng6_upd_data, eng5_upd_data, eng4_upd_data, eng3_upd_data, eng2_upd_data, eng1_upd_data, eng0_upd_data};
  assign {eng7_upd_ready, eng6_upd_ready, eng5_upd_ready, eng4_upd_ready, eng3_upd_ready, eng2_upd_ready, eng1_upd_ready, eng0_upd_ready} = upd_ready;
  assign {eng7_vrd_valid, eng6_vrd_valid, eng5_vrd_valid, eng4_vrd_valid, eng3_vrd_valid, eng2_vrd_valid, eng1_vrd_valid, eng0_vrd_valid} = vrd_valid;
  assign {eng7_vrd_data, eng6_vrd_data, eng5_vrd_data, eng4_vrd_data, eng3_vrd_data, eng2_vrd_data, eng1_vrd_data, eng0_vrd_data} = vrd_data;

  // CLOCKS
  // In scan mode the scan clock drives both trees.
  logic core_tree_clk;
  logic ring_tree_clk;

  ctu_clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(core_tree_clk)
  );

  ctu_clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(ring_tree_clk)
  );

  // CORE RESET
  // The north synchronizer feeds one timed reset register, which feeds a
  // register for each row and each partition. Every engine port has its own
  // synchronizer so that ready and the verdict strobe fall at once when the
  // reset asserts. Two stages ahead of the timed register keep the logic
  // behind the ports out of reset until the fifth core edge after the north
  // synchronizer clears, so that ready has fallen at every port by then.
  logic                core_rst_sync_n;
  logic [1:0]          core_rst_hold_q;
  logic                core_rst_q;
  logic [ROWS-1:0]     row_rst_q;
  logic [NUM_PARTITIONS-1:0] part_core_rst_q;
  logic [ENGINES-1:0]  engine_rst_n;

  ctu_reset_sync u_core_reset_sync (
    .clk      (core_tree_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_rst_sync_n)
  );

  always_ff @(posedge core_tree_clk) begin
    core_rst_hold_q <= {core_rst_hold_q[0], core_rst_sync_n};
    core_rst_q <= core_rst_hold_q[1];
    row_rst_q <= {ROWS{core_rst_q}};
    part_core_rst_q <= {NUM_PARTITIONS{core_rst_q}};
  end

  // The copies must stay apart so that each sits beside its own port.
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine_reset
    (* dont_touch = "true" *)
    ctu_reset_sync u_reset_sync (
      .clk      (core_tree_clk),
      .rst_in_n (core_rst_n),
      .rst_out_n(engine_rst_n[k])
    );
  end

  // RING RESET
  logic ring_rst_sync_n;
  logic ring_rst_q;

  ctu_reset_sync u_ring_reset_sync (
    .clk      (ring_tree_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_rst_sync_n)
  );

  always_ff @(posedge ring_tree_clk) begin
    ring_rst_q <= ring_rst_sync_n;
  end

  // RING INPUT DELAY
  // Frames wait as many ring cycles as the reset takes from the pin to the
  // top node (two synchronizer stages and the timed register), so a frame
  // sent in the first cycle after ring_rst_n rises meets a node out of reset.
  // The delay has no reset: frames in it during a ring reset reach a node in
  // reset and are dropped there.
  localparam int RING_IN_DELAY = 3;

  logic [RING_IN_DELAY-1:0]             ring_delay_valid;
  logic [RING_IN_DELAY-1:0][RING_W-1:0] ring_delay_data;

  always_ff @(posedge ring_tree_clk) begin
    ring_delay_valid <= {ring_delay_valid[RING_IN_DELAY-2:0], ring_in_valid};
    ring_delay_data <= {ring_delay_data[RING_IN_DELAY-2:0], ring_in_data};
  end

  // TOP RING NODE AND REGISTERS
  logic [NUM_PARTITIONS:0]             ring_valid;  // into node 1 + p, out at the end
  logic [NUM_PARTITIONS:0][RING_W-1:0] ring_data;

  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_data;
  logic        req_ready;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_data;

  logic        traffic_enable;
  logic [31:0] seed;
  logic        sweeps_done_q;
  logic        taken_any_q;
  logic [3:0]  taken_count_q;
  logic [3:0]  verdict_count_q;
  logic        unused_taken_since_reset;

  ctu_ring_node #(
    .TOP(1'b1)
  ) u_ring_node (
    .ring_clk       (ring_tree_clk),
    .ring_rst_n     (ring_rst_q),
    .core_clk       (core_tree_clk),
    .core_rst_n     (core_rst_q),
    .node_id        (4'd0),
    .ring_in_valid  (ring_delay_valid[RING_IN_DELAY-1]),
    .ring_in_data   (ring_delay_data[RING_IN_DELAY-1]),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .traffic_enabled(traffic_enable),
    .num_partitions (4'(NUM_PARTITIONS))
  );

  ctu_top_regs u_top_regs (
    .clk              (core_tree_clk),
    .rst_n            (core_rst_q),
    .num_partitions   (4'(NUM_PARTITIONS)),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_ready        (req_ready),
    .rsp_valid        (rsp_valid),
    .rsp_error        (rsp_error),
    .rsp_data         (rsp_data),
    .sweeps_done      (sweeps_done_q),
    .taken_event_any  (taken_any_q),
    .taken_count      (taken_count_q),
    .verdict_count    (verdict_count_q),
    .traffic_enable   (traffic_enable),
    .seed             (seed),
    .taken_since_reset(unused_taken_since_reset)
  );

  assign ring_out_valid = ring_valid[NUM_PARTITIONS];
  assign ring_out_data = ring_data[NUM_PARTITIONS];

  // ADMISSION CONTROL
  // The seed changes only while traffic is off and nothing has been taken,
  // so its share of the hash is worked out here once and copied to each
  // ingress.
  logic [NUM_PARTITIONS-1:0] sweep_ended;
  logic [31:0]               seed_term;
  logic [31:0]               seed_term_q;
  logic [ROWS-1:0][31:0]     seed_row_q;     // one copy a row, passed down the spine
  logic                      admit_enable_q;
  logic [ENGINES-1:0]        taken;
  logic [ENGINES-1:0]        taken_q;
  logic [ENGINES-1:0]        verdict_q;
  logic [ENGINES-1:0]        taken_far_q;    // the strobes cross the die in a stage of their own
  logic [ENGINES-1:0]        verdict_far_q;

  ctu_hash u_seed_hash (
    .seed(seed),
    .key ('0),
    .hash(seed_term)
  );

  // The seed changes only while traffic is disabled and the partitions are
  // empty, so its copies may trail it by a cycle a row.
  always_ff @(posedge core_tree_clk) begin
    seed_term_q <= seed_term;
    seed_row_q[0] <= seed_term_q;
    for (int row = 1; row < ROWS; row++) begin
      seed_row_q[row] <= seed_row_q[row - 1];
    end
    if (!core_rst_q) begin
      sweeps_done_q <= 1'b0;
      admit_enable_q <= 1'b0;
      taken_q <= '0;
      verdict_q <= '0;
      taken_far_q <= '0;
      verdict_far_q <= '0;
      taken_any_q <= 1'b0;
      taken_count_q <= '0;
      verdict_count_q <= '0;
    end else begin
      sweeps_done_q <= &sweep_ended;
      admit_enable_q <= traffic_enable & sweeps_done_q;
      taken_q <= taken;
      verdict_q <= vrd_valid;
      taken_far_q <= taken_q;
      verdict_far_q <= verdict_q;
      taken_any_q <= |taken_far_q;
      taken_count_q <= 4'($countones(taken_far_q));
      verdict_count_q <= 4'($countones(verdict_far_q));
    end
  end

  // INGRESS
  logic [ENGINES-1:0][NUM_PARTITIONS-1:0] launch_target;
  logic [ENGINES-1:0][PAYLOAD_W-1:0]      launch_payload;
  logic [ENGINES-1:0][NUM_PARTITIONS-1:0] slot_freed;   // by engine, then partition
  logic [ENGINES-1:0]                     ingress_ready;
  logic [ENGINES-1:0]                     merge_valid;

  for (genvar k = 0; k < ENGINES; k++) begin : g_ingress
    ctu_ingress #(
      .NUM_PARTITIONS(NUM_PARTITIONS),
      .POOL_DEPTH    (POOL_DEPTH)
    ) u_ingress (
      .clk         (core_tree_clk),
      .rst_n       (row_rst_q[engine_row(k)]),
      .test_enable (scan_en),
      .enable      (admit_enable_q),
      .seed_term   (seed_row_q[engine_row(k)]),
      .upd_take    (upd_valid[k] & upd_ready[k]),
      .upd_data    (upd_data[k]),
      .ready       (ingress_ready[k]),
      .lane_target (launch_target[k]),
      .lane_payload(launch_payload[k]),
      .slot_freed  (slot_freed[k]),
      .taken       (taken[k])
    );

    assign upd_ready[k] = ingress_ready[k] & engine_rst_n[k];
    assign vrd_valid[k] = merge_valid[k] & engine_rst_n[k];
  end

  // UPDATE LANES
  logic [ENGINES-1:0][ROWS-1:0][LANE_W-1:0] update_tap;

  for (genvar k = 0; k < ENGINES; k++) begin : g_update_lane
    ctu_spine_lane #(
      .WIDTH      (LANE_W),
      .RESET_WIDTH(NUM_PARTITIONS),
      .ROWS       (ROWS),
      .SOURCE_ROW (engine_row(k))
    ) u_lane (
      .clk      (core_tree_clk),
      .row_rst_n(row_rst_q),
      .source   ({launch_payload[k], launch_target[k]}),
      .tap      (update_tap[k])
    );
  end

  // PARTITION ARBITERS
  logic [NUM_PARTITIONS-1:0]              part_upd_valid;
  logic [NUM_PARTITIONS-1:0][UPD_W-1:0]   part_upd_data;
  logic [NUM_PARTITIONS-1:0][7:0]         part_upd_set;
  logic [NUM_PARTITIONS-1:0][7:0]         part_upd_sig;
  logic [NUM_PARTITIONS-1:0][2:0]         part_upd_engine;
  logic [NUM_PARTITIONS-1:0]              part_upd_credit;
  logic [NUM_PARTITIONS-1:0][ENGINES-1:0] freed;  // by partition, then engine

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_arbiter
    logic [ENGINES-1:0][NUM_PARTITIONS-1:0] target;
    logic [ENGINES-1:0][PAYLOAD_W-1:0]      payload;

    for (genvar k = 0; k < ENGINES; k++) begin : g_lane
      assign target[k] = update_tap[k][partition_row(p)][NUM_PARTITIONS-1:0];
      assign payload[k] = update_tap[k][partition_row(p)][LANE_W-1:NUM_PARTITIONS];
    end

    ctu_spine_arbiter #(
      .NUM_PARTITIONS(NUM_PARTITIONS),
      .PARTITION     (p)
    ) u_arbiter (
      .clk         (core_tree_clk),
      .rst_n       (row_rst_q[partition_row(p)]),
      .test_enable (scan_en),
      .lane_target (target),
      .lane_payload(payload),
      .slot_freed  (freed[p]),
      .upd_valid   (part_upd_valid[p]),
      .upd_data    (part_upd_data[p]),
      .upd_set     (part_upd_set[p]),
      .upd_sig     (part_upd_sig[p]),
      .upd_engine  (part_upd_engine[p]),
      .upd_credit  (part_upd_credit[p]),
      .sweep_ended (sweep_ended[p])
    );
  end

  // SLOT RETURN LANES
  logic [NUM_PARTITIONS-1:0][ROWS-1:0][ENGINES-1:0] freed_tap;

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_freed_lane
    ctu_spine_lane #(
      .WIDTH      (ENGINES),
      .RESET_WIDTH(ENGINES),
      .ROWS       (ROWS),
      .SOURCE_ROW (partition_row(p))
    ) u_lane (
      .clk      (core_tree_clk),
      .row_rst_n(row_rst_q),
      .source   (freed[p]),
      .tap      (freed_tap[p])
    );

    for (genvar k = 0; k < ENGINES; k++) begin : g_engine
      assign slot_freed[k][p] = freed_tap[p][engine_row(k)][k];
    end
  end

  // VERDICT LANES
  // A verdict travels with its engine decoded, one flag an engine. The
  // partition's verdict is registered beside its pins before it enters the
  // lane, because the partition's outputs leave the top too little of the
  // cycle for a row-to-row wire.
  logic [NUM_PARTITIONS-1:0]              part_vrd_valid;
  logic [NUM_PARTITIONS-1:0][VRD_W-1:0]   part_vrd_data;
  logic [NUM_PARTITIONS-1:0][2:0]         part_vrd_engine;
  logic [NUM_PARTITIONS-1:0][ROWS-1:0][VERDICT_LANE_W-1:0] verdict_tap;

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_verdict_lane
    logic [ENGINES-1:0] target;
    logic [ENGINES-1:0] target_q;
    logic [VRD_W-1:0]   data_q;
    logic               data_clk;

    always_comb begin
      for (int k = 0; k < ENGINES; k++) begin
        target[k] = part_vrd_valid[p] && part_vrd_engine[p] == 3'(k);
      end
    end

    ctu_clock_gate u_clock_gate (
      .clk        (core_tree_clk),
      .enable     (part_vrd_valid[p]),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= part_vrd_data[p];
    end

    always_ff @(posedge core_tree_clk) begin
      if (!row_rst_q[partition_row(p)]) begin
        target_q <= '0;
      end else begin
        target_q <= target;
      end
    end

    ctu_spine_lane #(
      .WIDTH      (VERDICT_LANE_W),
      .RESET_WIDTH(ENGINES),
      .ROWS       (ROWS),
      .SOURCE_ROW (partition_row(p))
    ) u_lane (
      .clk      (core_tree_clk),
      .row_rst_n(row_rst_q),
      .source   ({data_q, target_q}),
      .tap      (verdict_tap[p])
    );
  end

  // MERGE QUEUES
  logic [ENGINES-1:0][VRD_W-1:0]          merge_data;
  logic [ENGINES-1:0][NUM_PARTITIONS-1:0] merge_credit;

  for (genvar k = 0; k < ENGINES; k++) begin : g_merge
    logic [NUM_PARTITIONS-1:0]            valid;
    logic [NUM_PARTITIONS-1:0][VRD_W-1:0] data;

    for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_lane
      assign valid[p] = verdict_tap[p][engine_row(k)][k];
      assign data[p] = verdict_tap[p][engine_row(k)][VERDICT_LANE_W-1:ENGINES];
    end

    ctu_merge_queue #(
      .NUM_PARTITIONS(NUM_PARTITIONS)
    ) u_merge_queue (
      .clk        (core_tree_clk),
      .rst_n      (row_rst_q[engine_row(k)]),
      .test_enable(scan_en),
      .lane_valid (valid),
      .lane_data  (data),
      .credit     (merge_credit[k]),
      .vrd_valid  (merge_valid[k]),
      .vrd_data   (merge_data[k])
    );

    assign vrd_data[k] = merge_data[k];
  end

  // MERGE CREDIT LANES
  // A lane's tap may come from the row before, so each partition's credit
  // input is registered once more at its own row and reaches the pin from a
  // flop beside it.
  logic [ENGINES-1:0][ROWS-1:0][NUM_PARTITIONS-1:0] credit_tap;
  logic [NUM_PARTITIONS-1:0][ENGINES-1:0]           credit_arrived;
  logic [NUM_PARTITIONS-1:0][ENGINES-1:0]           part_vrd_credit;

  for (genvar k = 0; k < ENGINES; k++) begin : g_credit_lane
    ctu_spine_lane #(
      .WIDTH      (NUM_PARTITIONS),
      .RESET_WIDTH(NUM_PARTITIONS),
      .ROWS       (ROWS),
      .SOURCE_ROW (engine_row(k))
    ) u_lane (
      .clk      (core_tree_clk),
      .row_rst_n(row_rst_q),
      .source   (merge_credit[k]),
      .tap      (credit_tap[k])
    );

    for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_partition
      assign credit_arrived[p][k] = credit_tap[k][partition_row(p)][p];
    end
  end

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_credit_input
    always_ff @(posedge core_tree_clk) begin
      if (!row_rst_q[partition_row(p)]) begin
        part_vrd_credit[p] <= '0;
      end else begin
        part_vrd_credit[p] <= credit_arrived[p];
      end
    end
  end

  // PARTITIONS
  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_part
    ctu_part u_part (
      .core_clk      (core_tree_clk),
      .ring_clk      (ring_tree_clk),
      .core_rst_n    (part_core_rst_q[p]),
      .ring_rst_n    (ring_rst_q),
      .upd_valid     (part_upd_valid[p]),
      .upd_data      (part_upd_data[p]),
      .upd_set       (part_upd_set[p]),
      .upd_sig       (part_upd_sig[p]),
      .upd_engine    (part_upd_engine[p]),
      .upd_credit    (part_upd_credit[p]),
      .vrd_valid     (part_vrd_valid[p]),
      .vrd_data      (part_vrd_data[p]),
      .vrd_engine    (part_vrd_engine[p]),
      .vrd_credit    (part_vrd_credit[p]),
      .ring_in_valid (ring_valid[p]),
      .ring_in_data  (ring_data[p]),
      .ring_out_valid(ring_valid[p + 1]),
      .ring_out_data (ring_data[p + 1]),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_in[8*p +: 8]),
      .scan_out      (scan_out[8*p +: 8]),
      .part_id       (3'(p))
    );
  end

  // TOP SCAN CHAINS
  // The top's own chains are stitched in layout.
  logic unused_scan_in;

  assign scan_out[8*NUM_PARTITIONS +: SCAN_TOP_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[8*NUM_PARTITIONS +: SCAN_TOP_CHAINS];

endmodule
