// Flow-table partition: 1,024 flows in four ways, one update every two cycles.
module ctu_part (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // UPDATES FROM THE ARBITER
  input  logic         upd_valid,
  input  logic [207:0] upd_data,
  input  logic [7:0]   upd_set,
  input  logic [7:0]   upd_sig,
  input  logic [2:0]   upd_engine,
  output logic         upd_credit,

  // VERDICTS TOWARD THE MERGE QUEUES
  output logic         vrd_valid,
  output logic [39:0]  vrd_data,
  output logic [2:0]   vrd_engine,
  input  logic [7:0]   vrd_credit,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // TEST
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic [2:0]   part_id
);

  import ctu_pkg::*;
  import ctu_part_pkg::*;

  // RESETS AND STRAPS
  logic         rst_n;
  logic         ring_reset_n;
  logic [2:0]   part_id_core;
  logic [2:0]   part_id_ring;

  // PORT REGISTERS
  logic         arrival_valid;
  logic [226:0] arrival_data;
  logic [7:0]   credit_returned;

  // INPUT QUEUE
  logic         head_valid;
  logic [226:0] head_data;
  logic         pop;
  logic         queue_credit;
  logic         queue_occupied;

  // CONTROL
  logic         admit_cycle;
  logic         allow_queue;
  logic         allow_drain;
  logic         sweep_write;
  logic [7:0]   sweep_set;
  logic         sweep_done;
  logic         grant_all;
  logic         flush_request;
  logic [7:0]   flush_index;
  logic         march_start;
  logic         bist_active;
  logic         pipeline_idle;
  logic         busy;

  // PIPELINE
  op_t          admit_op;
  logic         read_valid;
  logic [7:0]   read_set;
  logic [5:0]   read_slot;
  op_t          match_op;
  logic [1:0]   match_way;
  op_t          seq_op;
  logic         seq_hit;
  logic         seq_valid;
  logic [1:0]   seq_way;
  flow_state_t  seq_state;
  logic [63:0]  seq_bitmap;
  logic [3:0]   seq_free;
  logic         seq_evict_hold;
  logic         seq_evict_found;
  logic [14:0]  seq_evict_arrival;
  logic [7:0]   seq_evict_index;

  logic [255:0] occupancy;
  logic         drain_request;
  logic [7:0]   drain_index;

  // PARKED-UPDATE EXPIRY
  logic [23:0]  timeout_period;
  logic [23:0]  timer_count;
  logic         expire_valid;
  logic [7:0]   expire_index;
  logic         expire_taken;
  logic         probe_request;
  logic [7:0]   probe_index;
  logic         read_request;
  logic [7:0]   read_index;
  logic         expired_event;

  op_t          win_op;
  window_stage_t win;
  flow_state_t  win_state;
  logic [63:0]  win_bitmap;

  logic         park_release;
  logic [2:0]   park_engine;
  logic         write_valid;
  logic         write_touch;
  logic         write_key;
  logic [7:0]   write_set;
  logic [1:0]   write_way;
  logic [103:0] write_key_value;
  flow_state_t  write_state;
  logic [63:0]  write_bitmap;
  logic         write_free;
  logic         write_park;
  logic [7:0]   write_park_index;
  park_word_t   write_park_word;
  logic         verdict_valid;
  logic [39:0]  verdict_data;
  logic [2:0]   verdict_engine;
  logic         parked_event;

  // DRAIN BUFFER
  logic [2:0]   entry_ready;
  logic [2:0]   entry_flush;
  logic [2:0]   entry_expire;
  park_word_t   entry_word [3];
  logic [2:0]   entry_older [3];
  logic [1:0]   entries_used;
  logic         entry_free;
  logic [2:0]   entry_take;

  // EVICTION
  logic         evict_valid;
  logic [7:0]   evict_set;
  logic [1:0]   evict_way;
  logic         evict_taken;

  // BIST
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wbit;
  logic         bist_cmp;
  logic         bist_ebit;
  logic         bist_clear;
  logic [13:0]  collar_fail;
  logic [13:0]  fail_mask;
  logic         bist_failed;
  logic         march_running;
  logic         march_done;
  logic         bist_start;

  // RING NODE TO REGISTERS
  logic         req_valid;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [31:0]  req_data;
  logic         req_ready;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_data;
  logic [6:0]   outcome_event;
  logic         drained_event;

  // RESETS AND STRAPS
  // Both resets arrive as timed signals from the top's synchronizers and take
  // one more register here, like every other input.
  always_ff @(posedge core_clk) begin
    rst_n        <= core_rst_n;
    part_id_core <= part_id;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    part_id_ring <= part_id;
  end

  // UPDATE PORT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arrival_valid   <= 1'b0;
      credit_returned <= '0;
    end else begin
      arrival_valid   <= upd_valid;
      credit_returned <= vrd_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    arrival_data <= {upd_engine, upd_sig, upd_set, upd_data};
  end

  // INPUT QUEUE
  ctu_in_queue #(.WIDTH(227)) u_in_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .push      (arrival_valid),
    .push_data (arrival_data),
    .head_valid(head_valid),
    .head_data (head_data),
    .pop       (pop),
    .grant_all (grant_all),
    .credit    (queue_credit),
    .occupied  (queue_occupied)
  );

  // ADMISSION
  ctu_admit u_admit (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .admit_cycle  (admit_cycle),
    .allow_queue  (allow_queue),
    .allow_drain  (allow_drain),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop),
    .evict_valid  (evict_valid),
    .evict_set    (evict_set),
    .evict_way    (evict_way),
    .evict_taken  (evict_taken),
    .expire_valid (expire_valid),
    .expire_index (expire_index),
    .expire_taken (expire_taken),
    .entry_ready  (entry_ready),
    .entry_flush  (entry_flush),
    .entry_expire (entry_expire),
    .entry_word   (entry_word),
    .entry_older  (entry_older),
    .entries_used (entries_used),
    .undecided    (match_op.valid),
    .undecided_kind(match_op.kind),
    .entry_take   (entry_take),
    .credit_return(credit_returned),
    .park_release (park_release),
    .park_engine  (park_engine),
    .admit_op     (admit_op)
  );

  // LOOKUP: READ AND MATCH
  ctu_lookup u_lookup (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .admit_op       (admit_op),
    .sweep_write    (sweep_write),
    .sweep_set      (sweep_set),
    .write_touch    (write_touch),
    .write_key      (write_key),
    .write_set      (write_set),
    .write_way      (write_way),
    .write_key_value(write_key_value),
    .write_state    (write_state),
    .write_bitmap   (write_bitmap),
    .alloc_valid    (win_op.valid && win.key_write),
    .alloc_set      (win_op.set),
    .alloc_way      (win.way),
    .alloc_key      (update_key(win_op.update)),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_cmp       (bist_cmp),
    .bist_ebit      (bist_ebit),
    .bist_clear     (bist_clear),
    .collar_fail    (collar_fail[11:0]),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .read_slot      (read_slot),
    .match_op       (match_op),
    .match_way      (match_way),
    .seq_op         (seq_op),
    .seq_hit        (seq_hit),
    .seq_valid      (seq_valid),
    .seq_way        (seq_way),
    .seq_state      (seq_state),
    .seq_bitmap     (seq_bitmap),
    .seq_free       (seq_free),
    .seq_evict_hold (seq_evict_hold),
    .seq_evict_found(seq_evict_found),
    .seq_evict_arrival(seq_evict_arrival),
    .seq_evict_index(seq_evict_index)
  );

  // SEQUENCE CHECK AND PARKING
  ctu_seq_check u_seq_check (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .read_set         (read_set),
    .read_slot        (read_slot),
    .match_op         (match_op),
    .match_way        (match_way),
    .seq_op           (seq_op),
    .seq_hit          (seq_hit),
    .seq_valid        (seq_valid),
    .seq_way          (seq_way),
    .seq_state        (seq_state),
    .seq_bitmap       (seq_bitmap),
    .seq_free         (seq_free),
    .seq_evict_hold   (seq_evict_hold),
    .seq_evict_found  (seq_evict_found),
    .seq_evict_arrival(seq_evict_arrival),
    .seq_evict_index  (seq_evict_index),
    .write_state      (write_state),
    .write_bitmap     (write_bitmap),
    .write_free       (write_free),
    .flush_clear      (flush_request),
    .flush_index      (flush_index),
    .occupancy        (occupancy),
    .timer_count      (timer_count),
    .allow_expire     (allow_queue),
    .expire_valid     (expire_valid),
    .expire_index     (expire_index),
    .expire_taken     (expire_taken),
    .probe_request    (probe_request),
    .probe_index      (probe_index),
    .drain_request    (drain_request),
    .drain_index      (drain_index),
    .win_op           (win_op),
    .win_state        (win_state),
    .win_bitmap       (win_bitmap),
    .win              (win)
  );

  // WINDOW CHECK AND STATE UPDATE
  ctu_window u_window (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .win_op           (win_op),
    .win_state        (win_state),
    .win_bitmap       (win_bitmap),
    .win              (win),
    .park_release     (park_release),
    .park_engine      (park_engine),
    .write_valid      (write_valid),
    .write_touch      (write_touch),
    .write_key        (write_key),
    .write_set        (write_set),
    .write_way        (write_way),
    .write_key_value  (write_key_value),
    .write_state      (write_state),
    .write_bitmap     (write_bitmap),
    .write_free       (write_free),
    .write_park       (write_park),
    .write_park_index (write_park_index),
    .write_park_word  (write_park_word),
    .verdict_valid    (verdict_valid),
    .verdict_data     (verdict_data),
    .verdict_engine   (verdict_engine),
    .parked_event     (parked_event),
    .expired_event    (expired_event)
  );

  // PARKED STORE AND DRAIN BUFFER
  // The BIST flush scan and the expiry probes share the second read port of
  // the drain buffer; the probe runs only outside BIST.
  assign read_request = flush_request || probe_request;
  assign read_index   = probe_request ? probe_index : flush_index;

  ctu_park_store u_park_store (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_park      (write_park),
    .write_park_index(write_park_index),
    .write_park_word (write_park_word),
    .drain_request   (drain_request),
    .drain_index     (drain_index),
    .flush_request   (read_request),
    .flush_index     (read_index),
    .flush_expire    (probe_request),
    .entry_ready     (entry_ready),
    .entry_flush     (entry_flush),
    .entry_expire    (entry_expire),
    .entry_word      (entry_word),
    .entry_older     (entry_older),
    .entries_used    (entries_used),
    .entry_free      (entry_free),
    .entry_take      (entry_take),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wbit       (bist_wbit),
    .bist_cmp        (bist_cmp),
    .bist_ebit       (bist_ebit),
    .bist_clear      (bist_clear),
    .collar_fail     (collar_fail[13:12])
  );

  // VERDICT AND CREDIT PORT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      vrd_valid  <= 1'b0;
      vrd_engine <= '0;
      upd_credit <= 1'b0;
    end else begin
      vrd_valid  <= verdict_valid;
      upd_credit <= queue_credit;
      if (verdict_valid) begin
        vrd_engine <= verdict_engine;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    vrd_data <= verdict_data;
  end

  // EVENTS FOR THE COUNTERS
  always_comb begin
    outcome_event = '0;
    for (int o = 0; o < 7; o++) begin
      outcome_event[o] = verdict_valid && verdict_data[VRD_OUT_LSB +: 4] == 4'(o);
    end
  end

  assign drained_event = verdict_valid && verdict_data[VRD_DRAINED_BIT] && !expired_event;

  // CONTROL
  // Both are formed from registers alone. Admission needs a queued update, a
  // drained one or an eviction, so it cannot start unseen.
  assign pipeline_idle = !read_valid && !match_op.valid && !seq_op.valid && !win_op.valid &&
                         !write_valid && entries_used == 2'd0;
  assign busy          = !pipeline_idle || arrival_valid || queue_occupied || evict_valid || vrd_valid;

  ctu_part_ctrl u_ctrl (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .admit_cycle  (admit_cycle),
    .allow_queue  (allow_queue),
    .allow_drain  (allow_drain),
    .sweep_write  (sweep_write),
    .sweep_set    (sweep_set),
    .sweep_done   (sweep_done),
    .grant_all    (grant_all),
    .timeout_period(timeout_period),
    .timer_count  (timer_count),
    .bist_start   (bist_start),
    .occupancy    (occupancy),
    .entry_free   (entry_free),
    .pipeline_idle(pipeline_idle),
    .flush_request(flush_request),
    .flush_index  (flush_index),
    .march_start  (march_start),
    .march_running(march_running),
    .bist_active  (bist_active)
  );

  // MEMORY BIST
  ctu_bist u_bist (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .start      (march_start),
    .running    (march_running),
    .done       (march_done),
    .collar_fail(collar_fail),
    .fail_mask  (fail_mask),
    .failed     (bist_failed),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_ebit  (bist_ebit),
    .bist_clear (bist_clear)
  );

  // REGISTER RING
  ctu_ring_node #(.TOP(1'b0)) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .node_id        ({1'b0, part_id_ring} + 4'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .traffic_enabled(1'b0),
    .num_partitions (4'd0)
  );

  ctu_part_regs u_regs (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .part_id      (part_id_core),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .rsp_valid    (rsp_valid),
    .rsp_error    (rsp_error),
    .rsp_data     (rsp_data),
    .sweep_done   (sweep_done),
    .busy         (busy),
    .bist_running (bist_active),
    .bist_done    (march_done),
    .bist_failed  (bist_failed),
    .bist_mask    (fail_mask),
    .outcome_event(outcome_event),
    .parked_event (parked_event),
    .drained_event(drained_event),
    .expired_event(expired_event),
    .bist_start   (bist_start),
    .evict_valid  (evict_valid),
    .evict_set    (evict_set),
    .evict_way    (evict_way),
    .evict_taken  (evict_taken),
    .timeout_period(timeout_period)
  );

  // SCAN
  // Chains are stitched in layout, which rewires these ports.
  assign scan_out = '0;

endmodule
