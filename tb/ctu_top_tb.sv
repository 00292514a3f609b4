// Self-checking testbench of the whole sequence updater.
`timescale 1ns / 1ps

module ctu_top_tb;

  import ctu_ref_pkg::*;

  localparam int PARTITIONS = 8;
  localparam int SWEEP_CYCLES = 256;

  // CLOCKS
  logic core_clk;
  logic ring_clk;

  ctu_tb_clocks clocks (
    .core_clk(core_clk),
    .ring_clk(ring_clk)
  );

  // DUT
  logic     core_rst_n = 1'b0;
  logic     ring_rst_n = 1'b0;
  logic     upd_valid[8];
  logic     upd_ready[8];
  update_t  upd_data[8];
  logic     vrd_valid[8];
  verdict_t vrd_data[8];
  logic     ring_in_valid;
  logic [47:0] ring_in_data;
  logic     ring_out_valid;
  logic [47:0] ring_out_data;

  ctu_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .eng0_upd_valid(upd_valid[0]),
    .eng0_upd_ready(upd_ready[0]),
    .eng0_upd_data (upd_data[0]),
    .eng0_vrd_valid(vrd_valid[0]),
    .eng0_vrd_data (vrd_data[0]),
    .eng1_upd_valid(upd_valid[1]),
    .eng1_upd_ready(upd_ready[1]),
    .eng1_upd_data (upd_data[1]),
    .eng1_vrd_valid(vrd_valid[1]),
    .eng1_vrd_data (vrd_data[1]),
    .eng2_upd_valid(upd_valid[2]),
    .eng2_upd_ready(upd_ready[2]),
    .eng2_upd_data (upd_data[2]),
    .eng2_vrd_valid(vrd_valid[2]),
    .eng2_vrd_data (vrd_data[2]),
    .eng3_upd_valid(upd_valid[3]),
    .eng3_upd_ready(upd_ready[3]),
    .eng3_upd_data (upd_data[3]),
    .eng3_vrd_valid(vrd_valid[3]),
    .eng3_vrd_data (vrd_data[3]),
    .eng4_upd_valid(upd_valid[4]),
    .eng4_upd_ready(upd_ready[4]),
    .eng4_upd_data (upd_data[4]),
    .eng4_vrd_valid(vrd_valid[4]),
    .eng4_vrd_data (vrd_data[4]),
    .eng5_upd_valid(upd_valid[5]),
    .eng5_upd_ready(upd_ready[5]),
    .eng5_upd_data (upd_data[5]),
    .eng5_vrd_valid(vrd_valid[5]),
    .eng5_vrd_data (vrd_data[5]),
    .eng6_upd_valid(upd_valid[6]),
    .eng6_upd_ready(upd_ready[6]),
    .eng6_upd_data (upd_data[6]),
    .eng6_vrd_valid(vrd_valid[6]),
    .eng6_vrd_data (vrd_data[6]),
    .eng7_upd_valid(upd_valid[7]),
    .eng7_upd_ready(upd_ready[7]),
    .eng7_upd_data (upd_data[7]),
    .eng7_vrd_valid(vrd_valid[7]),
    .eng7_vrd_data (vrd_data[7]),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  ctu_ring_master ring (
    .clk      (ring_clk),
    .out_valid(ring_in_valid),
    .out_data (ring_in_data),
    .in_valid (ring_out_valid),
    .in_data  (ring_out_data)
  );

  ctu_tb_traffic traffic (
    .clk(core_clk)
  );

  // BENCH STATE
  bit     checking;
  bit     ready_forbidden;
  longint taken_total;
  longint taken_in_window;
  bit     counting;
  string  test;
  bit     feeding;
  int     feed_pairs;
  int     feed_swap_percent;
  bit     feed_random;
  longint first_ready[8];
  longint first_take[8];

  // ENGINE PORTS
  // Each engine keeps offering its update until it is taken.
  always @(posedge core_clk) begin
    traffic.tick();
    for (int e = 0; e < 8; e++) begin
      if (ready_forbidden && upd_ready[e] === 1'b1)
        traffic.fail($sformatf("engine %0d ready while it must be low", e));
      if (checking && core_rst_n && upd_ready[e] && first_ready[e] < 0)
        first_ready[e] = traffic.cycle;
      if (checking && core_rst_n && upd_valid[e] && upd_ready[e]) begin
        if (first_take[e] < 0)
          first_take[e] = traffic.cycle;
        traffic.taken(e);
        taken_total++;
        if (counting)
          taken_in_window++;
      end
      if (checking && core_rst_n && vrd_valid[e])
        traffic.answered(e, vrd_data[e]);
    end
    if (feeding)
      feed_workload();
    for (int e = 0; e < 8; e++) begin
      pending_t head;
      if (traffic.ready_to_offer(e, head)) begin
        upd_valid[e] <= 1'b1;
        upd_data[e] <= head.upd;
      end else begin
        upd_valid[e] <= 1'b0;
      end
    end
  end

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int parked = 0, input int limit = 30000);
    int waited = 0;
    int still = 0;
    while (still < 40) begin
      @(posedge core_clk);
      still = (traffic.queued() == 0 && traffic.sb.open_count() == parked) ? still + 1 : 0;
      if (++waited > limit) begin
        traffic.fail($sformatf("not quiet: %0d open, %0d queued", traffic.sb.open_count(), traffic.queued()));
        return;
      end
    end
  endtask

  task automatic wait_ready(input int engine);
    int waited = 0;
    while (upd_ready[engine] !== 1'b1) begin
      @(posedge core_clk);
      if (++waited > 2000) begin
        traffic.fail($sformatf("engine %0d never became ready", engine));
        return;
      end
    end
  endtask

  // RESETS AND TRAFFIC ENABLE
  // Core reset is asserted between edges, as an asynchronous source would.
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(clocks.core_period * 0.3);
    core_rst_n = 1'b0;
    $display("core reset asserted in cycle %0d", traffic.cycle);
    ready_forbidden = 1'b1;
    traffic.stop_background();
    traffic.sb.reset();
    traffic.sb.seed = RESET_SEED;
    traffic.flush();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(clocks.core_period * 0.6);
    core_rst_n = 1'b1;
    $display("core reset released in cycle %0d", traffic.cycle);
  endtask

  task automatic wait_sweeps();
    logic [31:0] status = '0;
    longint start = traffic.cycle;
    while (!status[1] && traffic.cycle - start < 2000)
      ring.read_reg(0, TOP_STATUS, status);
    if (!status[1])
      traffic.fail("the sweeps did not end");
  endtask

  task automatic enable_traffic();
    ready_forbidden = 1'b0;
    ring.write_reg(0, TOP_CTRL, 32'h1);
    wait_ready(0);
  endtask

  task automatic disable_traffic();
    ring.write_reg(0, TOP_CTRL, 32'h0);
    wait_cycles(12);
  endtask

  // A reset of both domains at the start of a run.
  // Outputs are judged only once the resets have acted: ready from the
  // eighth core edge, ring frames from the release.
  task automatic power_on();
    repeat (8) @(negedge core_clk);
    ready_forbidden = 1'b1;
    repeat (6) @(negedge ring_clk);
    ring.forget();
    ring_rst_n = 1'b1;
    release_core_reset();
    checking = 1'b1;
  endtask

  // COUNTERS
  task automatic check_counters();
    ring.write_reg(0, TOP_SNAPSHOT, 32'h1);
    ring.expect_reg(0, TOP_TAKEN, 32'(traffic.sb.taken_count));
    ring.expect_reg(0, TOP_VERDICTS, 32'(traffic.sb.verdict_count));
    for (int p = 0; p < PARTITIONS; p++) begin
      ring.write_reg(1 + p, PART_CTRL, 32'h2);
      expect_snapshot(p);
    end
  endtask

  task automatic expect_snapshot(input int p);
    for (int o = 0; o < OUTCOMES; o++)
      ring.expect_reg(1 + p, PART_COUNTERS + 10'(o), 32'(traffic.sb.outcome_count[p][o]));
    ring.expect_reg(1 + p, PART_PARKED, 32'(traffic.sb.drained_count[p] + traffic.sb.expired_count[p]));
    ring.expect_reg(1 + p, PART_DRAINED, 32'(traffic.sb.drained_count[p]));
    ring.expect_reg(1 + p, PART_EXPIRED, 32'(traffic.sb.expired_count[p]));
  endtask

  // WORKLOAD
  // Flows are random keys, one in each set of each partition, and engine k
  // owns the sets k, k + 8, ... Each engine visits its flows so that its
  // successive updates change partition and set, and every flow gets its
  // updates in arrival order. With feed_random, each visit picks one of the
  // engine's flows at random instead. With feed_pairs, each visit carries
  // two arrivals, and feed_swap_percent of the pairs are sent in reverse.
  flow_source flows[PARTITIONS][SETS];
  int         visit[8];

  task automatic make_flows();
    int filled = 0;
    int tries = 0;
    foreach (flows[p])
      foreach (flows[p][s])
        flows[p][s] = null;
    while (filled < PARTITIONS * SETS) begin
      key_t k = random_key();
      logic [31:0] h = traffic.sb.hash(k);
      int p = partition_of(h, PARTITIONS);
      int s = int'(h[7:0]);
      bit clash = 0;
      tries++;
      if (flows[p][s] != null)
        continue;
      // no two flows of one engine share a signature, so the hold-back rule never stalls the workload
      for (int q = 0; q < PARTITIONS; q++)
        if (flows[q][s] != null && traffic.sb.hash(flows[q][s].key) >> 8 == h >> 8)
          clash = 1;
      if (clash)
        continue;
      flows[p][s] = new(k, s % 8, s % 8);
      filled++;
    end
    $display("workload: %0d flows from %0d random keys", filled, tries);
  endtask

  function automatic void feed_workload();
    for (int e = 0; e < 8; e++) begin
      int m;
      int p;
      int s;
      int sender;
      update_t first;
      update_t second;
      if (traffic.send_queue[e].size() >= 2)
        continue;
      m = feed_random ? $urandom_range(255, 0) : visit[e] % 256;
      p = (e + m) % PARTITIONS;
      s = 8 * ((9 * (m / 8) + m % 8) % 32) + e;
      visit[e]++;
      first = flows[p][s].next(0, sender);
      if (feed_pairs == 0) begin
        void'(traffic.post(e, first));
      end else begin
        second = flows[p][s].next(0, sender);
        if (first.arrival >= 2 && $urandom_range(99, 0) < feed_swap_percent) begin
          void'(traffic.post(e, second));
          void'(traffic.post(e, first));
        end else begin
          void'(traffic.post(e, first));
          void'(traffic.post(e, second));
        end
      end
    end
  endfunction

  // Worst unloaded latency from the edge that takes an update to its
  // verdict, over every engine and partition and both admission phases.
  task automatic measure_latency();
    int worst = 0;
    int best = 1000;
    for (int e = 0; e < 8; e++)
      for (int p = 0; p < PARTITIONS; p++) begin
        int id;
        int latency;
        key_t k = traffic.key_at(p, 8 * e + p);
        wait_quiet();
        wait_cycles((e + p) % 2);
        traffic.step(e, make_update(k, 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000), CREATED, SYN_SENT, 0, id);
        latency = int'(traffic.sb.records[id].answered_at - traffic.sb.records[id].taken_at) - 1;
        worst = latency > worst ? latency : worst;
        best = latency < best ? latency : best;
      end
    $display("verdict latency: %0d to %0d cycles", best, worst);
    $display("FIGURE verdict_latency_cycles %0d", worst);
  endtask

  task automatic run_workload(input int pairs, input int swap_percent, input bit random_order, input int window,
                              input string figure);
    longint start;
    longint drained = 0;
    longint drained_before = 0;
    real    rate;
    real    parked_fraction;
    make_flows();
    for (int e = 0; e < 8; e++)
      visit[e] = 0;
    feed_pairs = pairs;
    feed_swap_percent = swap_percent;
    feed_random = random_order;
    feeding = 1'b1;
    wait_cycles(2000);
    for (int p = 0; p < PARTITIONS; p++)
      drained_before += traffic.sb.drained_count[p];
    start = traffic.cycle;
    taken_in_window = 0;
    counting = 1'b1;
    wait_cycles(window);
    counting = 1'b0;
    for (int p = 0; p < PARTITIONS; p++)
      drained += traffic.sb.drained_count[p];
    drained -= drained_before;
    feeding = 1'b0;
    rate = 1000.0 * taken_in_window / (traffic.cycle - start);
    $display("%s: %0d updates taken in %0d cycles", figure, taken_in_window, traffic.cycle - start);
    $display("FIGURE %s %0d", figure, int'(rate));
    if (swap_percent != 0) begin
      parked_fraction = real'(drained) / taken_in_window;
      $display("reordering: %0.3f of the updates parked; 4/(1+f) gives %0.0f a kcycle, measured %0.0f",
               parked_fraction, 4000.0 / (1.0 + parked_fraction), rate);
    end
    wait_quiet();
  endtask

  // TEST: SUSTAINED WORKLOAD, ALSO THE POWER WORKLOAD
  task automatic test_workload();
    enable_traffic();
    measure_latency();
    run_workload(0, 0, 0, 10000, "updates_per_kcycle");
    check_counters();
  endtask

  // TEST: EACH ENGINE'S FLOWS IN RANDOM ORDER, THEN ONE ARRIVAL IN TEN
  // FINISHED ONE PLACE EARLY
  task automatic test_reorder();
    enable_traffic();
    run_workload(0, 0, 1, 5000, "random_updates_per_kcycle");
    run_workload(1, 20, 0, 10000, "reorder_updates_per_kcycle");
    check_counters();
  endtask

  // TEST: EVEN LOAD IN PAIRS
  // Every engine sends two arrivals of one flow, then two of a flow in the
  // next partition, engine e starting at partition e, so every partition
  // gets exactly one eighth of the updates.
  task automatic test_even();
    enable_traffic();
    run_workload(1, 0, 0, 10000, "even_updates_per_1000_cycles");
    check_counters();
  endtask

  // TEST: DIRECTED CASES AT THE TOP
  task automatic test_directed();
    int id;
    int first;
    int second;
    logic [31:0] hash;
    ring.expect_reg(0, TOP_ID, TOP_ID_BASE + PARTITIONS);
    wait_sweeps();
    ring.expect_reg(0, TOP_STATUS, 32'h2, 32'h7);
    for (int p = 0; p < PARTITIONS; p++)
      ring.expect_reg(1 + p, PART_ID, PART_ID_BASE + 32'(p));
    ring.expect_error(0, OP_READ, 10'h3FF, '0, ERR_ADDRESS);
    ring.expect_error(0, OP_WRITE, TOP_ID, 32'h1, ERR_ADDRESS);
    ring.expect_error(0, OP_WRITE, TOP_TAKEN, 32'h1, ERR_ADDRESS);
    ring.expect_reg(0, TOP_SNAPSHOT, 32'h0);
    frame_loops();
    enable_traffic();
    ring.expect_reg(0, TOP_STATUS, 32'h3, 32'h7);

    // D2: a flow's two directions from engines 0 and 2, the later arrival first
    begin
      key_t x = traffic.key_at(6, 77);
      traffic.open_flow(x, 0, 2, 100, 200);
      for (int a = 3; a < 10; a++)
        traffic.step(a % 2 ? 2 : 0, traffic.data_update(x, a, a % 2, a % 2 ? 32'd201 : 32'd101,
                                                        a % 2 ? 32'd101 : 32'd201), APPLIED, ESTABLISHED, 0, id);
      traffic.send(2, traffic.data_update(x, 11, 1, 201, 101), second);
      wait_cycles(60);
      traffic.expect_open(second);
      traffic.step(0, traffic.data_update(x, 10, 0, 101, 201), APPLIED, ESTABLISHED, 0, id);
      traffic.wait_done(second);
      traffic.expect_got(second, APPLIED, ESTABLISHED, 1);
      hash = traffic.sb.hash(x);
      if (traffic.sb.records[second].got.signature != hash[15:0] || traffic.sb.records[second].engine != 2)
        traffic.fail("the drained verdict lost its engine or signature");
    end

    // D8: all eight lanes deliver to one partition in the same cycle
    begin
      key_t keys[8];
      for (int e = 0; e < 8; e++)
        keys[e] = traffic.key_at(3, 20 + e);
      wait_quiet();
      for (int e = 0; e < 8; e++)
        void'(traffic.post(e, make_update(keys[e], 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 30000)));
      for (int e = 0; e < 8; e++)
        void'(traffic.post(e, make_update(keys[e], 1, 1, syn_flags(NO_SCALE, 1), 1, 2, 30000)));
      for (int a = 2; a < 6; a++)
        for (int e = 0; e < 8; e++)
          void'(traffic.post(e, traffic.data_update(keys[e], a, 0, 2, 2)));
      wait_quiet();
      first = traffic.sb.records.size() - 48;
      for (int i = first; i < first + 48; i++)
        if (traffic.sb.records[i].upd.arrival == 0 && traffic.sb.records[i].taken_at != traffic.sb.records[first].taken_at)
          $display("note: engine %0d's SYN was taken %0d cycles after the first", traffic.sb.records[i].engine,
                   traffic.sb.records[i].taken_at - traffic.sb.records[first].taken_at);
    end

    // Case 4: equal signatures in two partitions from one engine; the second
    // waits for the first verdict under the hold-back rule.
    begin
      logic [31:0] h = traffic.sb.hash(traffic.key_at(1, 90));
      key_t a = forced_key(random_key(), h, traffic.sb.seed);
      key_t b = forced_key(random_key(), {h[31:29] ^ 3'd5, h[28:0]}, traffic.sb.seed);
      wait_quiet();
      first = traffic.post(1, make_update(a, 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000));
      second = traffic.post(1, make_update(b, 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000));
      traffic.wait_taken(first, first);
      traffic.wait_taken(second, second);
      traffic.wait_done(second);
      if (traffic.sb.records[second].taken_at <= traffic.sb.records[first].answered_at)
        traffic.fail("the second update with an equal signature went out before the first verdict");
      traffic.expect_got(first, CREATED, SYN_SENT, 0);
      traffic.expect_got(second, CREATED, SYN_SENT, 0);
      first = traffic.post(1, make_update(a, 1, 1, syn_flags(NO_SCALE, 1), 9, 2, 1000));
      second = traffic.post(1, make_update(b, 1, 1, RST, 9, 2, 1000));
      traffic.wait_taken(first, first);
      traffic.wait_taken(second, second);
      traffic.wait_done(second);
      traffic.expect_got(first, APPLIED, SYN_RECV, 0);
      traffic.expect_got(second, APPLIED, CLOSED, 0);
    end

    // Partition functions through the top: a flow opened from direction 1,
    // a stale duplicate, an eviction over the ring and a parked-update timeout
    begin
      key_t k = traffic.key_at(5, 33);
      key_t h = traffic.key_at(2, 44);
      int hole;
      traffic.step(3, make_update(k, 0, 1, syn_flags(4, 0), 70, 0, 900), CREATED, SYN_SENT, 0, id);
      traffic.step(4, make_update(k, 1, 0, syn_flags(6, 1), 30, 71, 800), APPLIED, SYN_RECV, 0, id);
      traffic.step(3, make_update(k, 2, 1, ACK, 71, 31, 900), APPLIED, ESTABLISHED, 0, id);
      traffic.step(5, make_update(k, 1, 0, syn_flags(6, 1), 30, 71, 800), STALE, ESTABLISHED, 0, id);
      traffic.sb.evict(5, 33, 0);
      ring.write_reg(6, PART_EVICT, 32'd33);
      wait_cycles(20);
      traffic.step(4, traffic.data_update(k, 3, 0, 31, 71), NO_FLOW, CLOSED, 0, id);
      ring.expect_error(6, OP_READ, 10'h07F, '0, ERR_ADDRESS);
      ring.write_reg(3, PART_TIMEOUT, 32'd256);
      traffic.sb.timeout_cycles = 256;
      traffic.open_flow(h, 6, 7, 5, 9);
      traffic.send(7, traffic.data_update(h, 4, 1, 10, 6), hole);
      traffic.wait_done(hole, 900);
      traffic.expect_got(hole, RETRY, ESTABLISHED, 1);
      ring.write_reg(3, PART_TIMEOUT, 32'd65536);
      traffic.sb.timeout_cycles = 65536;
    end

    case_drained_window();
    case_eviction_after_next();
    case_creation_behind_update();
    case_shared_entries(0);
    case_shared_entries(2);
    case_drain_burst();
    case_expiries_together(1);
    case_expiries_together(4);

    // A seed write while traffic is enabled is refused
    ring.expect_error(0, OP_WRITE, TOP_SEED, 32'h1234_5678, ERR_REFUSED);
    ring.expect_reg(0, TOP_SEED, RESET_SEED);
    wait_quiet();
    check_counters();
  endtask

  // A drained update moves its direction's edge and largest window: a
  // segment at the new edge is in the window.
  task automatic case_drained_window();
    key_t k = traffic.key_at(2, 101);
    logic [31:0] hash = traffic.sb.hash(k);
    int parked;
    int id;
    flow_way f;
    traffic.open_flow(k, 0, 1, 1000, 5000);
    traffic.send(1, make_update(k, 4, 1, ACK, 5001, 1001, 40003), parked);
    traffic.step(0, make_update(k, 3, 0, ACK, 1001, 5001, 30000), APPLIED, ESTABLISHED, 0, id);
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, ESTABLISHED, 1);
    f = traffic.sb.tables[2].ways[hash[7:0]][traffic.sb.tables[2].find(int'(hash[7:0]), k)];
    if (f.edge_[1] != 32'd1001 + 32'd40003 || f.maxwin[1] != 16'd40003)
      traffic.fail("model: the drained update did not move the window");
    traffic.step(0, make_update(k, 5, 0, ACK, f.edge_[1], 5001, 30000), APPLIED, ESTABLISHED, 0, id);
    traffic.step(0, make_update(k, 6, 0, ACK, f.edge_[1] - 40003, 5001, 30000), APPLIED, ESTABLISHED, 0, id);
    traffic.step(0, make_update(k, 7, 0, ACK, f.edge_[1] - 40004, 5001, 30000), OUT_OF_WINDOW, ESTABLISHED, 0, id);
  endtask

  // An eviction moves N to the first parked arrival after it, here arrival
  // 3 with N at 1, which drains.
  task automatic case_eviction_after_next();
    int set = 102;
    key_t k = traffic.key_at(2, set);
    int parked;
    int id;
    traffic.step(3, make_update(k, 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000), CREATED, SYN_SENT, 0, id);
    traffic.send(3, make_update(k, 3, 0, ACK, 2, 2, 1000), parked);
    wait_cycles(40);
    traffic.expect_open(parked);
    traffic.sb.evict(2, set, 0);
    ring.write_reg(3, PART_EVICT, 32'(set));
    traffic.wait_done(parked);
    traffic.expect_got(parked, NO_FLOW, CLOSED, 1);
  endtask

  // A creation right behind an update of a busy way in a full set finds no
  // free way. Two engines send them in one cycle, so they reach the
  // partition back to back, in either order.
  task automatic case_creation_behind_update();
    int set = 103;
    key_t ways[4];
    int first;
    int second;
    int id;
    foreach (ways[w]) begin
      ways[w] = traffic.key_at(7, set);
      traffic.step(4, make_update(ways[w], 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000), CREATED, SYN_SENT, 0, id);
    end
    for (int i = 0; i < 8; i++) begin
      wait_quiet();
      first = traffic.post(4 + i % 2, make_update(ways[i % 4], 1 + i / 4, 0, ACK, 2, 2, 1000));
      second = traffic.post(5 - i % 2, make_update(traffic.key_at(7, set), 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000));
      traffic.wait_taken(first, first);
      traffic.wait_taken(second, second);
      traffic.wait_done(first);
      traffic.wait_done(second);
      traffic.expect_got(first, APPLIED, SYN_SENT, 0);
      traffic.expect_got(second, TABLE_FULL, NONE, 0);
    end
  endtask

  // Parking entries shared between sets: set 20 + 64w way 0 arrival 6
  // holds entry 26 + 64w, which arrival 1 of a provisional flow in way w of
  // set 25 needs. The flows of the earlier rounds fill ways 0 to w - 1 of
  // set 25. A miss in set 24 at arrival 66 (entry 26 too) gets retry and
  // takes no way, and is applied once the SYN at 65 has created its flow.
  task automatic case_shared_entries(input int p);
    for (int w = 0; w < 4; w++) begin
      key_t g = traffic.key_at(p, 20 + 64 * w);
      key_t q = traffic.key_at(p, 25);
      int first;
      int provisional;
      int id;
      traffic.open_flow(g, 0, 1, 1, 1);
      traffic.send(0, traffic.data_update(g, 6, 0, 2, 2), first);
      wait_cycles(40);
      traffic.expect_open(first);
      traffic.send(5, make_update(q, 1, 1, ACK, 900, 51, 5000), provisional);
      traffic.wait_retry(provisional);
      if (w == 0) begin
        key_t late = traffic.key_at(p, 24);
        int missed;
        traffic.send(6, traffic.data_update(late, 66, 0, 2, 2), missed);
        traffic.wait_retry(missed);
        traffic.step(6, make_update(late, 65, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000), CREATED, SYN_SENT, 0, id);
        traffic.wait_done(missed);
        traffic.expect_got(missed, APPLIED, SYN_SENT, 0);
      end
      for (int a = 3; a < 6; a++)
        traffic.step(1, traffic.data_update(g, a, 1, 2, 2), APPLIED, ESTABLISHED, 0, id);
      traffic.wait_done(first);
      traffic.expect_got(first, APPLIED, ESTABLISHED, 1);
      wait_cycles(100);
      traffic.expect_open(provisional);
      traffic.step(5, make_update(q, 0, 0, syn_flags(NO_SCALE, 0), 50, 0, 5000), CREATED, SYN_SENT, 0, id);
      traffic.wait_done(provisional);
      traffic.expect_got(provisional, APPLIED, SYN_SENT, 1);
    end
  endtask

  // Engine 6 parks five updates on each of three flows in every partition
  // (sets 16 apart, so that their parking entries do not meet),
  // and the predecessors, sent from the other engines at once, release them
  // all: the drained verdicts for engine 6 come faster than its port takes
  // them.
  task automatic case_drain_burst();
    key_t keys[$];
    int parked[$];
    int id;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 3; i++) begin
        key_t k = traffic.key_at(p, 112 + 16 * i + p);
        traffic.open_flow(k, p % 6, (p + 1) % 6, 1, 1);
        keys.push_back(k);
      end
    foreach (keys[i])
      for (int a = 4; a < 9; a++) begin
        traffic.send(6, traffic.data_update(keys[i], a, 1, 2, 2), id);
        parked.push_back(id);
      end
    wait_cycles(60);
    foreach (parked[i])
      traffic.expect_open(parked[i]);
    foreach (keys[i])
      void'(traffic.post(i % 6, traffic.data_update(keys[i], 3, 0, 2, 2)));
    foreach (parked[i]) begin
      traffic.wait_done(parked[i]);
      traffic.expect_got(parked[i], APPLIED, ESTABLISHED, 1);
    end
    wait_quiet();
  endtask

  // A provisional flow in set 180 parks arrivals 4, 3 and 1 in entries 184,
  // 183 and 181, and none of them ever drains. Arrival 4 comes first because
  // the provisional flow starts 63 arrival numbers before its first update,
  // so 3 and 1 park as well. The timeout is shortened only once all three are
  // parked, so they fall due at one check, and two of the expiries wait in
  // the drain buffer together. Each is answered with no flow, drained set,
  // whichever buffer entry holds it.
  task automatic case_expiries_together(input int p);
    key_t k = traffic.key_at(p, 180);
    int parked[$];
    int id;
    for (int a = 4; a > 0; a--) begin
      if (a == 2)
        continue;
      traffic.send((p + a) % 8, traffic.data_update(k, a, 0, 2, 2), id);
      parked.push_back(id);
    end
    wait_cycles(40);
    foreach (parked[i])
      traffic.expect_open(parked[i]);
    ring.write_reg(1 + p, PART_TIMEOUT, 32'd256);
    traffic.sb.timeout_cycles = 256;
    foreach (parked[i]) begin
      traffic.wait_done(parked[i], 1500);
      traffic.expect_got(parked[i], NO_FLOW, NONE, 1);
    end
    ring.write_reg(1 + p, PART_TIMEOUT, 32'd65536);
    traffic.sb.timeout_cycles = 65536;
  endtask

  // Frames that name no node, and replies, come back unchanged.
  task automatic frame_loops();
    bit ok;
    ring.loop_back({4'(PARTITIONS + 1), OP_READ, TOP_ID, 32'h0}, ok);
    if (!ok)
      traffic.fail("a frame for no node did not come back");
    ring.loop_back({4'(15), OP_WRITE, TOP_CTRL, 32'h1}, ok);
    if (!ok)
      traffic.fail("a write for no node did not come back");
    ring.loop_back({4'(2), OP_RESPONSE, PART_ID, 32'h55}, ok);
    if (!ok)
      traffic.fail("a response frame did not pass");
  endtask

  // TEST: RANDOM TRAFFIC OF SHARED FLOWS
  task automatic test_random();
    enable_traffic();
    traffic.run_random(4000, 10, 6, 6, 24);
    wait_quiet();
    check_counters();
  endtask

  // TEST: CORE RESET ALONE IN MID-TRAFFIC
  task automatic test_core_reset();
    frame_t reply;
    longint released;
    logic [31:0] seed = 32'h1234_5678;

    // The seed is accepted before the first update and then used
    ring.write_reg(0, TOP_SEED, seed);
    ring.expect_reg(0, TOP_SEED, seed);
    traffic.sb.seed = seed;
    enable_traffic();
    ring.expect_error(0, OP_WRITE, TOP_SEED, 32'h1, ERR_REFUSED);
    traffic.background(3000, 12, 24);
    wait_cycles(1500);

    // Reset in mid-traffic; both nodes answer code 1 meanwhile
    assert_core_reset();
    ring.access(0, OP_READ, TOP_CTRL, '0, reply);
    if (reply.op != OP_ERROR || reply.data != ERR_RESET)
      traffic.fail($sformatf("top register read in core reset: %012h", reply));
    ring.access(4, OP_READ, PART_ID, '0, reply);
    if (reply.op != OP_ERROR || reply.data != ERR_RESET)
      traffic.fail($sformatf("partition register read in core reset: %012h", reply));
    for (int e = 0; e < 8; e++)
      void'(traffic.post(e, make_update(traffic.key_at(e, 200 + e), 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000)));
    for (int e = 0; e < 8; e++) begin
      first_ready[e] = -1;
      first_take[e] = -1;
    end
    release_core_reset();
    released = traffic.cycle;

    // Configuration is back at reset; ready stays low through the sweep,
    // although the enable is written during it
    ring.expect_reg(0, TOP_CTRL, 32'h0);
    ring.write_reg(0, TOP_CTRL, 32'h1);
    if (traffic.cycle - released >= SWEEP_CYCLES)
      traffic.fail("the enable was not written during the sweep");
    while (traffic.cycle - released < SWEEP_CYCLES)
      @(posedge core_clk);
    ready_forbidden = 1'b0;
    ring.expect_reg(0, TOP_SEED, RESET_SEED);

    // The updates offered all along are taken in the first ready cycle
    wait_quiet();
    for (int e = 0; e < 8; e++)
      if (first_take[e] != first_ready[e])
        traffic.fail($sformatf("engine %0d: ready from cycle %0d, first update taken in cycle %0d", e, first_ready[e],
                               first_take[e]));
    ring.write_reg(0, TOP_SNAPSHOT, 32'h1);
    ring.expect_reg(0, TOP_TAKEN, 32'd8);

    // With traffic disabled, the seed is still refused after an update
    disable_traffic();
    ring.expect_error(0, OP_WRITE, TOP_SEED, 32'h1, ERR_REFUSED);
    ring.expect_reg(0, TOP_STATUS, 32'h6, 32'h7);

    // A second reset, with the seed written before any update
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    ring.write_reg(0, TOP_SEED, seed);
    traffic.sb.seed = seed;
    enable_traffic();
    traffic.run_random(800, 8, 5, 6, 24);
    wait_quiet();
    check_counters();
  endtask

  // TEST: RING RESET ALONE, BACK-TO-BACK RING REQUESTS
  task automatic test_ring_reset();
    frame_t requests[$];
    frame_t replies[$];
    frame_t reply;
    int full_errors = 0;
    enable_traffic();
    traffic.background(2500, 12, 24);

    // Back-to-back writes and reads to the top node and to one partition
    for (int i = 0; i < 4; i++)
      requests.push_back({4'd0, OP_WRITE, TOP_CTRL, 32'h1});
    ring.burst(requests, replies);
    foreach (replies[i])
      if (replies[i].op != OP_RESPONSE || replies[i].data != 32'h1)
        traffic.fail($sformatf("back-to-back CTRL write %0d: %012h", i, replies[i]));
    requests.delete();
    for (int i = 0; i < 4; i++)
      requests.push_back({4'd0, OP_WRITE, TOP_SEED, 32'(i)});
    ring.burst(requests, replies);
    foreach (replies[i])
      if (replies[i].op != OP_ERROR || replies[i].data != ERR_REFUSED)
        traffic.fail($sformatf("back-to-back SEED write %0d: %012h", i, replies[i]));
    requests.delete();
    for (int i = 0; i < 8; i++)
      requests.push_back({4'd5, i % 2 ? OP_READ : OP_WRITE, i % 2 ? PART_ID : PART_CTRL, i % 2 ? 32'h0 : 32'h2});
    ring.burst(requests, replies);
    foreach (replies[i]) begin
      if (replies[i].op == OP_ERROR && replies[i].data == ERR_FULL && i >= 4)
        full_errors++;
      else if (replies[i].op != OP_RESPONSE || (i % 2 && replies[i].data != PART_ID_BASE + 32'd4))
        traffic.fail($sformatf("back-to-back partition request %0d: %012h", i, replies[i]));
    end
    $display("eight back-to-back partition requests: %0d answered queue full", full_errors);
    begin
      logic [9:0] addresses[12] = '{10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h010, 10'h011, 10'h012, 10'h013,
                                    10'h014, 10'h015, 10'h016};
      ring.flood(8, addresses, PART_ID_BASE + 32'd7);
    end
    ring.expect_reg(0, TOP_CTRL, 32'h1);
    ring.expect_reg(0, TOP_SEED, RESET_SEED);
    ring.expect_reg(0, TOP_ID, TOP_ID_BASE + PARTITIONS);
    ring.expect_reg(0, TOP_STATUS, 32'h7, 32'h7);

    // Ring reset in mid-burst and mid-traffic
    for (int i = 0; i < 6; i++)
      ring.to_send.push_back({4'(i % 3), OP_READ, 10'h002, 32'h0});
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(clocks.ring_period * 0.4);
    ring_rst_n = 1'b0;

    // A frame sampled at the last edge of the reset is dropped
    repeat (3) @(posedge ring_clk);
    ring.to_send.push_back({4'd0, OP_READ, TOP_SEED, 32'h0});
    repeat (2) @(posedge ring_clk);
    ring.forget();
    #(clocks.ring_period * 0.3);
    ring_rst_n = 1'b1;
    ring.access(0, OP_READ, TOP_CTRL, '0, reply);
    if (reply.op != OP_RESPONSE || reply.data != 32'h1)
      traffic.fail($sformatf("first ring frame after ring reset: %012h", reply));
    repeat (30) @(posedge ring_clk);
    if (ring.received.size() != 0)
      traffic.fail($sformatf("%0d ring frames came back from before the ring reset", ring.received.size()));
    wait (traffic.background_done);
    wait_quiet();
    check_counters();
  endtask

  // March C- makes ten accesses to each of the 256 words, one a cycle, and
  // takes a few cycles more to start and to compare the last read. The waiting
  // update is admitted after the march and the 256-cycle sweep, and its verdict
  // follows within the engine-to-verdict limit of 20 cycles.
  localparam int MARCH_CYCLES = 2560;
  localparam int MARCH_OVERHEAD = 32;
  localparam int VERDICT_LIMIT = 20;

  task automatic check_march(input int last_parked[PARTITIONS], input int waiting[PARTITIONS]);
    for (int p = 0; p < PARTITIONS; p++) begin
      longint flushed = traffic.sb.records[last_parked[p]].answered_at;
      longint created = traffic.sb.records[waiting[p]].answered_at;
      longint march = created - flushed - SWEEP_CYCLES;
      traffic.expect_got(last_parked[p], RETRY, ESTABLISHED, 1);
      traffic.expect_got(waiting[p], CREATED, SYN_SENT, 0);
      $display("partition %0d: %0d cycles from the last flush verdict to the first verdict after the sweep", p,
               created - flushed);
      if (march > MARCH_CYCLES + MARCH_OVERHEAD + VERDICT_LIMIT || march < MARCH_CYCLES)
        traffic.fail($sformatf("partition %0d: march and verdict took %0d cycles, March C- needs %0d", p, march,
                               MARCH_CYCLES));
    end
  endtask

  // BIST START BEHIND AN UPDATE
  // A partition refuses the BIST start while an update is anywhere in it, so
  // a start that is taken must find every earlier verdict counted. Writes of
  // the start with a snapshot go to partition p every second ring cycle while
  // the last update of the partition leaves its pipeline, until one is taken.
  // That start begins the next round. The writes begin 400 ring cycles
  // (about 2,400 core cycles) after the start of the round, well before the
  // march ends, and the ring clock slips by r core cycles in round r, so that
  // the writes meet the update at every stage over twelve rounds.
  localparam int ROUND_RING_CYCLES = 400;
  longint ring_cycle;

  always @(posedge ring_clk)
    ring_cycle++;

  task automatic stream_bist_start(input int p, input longint first_cycle, output longint sent_at);
    frame_t request = {4'(1 + p), OP_WRITE, PART_CTRL, 32'h3};
    longint sent[$];
    int     refused = 0;
    bit     taken = 0;
    int     waited = 0;
    sent_at = -1;
    while (ring_cycle < first_cycle)
      @(posedge ring_clk);
    while (sent.size() != 0 || !taken) begin
      if (!taken && ring_cycle % 2 == 0) begin
        ring.to_send.push_back(request);
        sent.push_back(ring_cycle);
      end
      @(posedge ring_clk);
      for (int i = 0; i < ring.received.size(); i++) begin
        frame_t reply = ring.received[i];
        if (reply.node != request.node || reply.addr != request.addr || !(reply.op inside {OP_RESPONSE, OP_ERROR}))
          continue;
        ring.received.delete(i);
        i--;
        if (reply.op == OP_RESPONSE && !taken) begin
          taken = 1;
          sent_at = sent[0];
        end else if (reply.op != OP_ERROR || reply.data != ERR_REFUSED) begin
          traffic.fail($sformatf("BIST start behind an update: reply %012h", reply));
        end else if (!taken) begin
          refused++;
        end
        void'(sent.pop_front());
      end
      if (++waited > 2000) begin
        traffic.fail("BIST start behind an update: no start was taken");
        return;
      end
    end
    $display("partition %0d: BIST start taken after %0d refused", p, refused);
    traffic.sb.bist(p);
  endtask

  task automatic case_start_behind_update(input int p, input int rounds);
    longint started;
    logic [31:0] status = '0;
    disable_traffic();
    stream_bist_start(p, ring_cycle, started);
    for (int r = 0; r < rounds; r++) begin
      int id;
      enable_traffic();
      traffic.send(r % 8, make_update(traffic.key_at(p, 30 + r), 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000), id);
      disable_traffic();
      clocks.ring_slip = r * clocks.core_period;
      stream_bist_start(p, started + ROUND_RING_CYCLES, started);
      traffic.expect_got(id, CREATED, SYN_SENT, 0);
      ring.expect_reg(1 + p, PART_COUNTERS + 10'(CREATED), 32'(traffic.sb.outcome_count[p][CREATED]));
    end
    for (int i = 0; i < 100 && status[2:0] != 3'b101; i++)
      ring.read_reg(1 + p, PART_STATUS, status);
    if (status[2:0] != 3'b101)
      traffic.fail($sformatf("partition %0d status %08h after the last round", p, status));
  endtask

  // BIST START AIMED AT EACH STAGE OF AN UPDATE
  // A start write leaves the ring master half a core period after a chosen
  // core edge, the ring clock slipped to put an edge there, so that every
  // write meets the partition after the same number of core cycles. The
  // update that waits in the input queue through a march is admitted a fixed
  // number of cycles after the start that began it, plus one when that start
  // fell on the odd admission phase. All updates come from one engine, so
  // the lead from the start to the verdict depends only on the parity of the
  // start's core edge, and the first two rounds measure both leads. The later
  // starts are aimed at offsets from the predicted verdict: a search finds
  // the first offset taken, and the offsets below it meet the update in
  // every stage.
  localparam int START_SEARCH_SPAN = 64;
  localparam int START_SEARCH_ROUNDS = 6;
  localparam int START_SWEEP = 9;
  localparam longint START_RETRY_CYCLES = 40;
  realtime core_edge_time;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  task automatic send_at_core_edge(input frame_t request, input longint target);
    forever begin
      realtime slip;
      // past the ring master's own edge, so that the frame waits for the next
      @(posedge ring_clk);
      #(0.1);
      slip = core_edge_time + (real'(target - traffic.cycle) + 0.5) * clocks.core_period - ($realtime - 0.1)
             - clocks.ring_period;
      if (slip < 0.0) begin
        traffic.fail($sformatf("start write for core edge %0d sent late", target));
        ring.to_send.push_back(request);
        return;
      end
      if (slip < clocks.ring_period) begin
        clocks.ring_slip = slip;
        ring.to_send.push_back(request);
        return;
      end
    end
  endtask

  // Start writes from the given core edge on, one at a time, until one is
  // taken. Returns the edge of the write taken and whether it was the first.
  task automatic aimed_start(input int p, input longint target, output longint taken_at, output bit first_taken);
    frame_t request = {4'(1 + p), OP_WRITE, PART_CTRL, 32'h3};
    frame_t reply;
    bit     ok;
    taken_at = -1;
    first_taken = 0;
    for (int i = 0; i < 20; i++) begin
      send_at_core_edge(request, target);
      ring.wait_frame(request, 0, reply, ok);
      if (reply.op == OP_RESPONSE) begin
        taken_at = target;
        first_taken = i == 0;
        traffic.sb.bist(p);
        return;
      end
      if (reply.op != OP_ERROR || reply.data != ERR_REFUSED)
        traffic.fail($sformatf("aimed BIST start: reply %012h", reply));
      target = traffic.cycle + START_RETRY_CYCLES;
    end
    traffic.fail($sformatf("partition %0d took no aimed BIST start", p));
  endtask

  // TEST: BIST START AGAINST EACH PIPELINE STAGE
  task automatic test_bist_window();
    int          p = 0;
    int          rounds = 2 + START_SEARCH_ROUNDS + START_SWEEP;
    int          low = -START_SEARCH_SPAN;
    int          high = 0;
    int          first_sweep = 0;
    longint      base;
    longint      next_base;
    longint      lead[2] = '{-1, -1};
    bit          taken;
    logic [31:0] status = '0;
    wait_sweeps();
    aimed_start(p, 2 * (traffic.cycle / 2) + START_RETRY_CYCLES, base, taken);
    for (int r = 0; r < rounds && base >= 0; r++) begin
      int id;
      int offset = 0;
      int phase = int'(base % 2);
      longint update_lead;
      enable_traffic();
      traffic.send(p, make_update(traffic.key_at(p, 30 + r), 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000), id);
      disable_traffic();

      // Two rounds measure the leads, then search, then sweep
      if (r < 2) begin
        traffic.wait_done(id);
        aimed_start(p, 2 * (traffic.cycle / 2) + START_RETRY_CYCLES + 1 - longint'(r), next_base, taken);
      end else begin
        if (r < 2 + START_SEARCH_ROUNDS)
          offset = (low + high) / 2;
        else
          offset = first_sweep + r - 2 - START_SEARCH_ROUNDS;
        aimed_start(p, base + lead[phase] + longint'(offset), next_base, taken);
        traffic.wait_done(id);
      end
      update_lead = traffic.sb.records[id].answered_at - base;
      if (r < 2)
        lead[phase] = update_lead;
      else if (update_lead != lead[phase])
        traffic.fail($sformatf("update verdict %0d cycles after the start, %0d expected", update_lead,
                               lead[phase]));
      if (r >= 2)
        $display("BIST start %0d cycles from the verdict: %s", offset, taken ? "taken" : "refused");
      if (r >= 2 + START_SEARCH_ROUNDS && offset < high && taken)
        traffic.fail($sformatf("BIST start taken %0d cycles before the first offset taken in the search",
                               high - offset));
      if (r >= 2 && r < 2 + START_SEARCH_ROUNDS) begin
        if (taken)
          high = offset;
        else
          low = offset;
      end
      if (r == 1 + START_SEARCH_ROUNDS)
        first_sweep = high - START_SWEEP + 1;

      // Every verdict before the taken start is in its snapshot
      traffic.expect_got(id, CREATED, SYN_SENT, 0);
      ring.expect_reg(1 + p, PART_COUNTERS + 10'(CREATED), 32'(traffic.sb.outcome_count[p][CREATED]));
      base = next_base;
    end
    $display("BIST start taken from %0d cycles before the update's verdict on", -high);
    for (int i = 0; i < 100 && status[2:0] != 3'b101; i++)
      ring.read_reg(1 + p, PART_STATUS, status);
    if (status[2:0] != 3'b101)
      traffic.fail($sformatf("partition %0d status %08h after the last round", p, status));
    wait_quiet();
  endtask

  // BIST START AND STATUS OF EVERY PARTITION
  // The starts go out in consecutive ring cycles, and the status registers
  // are read in one burst until every partition is done.
  task automatic start_bist_all();
    frame_t requests[$];
    frame_t replies[$];
    for (int p = 0; p < PARTITIONS; p++) begin
      requests.push_back({4'(1 + p), OP_WRITE, PART_CTRL, 32'h1});
      traffic.sb.bist(p);
    end
    ring.burst(requests, replies);
    foreach (replies[i])
      if (replies[i].op != OP_RESPONSE)
        traffic.fail($sformatf("BIST start of partition %0d: %012h", i, replies[i]));
  endtask

  task automatic wait_bist_done(input longint start, output frame_t replies[$], output longint done_at);
    frame_t requests[$];
    bit     all_done;
    for (int p = 0; p < PARTITIONS; p++)
      requests.push_back({4'(1 + p), OP_READ, PART_STATUS, 32'h0});
    do begin
      ring.burst(requests, replies);
      done_at = traffic.cycle;
      all_done = 1;
      foreach (replies[p])
        all_done &= replies[p].data[2];
    end while (!all_done && traffic.cycle - start < 40000);
  endtask

  // TEST: BIST FLUSH OF TWO PARKED UPDATES
  // Each partition holds two parked updates of one flow, in parking entries
  // one apart (even partitions) or two apart (odd), and nothing else. The
  // flush scan reads the first into drain-buffer entry 0 and, in the next
  // odd cycle, the second into entry 1 while entry 0 is still held. No flush
  // follows, so entry 1 is answered with the flush flag of its allocation
  // cycle alone. Both updates must come back as retry.
  task automatic test_bist_flush();
    int     parked[$];
    int     id;
    frame_t replies[$];
    longint done_at;
    enable_traffic();
    for (int p = 0; p < PARTITIONS; p++) begin
      key_t k = traffic.key_at(p, 60 + 16 * p);
      traffic.open_flow(k, p, (p + 1) % 8, 1, 1);
      for (int i = 0; i < 2; i++) begin
        traffic.send((p + 2 + i) % 8, traffic.data_update(k, 5 + i * (1 + p % 2), 1, 2, 2), id);
        parked.push_back(id);
      end
    end
    wait_quiet(parked.size());
    disable_traffic();

    start_bist_all();
    foreach (parked[i]) begin
      traffic.wait_done(parked[i]);
      traffic.expect_got(parked[i], RETRY, ESTABLISHED, 1);
    end

    // Every partition passes its march
    wait_bist_done(traffic.cycle, replies, done_at);
    foreach (replies[p])
      if (replies[p].op != OP_RESPONSE || replies[p].data[17:2] != 16'h1)
        traffic.fail($sformatf("partition %0d BIST status %08h after the flush", p, replies[p].data));
    wait_quiet();
  endtask

  // TEST: MEMORY BIST
  task automatic test_bist();
    logic [13:0] expect_mask = stuck_macro_mask();
    int          stuck_part = stuck_partition();
    int          parked[$];
    int          id;
    longint      start;
    longint      done_at;
    frame_t      replies[$];
    int          last_parked[PARTITIONS];
    int          waiting[PARTITIONS];

    // Refused during the sweep, and by the top while traffic is enabled
    assert_core_reset();
    wait_cycles(6);
    release_core_reset();
    ring.expect_error(1, OP_WRITE, PART_CTRL, 32'h1, ERR_REFUSED);
    enable_traffic();
    ring.expect_error(3, OP_WRITE, PART_CTRL, 32'h1, ERR_REFUSED);

    // Parked updates outstanding in several partitions
    if (expect_mask == 0) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        key_t k = traffic.key_at(p, 50 + p);
        traffic.open_flow(k, p, (p + 1) % 8, 1, 1);
        for (int a = 5; a < 8; a++) begin
          traffic.send((p + a) % 8, traffic.data_update(k, a, 1, 2, 2), id);
          parked.push_back(id);
        end
      end

      // Arrival 5 of a flow in set 250 parks in entry 255, the last that the
      // flush visits, so its retry marks the start of the march
      for (int p = 0; p < PARTITIONS; p++) begin
        key_t k = traffic.key_at(p, 250);
        traffic.open_flow(k, p, (p + 3) % 8, 1, 1);
        traffic.send((p + 5) % 8, traffic.data_update(k, 5, 1, 2, 2), last_parked[p]);
      end
      traffic.background(1500, 8, 24);
      wait (traffic.background_done);
    end
    wait_quiet(parked.size() + (expect_mask == 0 ? PARTITIONS : 0));
    disable_traffic();

    start = traffic.cycle;
    start_bist_all();
    foreach (parked[i]) begin
      traffic.wait_done(parked[i]);
      traffic.expect_got(parked[i], RETRY, ESTABLISHED);
    end

    // One new flow for each partition waits in its input queue through the
    // march and the sweep that follows
    if (expect_mask == 0) begin
      enable_traffic();
      for (int p = 0; p < PARTITIONS; p++)
        traffic.send(p, make_update(traffic.key_at(p, 10 + p), 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 1000), waiting[p]);
      disable_traffic();
    end

    // Status of all partitions until the last is done
    wait_bist_done(start, replies, done_at);
    $display("BIST: every partition done %0d cycles after the first start write", done_at - start);
    $display("FIGURE bist_cycles %0d", done_at - start);
    foreach (replies[p]) begin
      logic [13:0] mask = p == stuck_part ? expect_mask : 14'd0;
      $display("partition %0d status frame %012h", p, replies[p]);
      if (replies[p].op != OP_RESPONSE || replies[p].data[2] != 1'b1 || replies[p].data[3] != (mask != 0)
          || replies[p].data[17:4] != mask)
        traffic.fail($sformatf("partition %0d BIST status %08h, expected failing macros %04h", p, replies[p].data,
                               mask));
    end

    // Every accepted update has had exactly one verdict; the tables are empty
    wait_quiet();
    if (expect_mask == 0) begin
      check_march(last_parked, waiting);
      enable_traffic();
      traffic.run_random(600, 8, 5, 6, 24);
      wait_quiet();
      case_start_behind_update(0, 12);
      wait_quiet();
    end
  endtask


  // SEQUENCE
  initial begin
    int seed;
    seed = 1;
    checking = 1'b0;
    ready_forbidden = 1'b0;
    taken_total = 0;
    taken_in_window = 0;
    counting = 1'b0;
    feeding = 1'b0;
    feed_pairs = 0;
    feed_swap_percent = 0;
    feed_random = 0;
    for (int e = 0; e < 8; e++) begin
      upd_valid[e] = 1'b0;
      upd_data[e] = '0;
      first_ready[e] = -1;
      first_take[e] = -1;
    end
    test = "directed";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    traffic.sb = new(PARTITIONS, 200);
    if (!hash_self_test())
      traffic.fail("hash check values of the specification");
    power_on();

    case (test)
      "workload": test_workload();
      "reorder": test_reorder();
      "even": test_even();
      "directed": test_directed();
      "random": test_random();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "bist": test_bist();
      "bist_window": test_bist_window();
      "bist_flush": test_bist_flush();
      default: traffic.fail($sformatf("no test %s", test));
    endcase

    ring.expect_none_left();
    traffic.finish(ring.failures);
  end

endmodule
