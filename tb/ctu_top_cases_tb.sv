// Testbench of the top for the outcomes of the sequence stage in every partition.
`timescale 1ns / 1ps

module ctu_top_cases_tb;

  import ctu_ref_pkg::*;

  localparam int PARTITIONS = 8;
  localparam real WATCHDOG_US = 60.0;
  localparam real MASK_WATCHDOG_US = 200.0;
  localparam real WRAP_WATCHDOG_US = 380.0;
  localparam int STRAND_TIMEOUT = 2048;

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
  bit checking;
  bit enabled;
  int wrap_finished;

  // ENGINE PORTS
  // Each engine keeps offering its update until it is taken.
  always @(posedge core_clk) begin
    traffic.tick();
    for (int e = 0; e < 8; e++) begin
      if (checking && !enabled && upd_ready[e] === 1'b1)
        traffic.fail($sformatf("engine %0d ready before traffic was enabled", e));
      if (checking && core_rst_n && upd_valid[e] && upd_ready[e])
        traffic.taken(e);
      if (checking && core_rst_n && vrd_valid[e])
        traffic.answered(e, vrd_data[e]);
    end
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

  // WATCHDOG
  // Shorter than the clock module's own. The mask test runs for about 50
  // microseconds, the wrap test for about 330, the others for a few.
  initial begin
    real limit;
    limit = WATCHDOG_US;
    if ($test$plusargs("test=mask"))
      limit = MASK_WATCHDOG_US;
    if ($test$plusargs("test=wrap"))
      limit = WRAP_WATCHDOG_US;
    #(limit * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us", limit);
    $finish;
  end

  // POWER-ON AND TRAFFIC ENABLE
  task automatic power_on();
    repeat (8) @(negedge core_clk);
    repeat (6) @(negedge ring_clk);
    ring.forget();
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(clocks.core_period * 0.6);
    core_rst_n = 1'b1;
    checking = 1'b1;
  endtask

  task automatic enable_traffic();
    int waited = 0;
    ring.write_reg(0, TOP_CTRL, 32'h1);
    enabled = 1'b1;
    while (upd_ready[0] !== 1'b1) begin
      @(posedge core_clk);
      if (++waited > 2000) begin
        traffic.fail("engine 0 never became ready");
        return;
      end
    end
  endtask

  // UPDATES
  function automatic update_t syn(input key_t key, input int arrival);
    return make_update(key, arrival, 0, syn_flags(NO_SCALE, 0), 1, 0, 30000);
  endfunction

  function automatic update_t syn_ack(input key_t key, input int arrival);
    return make_update(key, arrival, 1, syn_flags(NO_SCALE, 1), 1, 2, 30000);
  endfunction

  function automatic update_t data(input key_t key, input int arrival);
    return make_update(key, arrival, 0, ACK, 2, 2, 30000);
  endfunction

  task automatic step(input int engine, input update_t u, input int outcome, input int state);
    int id;
    traffic.step(engine, u, outcome, state, 0, id);
  endtask

  // CASES OF ONE PARTITION
  // Every outcome here is decided by the sequence stage, each key in a set
  // of its own, and each case from another engine.
  task automatic partition_cases(input int p);
    int base = 32 * p;
    key_t filled[4];

    // A miss without SYN at arrival 100 parks in a provisional flow, and
    // the SYN at 99 creates the flow there and drains it. A miss at arrival 0
    // parks the same way, at N = 32705, and the SYN at 32767 creates the flow
    // and drains it.
    begin
      key_t k = traffic.key_at(p, base + 1);
      int parked;
      traffic.send(p % 8, data(k, 100), parked);
      traffic.wait_cycles(40);
      traffic.expect_open(parked);
      step(p % 8, syn(k, 99), CREATED, SYN_SENT);
      traffic.wait_done(parked);
      traffic.expect_got(parked, APPLIED, SYN_SENT, 1);
    end
    begin
      key_t k = traffic.key_at(p, base + 2);
      int parked;
      traffic.send((p + 1) % 8, syn_ack(k, 0), parked);
      traffic.wait_cycles(40);
      traffic.expect_open(parked);
      step((p + 1) % 8, syn(k, 32767), CREATED, SYN_SENT);
      traffic.wait_done(parked);
      traffic.expect_got(parked, APPLIED, SYN_RECV, 1);
    end

    // The second arrival 0 breaks the engine's rule of one update for each
    // arrival number on purpose: the number is consumed, so it is stale.
    begin
      key_t k = traffic.key_at(p, base + 3);
      step((p + 2) % 8, syn(k, 0), CREATED, SYN_SENT);
      step((p + 3) % 8, syn(k, 0), STALE, SYN_SENT);
    end

    // Four flows fill a set, and a fifth key's SYN finds no free way
    for (int w = 0; w < 4; w++) begin
      filled[w] = traffic.key_at(p, base + 4);
      step((p + 4 + w) % 8, syn(filled[w], 0), CREATED, SYN_SENT);
    end
    step((p + 5) % 8, syn(traffic.key_at(p, base + 4), 0), TABLE_FULL, NONE);

    parked_entry_case(p);
  endtask

  // ANOTHER SET'S PARKING ENTRY
  // A flow in set base + 8 parks arrival 2 in entry base + 10. A late update
  // that misses in set base + 5 maps to the same entry through way 0 and
  // arrival 69. It gets retry and takes no way, and is applied once the SYN
  // at 68 has created its flow.
  task automatic parked_entry_case(input int p);
    int base = 32 * p;
    int parked;
    int late;
    key_t flow = traffic.key_at(p, base + 8);
    key_t other = traffic.key_at(p, base + 5);

    step((p + 6) % 8, syn(flow, 0), CREATED, SYN_SENT);
    traffic.send((p + 7) % 8, make_update(flow, 2, 0, ACK, 2, 3, 30000), parked);
    traffic.wait_cycles(40);
    traffic.expect_open(parked);

    traffic.send(p % 8, data(other, 69), late);
    traffic.wait_retry(late);
    step(p % 8, syn(other, 68), CREATED, SYN_SENT);
    traffic.wait_done(late);
    traffic.expect_got(late, APPLIED, SYN_SENT, 0);

    // Arrival 1 releases the parked update, so the partition ends quiet
    step((p + 1) % 8, syn_ack(flow, 1), APPLIED, SYN_RECV);
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, ESTABLISHED, 1);
  endtask

  // UPDATES THAT OVERTAKE THE SYN OF A REUSED KEY
  // The first connection ends at arrival 70, and another key takes the
  // closed way. The next connection's SYN and ACK (72) comes 116 cycles
  // ahead of its SYN (71): it misses at an arrival number above 63, makes a
  // provisional flow and parks, and drains behind the SYN. Engine p sends
  // every update to partition p.
  task automatic overtake_case(input int p);
    int set = 32 * p + 12;
    key_t k = traffic.key_at(p, set);
    key_t other = traffic.key_at(p, set);
    int tickets[$];
    int ids[$];
    int answer;
    int id;
    ring.write_reg(1 + p, PART_TIMEOUT, 32'd256);
    step(p, syn(k, 0), CREATED, SYN_SENT);
    step(p, syn_ack(k, 1), APPLIED, SYN_RECV);
    step(p, data(k, 2), APPLIED, ESTABLISHED);
    for (int a = 3; a < 70; a++)
      tickets.push_back(traffic.post(p, data(k, a)));
    foreach (tickets[i]) begin
      traffic.wait_taken(tickets[i], id);
      traffic.wait_done(id);
      traffic.expect_got(id, APPLIED, ESTABLISHED, 0);
    end
    step(p, make_update(k, 70, 0, RST, 2, 0, 0), APPLIED, CLOSED);
    step(p, syn(other, 0), CREATED, SYN_SENT);

    traffic.send(p, syn_ack(k, 72), answer);
    traffic.wait_cycles(115);
    traffic.expect_open(answer);
    if (traffic.sb.records[answer].resent)
      traffic.fail("arrival 72 got retry where it should park");
    tickets.delete();
    tickets.push_back(traffic.post(p, syn(k, 71)));
    tickets.push_back(traffic.post(p, data(k, 73)));
    tickets.push_back(traffic.post(p, data(k, 74)));
    tickets.push_back(traffic.post(p, make_update(k, 75, 1, ACK, 2, 2, 30000)));
    foreach (tickets[i]) begin
      traffic.wait_taken(tickets[i], id);
      ids.push_back(id);
    end
    foreach (ids[i])
      traffic.wait_done(ids[i]);
    traffic.wait_done(answer);
    traffic.expect_got(ids[0], CREATED, SYN_SENT, 0);
    traffic.expect_got(answer, APPLIED, SYN_RECV, 1);
    for (int i = 1; i < 4; i++)
      traffic.expect_got(ids[i], APPLIED, ESTABLISHED);
    ring.write_reg(1 + p, PART_TIMEOUT, 32'd65536);
  endtask

  // ARRIVAL NUMBERS THAT WRAP
  // Two keys of partition p, each alone in its set, run long first
  // connections side by side, from engine p. Key 0 closes at 32766 and key 1
  // at 32764, and another key then takes each closed way.
  task automatic wrap_case(input int p);
    key_t keys[2];
    key_t others[2];
    int sets[2] = '{32 * p + 14, 32 * p + 24};
    int lasts[2] = '{32766, 32764};
    int tickets[$];
    int ids[$];
    int answer;
    int id;
    foreach (keys[i]) begin
      keys[i] = traffic.key_at(p, sets[i]);
      others[i] = traffic.key_at(p, sets[i]);
      step(p, syn(keys[i], 0), CREATED, SYN_SENT);
      step(p, syn_ack(keys[i], 1), APPLIED, SYN_RECV);
      step(p, data(keys[i], 2), APPLIED, ESTABLISHED);
    end
    for (int a = 3; a < lasts[0]; a++)
      foreach (keys[i])
        if (a < lasts[i])
          tickets.push_back(traffic.post(p, data(keys[i], a)));
    foreach (tickets[i]) begin
      traffic.wait_taken(tickets[i], id);
      traffic.wait_done(id);
      traffic.expect_got(id, APPLIED, ESTABLISHED, 0);
    end
    foreach (keys[i]) begin
      step(p, make_update(keys[i], lasts[i], 0, RST, 2, 0, 0), APPLIED, CLOSED);
      step(p, syn(others[i], 0), CREATED, SYN_SENT);
    end

    // The responder's SYN and ACK at 0 parks at N = 32705, 110 cycles ahead
    // of the SYN at 32767, and drains behind it
    traffic.send(p, make_update(keys[0], 0, 1, syn_flags(NO_SCALE, 1), 1, 2, 30000), answer);
    traffic.wait_cycles(109);
    traffic.expect_open(answer);
    if (traffic.sb.records[answer].resent)
      traffic.fail("arrival 0 got retry where it should park");
    tickets.delete();
    tickets.push_back(traffic.post(p, syn(keys[0], 32767)));
    tickets.push_back(traffic.post(p, data(keys[0], 1)));
    tickets.push_back(traffic.post(p, data(keys[0], 2)));
    tickets.push_back(traffic.post(p, make_update(keys[0], 3, 1, ACK, 2, 2, 30000)));
    foreach (tickets[i]) begin
      traffic.wait_taken(tickets[i], id);
      ids.push_back(id);
    end
    foreach (ids[i])
      traffic.wait_done(ids[i]);
    traffic.wait_done(answer);
    traffic.expect_got(ids[0], CREATED, SYN_SENT, 0);
    traffic.expect_got(answer, APPLIED, SYN_RECV, 1);
    for (int i = 1; i < 4; i++) begin
      traffic.expect_got(ids[i], APPLIED, ESTABLISHED);
      if (traffic.sb.records[ids[i]].resent)
        traffic.fail($sformatf("arrival %0d got retry", i));
    end

    // The responder's data at 1 parks at N = 32706 ahead of the SYN at
    // 32765, which does not pass it, and drains behind the ACK at 0
    traffic.send(p, make_update(keys[1], 1, 1, ACK, 2, 2, 30000), answer);
    traffic.wait_cycles(40);
    traffic.expect_open(answer);
    tickets.delete();
    ids.delete();
    tickets.push_back(traffic.post(p, syn(keys[1], 32765)));
    tickets.push_back(traffic.post(p, syn_ack(keys[1], 32766)));
    tickets.push_back(traffic.post(p, data(keys[1], 32767)));
    tickets.push_back(traffic.post(p, data(keys[1], 0)));
    foreach (tickets[i]) begin
      traffic.wait_taken(tickets[i], id);
      ids.push_back(id);
    end
    foreach (ids[i])
      traffic.wait_done(ids[i]);
    traffic.wait_done(answer);
    traffic.expect_got(ids[0], CREATED, SYN_SENT, 0);
    traffic.expect_got(ids[1], APPLIED, SYN_RECV);
    traffic.expect_got(ids[2], APPLIED, ESTABLISHED);
    traffic.expect_got(ids[3], APPLIED, ESTABLISHED);
    traffic.expect_got(answer, APPLIED, ESTABLISHED, 1);
    if (traffic.sb.records[answer].resent)
      traffic.fail("arrival 1 got retry where it should park");
  endtask

  // Every partition at once, each from its own engine
  task automatic wrap_test();
    for (int p = 0; p < PARTITIONS; p++)
      ring.write_reg(1 + p, PART_TIMEOUT, 32'd256);
    // The count of finished cases stands in for wait fork, which the
    // coverage build's compiler mishandles.
    wrap_finished = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      automatic int partition = p;
      fork
        begin
          wrap_case(partition);
          wrap_finished++;
        end
      join_none
    end
    wait (wrap_finished == PARTITIONS);
    for (int p = 0; p < PARTITIONS; p++)
      ring.write_reg(1 + p, PART_TIMEOUT, 32'd65536);
  endtask

  // An update that its engine offers from the given number of cycles on.
  function automatic int post_after(input int engine, input update_t u, input int delay);
    traffic.queue(engine, '{traffic.next_ticket, u, -1, traffic.cycle + longint'(delay)});
    traffic.next_ticket++;
    return traffic.next_ticket - 1;
  endfunction

  // UPDATES PASSED BY A SYN
  // Arrival 0 is lost. Arrival 5 makes a provisional flow at N = 32710, and
  // 1 and 2 park on it, so the SYN at 3 passes them: their bits clear at
  // once and their entries stay held until they expire. Arrival 4 comes from
  // another engine, and the SYN is offered delay cycles after it. At small
  // delays the SYN is admitted right behind the park of 4 and sees the flow
  // forwarded from it. Arrival 4 parks and drains, or comes in order behind
  // the SYN, and is applied either way, and 5 drains behind it. An eviction
  // then finds nothing parked, so N stays at 6 and arrival 6 gets no flow. A
  // bit left set would move N to 65 and drain arrival 1 as stale.
  task automatic passed_case(input int p, input int set, input int delay, ref int held[$]);
    key_t k = traffic.key_at(p, set);
    int passed[$];
    int four_ticket;
    int syn_ticket;
    int four;
    int five;
    int opening;
    int id;

    traffic.send(p % 8, data(k, 5), five);
    for (int a = 1; a < 3; a++) begin
      traffic.send((p + a) % 8, data(k, a), id);
      passed.push_back(id);
    end
    traffic.wait_cycles(30);
    traffic.expect_open(five);
    foreach (passed[i])
      traffic.expect_open(passed[i]);

    // Arrival 4 and the SYN
    four_ticket = traffic.post((p + 3) % 8, data(k, 4));
    syn_ticket = post_after((p + 7) % 8, syn(k, 3), delay);
    traffic.wait_taken(four_ticket, four);
    traffic.wait_taken(syn_ticket, opening);
    traffic.wait_done(opening);
    traffic.wait_done(four);
    traffic.wait_done(five);
    traffic.expect_got(opening, CREATED, SYN_SENT, 0);
    traffic.expect_got(four, APPLIED, SYN_SENT);
    traffic.expect_got(five, APPLIED, SYN_SENT, 1);
    foreach (passed[i])
      traffic.expect_open(passed[i]);

    // Eviction with nothing parked
    traffic.wait_cycles(20);
    traffic.sb.evict(p, set, 0);
    ring.write_reg(1 + p, PART_EVICT, 32'(set));
    step(p % 8, data(k, 6), NO_FLOW, CLOSED);
    foreach (passed[i]) begin
      traffic.expect_open(passed[i]);
      held.push_back(passed[i]);
    end
  endtask

  // Each delay in a set of its own. The held updates expire last, answered
  // retry on the closed flow.
  task automatic strand_case(input int timeout);
    int delays[$] = '{40, 0, 1, 2, 3, 4};
    int held[$];
    for (int p = 0; p < PARTITIONS; p++) begin
      ring.write_reg(1 + p, PART_TIMEOUT, 32'(timeout));
      foreach (delays[i])
        passed_case(p, 20 + 8 * i, delays[i], held);
    end
    foreach (held[i]) begin
      traffic.wait_done(held[i], 3 * timeout + 1000);
      traffic.expect_got(held[i], RETRY, CLOSED, 1);
    end
  endtask

  // PASSED-BIT MASK
  // Each flow parks updates on both sides of its SYN at a, on a provisional
  // flow at N. The first update, a miss at N + 63, sets N. The bits from N
  // to a must clear when the SYN passes them, and the run behind a must stay
  // and drain behind the SYN. An eviction then finds nothing parked, and the
  // passed updates expire with retry. A bit left set would be drained by the
  // eviction, and a kept bit cleared would stop the run and expire. The first
  // four flows start at or below zero, modulo 2^15, and keep a + 1 to at most
  // a + 16, later ones keep N + 62 and N + 63, so the SYN is wrapped
  // (N mod 64 above a mod 64) once N mod 64 is 3 or more.
  typedef struct {
    int next;
    int syn;
    int first;
    int last;
  } mask_flow_t;

  localparam int MASK_TIMEOUT = 4096;
  localparam int MASK_FLOWS = 13;

  int mask_held[PARTITIONS][$];   // passed updates, by partition

  // Largest flows first, so that every flow finds room in the parked store
  function automatic mask_flow_t mask_flow(input int index);
    case (index)
      0: return '{32744, 23, 6, 22};
      1: return '{32762, 41, 23, 40};
      2: return '{0, 56, 39, 55};
      3: return '{32729, 8, 1, 7};
      4: return '{2, 63, 47, 62};
      5: return '{16, 77, 64, 76};
      // N + 1 to N + 7 passed, at N mod 16 of 0 and 7
      default: begin
        int starts[7] = '{7, 16, 23, 32, 39, 48, 55};
        int next = starts[index - 6];
        return '{next, next + 61, next + 1, next + 7};
      end
    endcase
  endfunction

  // Arrivals in the order sent: the one that sets N, the passed ones, then
  // the rest of the kept run. The last is sent next to the SYN.
  function automatic void mask_arrivals(input mask_flow_t f, output int sent[$], output int kept[$]);
    int kept_end = (f.next + 63) % 32768;
    sent.delete();
    kept.delete();
    for (int a = f.syn + 1; a <= kept_end; a++)
      kept.push_back(a);
    sent.push_back(kept_end);
    for (int a = f.first; a <= f.last; a++)
      sent.push_back(a);
    for (int a = f.syn + 1; a < kept_end; a++)
      sent.push_back(a);
  endfunction

  // Sets for the flows of one round, packed so that no two parked updates
  // share an entry. Way 0 takes entries set to set + 63.
  function automatic void mask_sets(output int sets[MASK_FLOWS + 1]);
    bit used[256];
    bit taken[256];
    for (int i = 0; i <= MASK_FLOWS; i++) begin
      int sent[$];
      int kept[$];
      if (i < MASK_FLOWS)
        mask_arrivals(mask_flow(i), sent, kept);
      else
        sent = '{5};
      sets[i] = -1;
      for (int s = 0; s < 256 && sets[i] < 0; s++) begin
        bit room = !taken[s];
        foreach (sent[j])
          room &= !used[(s + sent[j] % 64) % 256];
        if (room) begin
          sets[i] = s;
          taken[s] = 1'b1;
          foreach (sent[j])
            used[(s + sent[j] % 64) % 256] = 1'b1;
        end
      end
      if (sets[i] < 0)
        traffic.fail($sformatf("no room in the parked store for flow %0d", i));
    end
  endfunction

  // One flow. The SYN comes delay cycles after the last update, from
  // another engine.
  task automatic mask_case(input int p, input int set, input mask_flow_t f, input int delay);
    key_t k = traffic.key_at(p, set);
    int sent[$];
    int kept[$];
    int ids[int];
    int last_ticket;
    int syn_ticket;
    int opening;
    int id;

    mask_arrivals(f, sent, kept);
    for (int i = 0; i < sent.size() - 1; i++) begin
      traffic.send((p + i) % 8, data(k, sent[i]), id);
      ids[sent[i]] = id;
    end
    traffic.wait_cycles(30);
    foreach (ids[a])
      traffic.expect_open(ids[a]);

    last_ticket = traffic.post((p + 1) % 8, data(k, sent[$]));
    syn_ticket = post_after((p + 5) % 8, syn(k, f.syn), delay);
    traffic.wait_taken(last_ticket, id);
    ids[sent[$]] = id;
    traffic.wait_taken(syn_ticket, opening);
    traffic.wait_done(opening);
    traffic.expect_got(opening, CREATED, SYN_SENT, 0);

    // Kept run drains in order
    foreach (kept[i]) begin
      traffic.wait_done(ids[kept[i]]);
      traffic.expect_got(ids[kept[i]], APPLIED, SYN_SENT, kept[i] == sent[$] ? -1 : 1);
    end

    // Eviction finds nothing parked, so N stays
    traffic.wait_cycles(20);
    traffic.sb.evict(p, set, 0);
    ring.write_reg(1 + p, PART_EVICT, 32'(set));
    step(p % 8, data(k, kept[$] + 1), NO_FLOW, CLOSED);
    foreach (ids[a])
      if (a >= f.first && a <= f.last) begin
        traffic.expect_open(ids[a]);
        mask_held[p].push_back(ids[a]);
      end
  endtask

  // A SYN 68 ahead of N passes arrival 5, whose bit is also the SYN's
  // successor bit. Arrival 5 is not drained.
  task automatic beyond_case(input int p, input int set);
    key_t k = traffic.key_at(p, set);
    int parked;
    traffic.send((p + 2) % 8, data(k, 5), parked);
    traffic.wait_cycles(30);
    traffic.expect_open(parked);
    step((p + 6) % 8, syn(k, 68), CREATED, SYN_SENT);
    traffic.wait_cycles(20);
    traffic.expect_open(parked);
    traffic.sb.evict(p, set, 0);
    ring.write_reg(1 + p, PART_EVICT, 32'(set));
    step(p % 8, data(k, 69), NO_FLOW, CLOSED);
    traffic.expect_open(parked);
    mask_held[p].push_back(parked);
  endtask

  task automatic expect_expired(input int p);
    foreach (mask_held[p][i]) begin
      traffic.wait_done(mask_held[p][i], 3 * MASK_TIMEOUT + 1000);
      traffic.expect_got(mask_held[p][i], RETRY, CLOSED, 1);
    end
    mask_held[p].delete();
  endtask

  // A round for each view: the SYN read long after the last park, then
  // forwarded from it. A partition's round waits for the expiry of its
  // previous one, which frees the entries again.
  task automatic mask_test();
    int delays[3] = '{40, 0, 2};
    int sets[MASK_FLOWS + 1];
    mask_sets(sets);
    for (int p = 0; p < PARTITIONS; p++)
      ring.write_reg(1 + p, PART_TIMEOUT, 32'(MASK_TIMEOUT));
    foreach (delays[r])
      for (int p = 0; p < PARTITIONS; p++) begin
        expect_expired(p);
        for (int i = 0; i < MASK_FLOWS; i++)
          mask_case(p, sets[i], mask_flow(i), delays[r]);
        if (r == 0)
          beyond_case(p, sets[MASK_FLOWS]);
      end
    for (int p = 0; p < PARTITIONS; p++)
      expect_expired(p);
  endtask

  // PASSED UPDATES AT THE BIST FLUSH
  // Arrival 5 makes a provisional flow at N = 32710, and arrival 1 and the
  // second one park on it. The SYN at 4 passes both, so they keep their
  // parking entries with their bits clear, and 5 drains behind it.
  task automatic passed_pair(input int p, input int set, input int second, ref int held[$], output key_t k);
    int arrivals[2] = '{1, second};
    int five;
    int id;
    k = traffic.key_at(p, set);

    traffic.send(p % 8, data(k, 5), five);
    foreach (arrivals[i]) begin
      traffic.send((p + 1 + i) % 8, data(k, arrivals[i]), id);
      held.push_back(id);
    end
    traffic.wait_cycles(30);
    traffic.expect_open(five);

    step((p + 3) % 8, syn(k, 4), CREATED, SYN_SENT);
    traffic.wait_done(five);
    traffic.expect_got(five, APPLIED, SYN_SENT, 1);
  endtask

  task automatic wait_bist_done(input int p);
    logic [31:0] status;
    int polls = 0;
    do begin
      ring.read_reg(1 + p, PART_STATUS, status);
      if (++polls > 200) begin
        traffic.fail($sformatf("partition %0d BIST never done", p));
        return;
      end
    end while (!status[2]);
    if (status[17:2] != 16'h1)
      traffic.fail($sformatf("partition %0d BIST status %08h after the flush", p, status));
  endtask

  // The held pairs sit one entry apart (entries 41 and 42) and two apart (81
  // and 83), with nothing parked near them. The flush scan reads the second
  // of each pair into drain-buffer entry 1 while entry 0 still holds the
  // first, and makes no read in the odd cycle before that answer is
  // admitted. Every held update must be answered retry with the flow's
  // state, where the same update admitted as a drained one would be stale.
  // A SYN on each key after the sweep finds the table empty.
  task automatic flush_test();
    int held[$];
    key_t keys[PARTITIONS][2];
    for (int p = 0; p < PARTITIONS; p++) begin
      passed_pair(p, 40, 2, held, keys[p][0]);
      passed_pair(p, 80, 3, held, keys[p][1]);
    end
    traffic.wait_cycles(20);
    foreach (held[i])
      traffic.expect_open(held[i]);

    // BIST start with traffic off
    ring.write_reg(0, TOP_CTRL, 32'h0);
    traffic.wait_cycles(12);
    for (int p = 0; p < PARTITIONS; p++) begin
      traffic.sb.bist(p);
      ring.write_reg(1 + p, PART_CTRL, 32'h1);
    end
    foreach (held[i]) begin
      traffic.wait_done(held[i]);
      traffic.expect_got(held[i], RETRY, SYN_SENT, 1);
    end
    for (int p = 0; p < PARTITIONS; p++)
      wait_bist_done(p);

    // Swept tables
    enable_traffic();
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 2; i++)
        step((p + i) % 8, syn(keys[p][i], 6), CREATED, SYN_SENT);
  endtask

  // COUNTERS
  task automatic check_counters();
    ring.write_reg(0, TOP_SNAPSHOT, 32'h1);
    ring.expect_reg(0, TOP_TAKEN, 32'(traffic.sb.taken_count));
    ring.expect_reg(0, TOP_VERDICTS, 32'(traffic.sb.verdict_count));
    for (int p = 0; p < PARTITIONS; p++) begin
      ring.write_reg(1 + p, PART_CTRL, 32'h2);
      for (int o = 0; o < OUTCOMES; o++)
        ring.expect_reg(1 + p, PART_COUNTERS + 10'(o), 32'(traffic.sb.outcome_count[p][o]));
    end
  endtask

  // SEQUENCE
  initial begin
    string test;
    checking = 1'b0;
    enabled = 1'b0;
    for (int e = 0; e < 8; e++) begin
      upd_valid[e] = 1'b0;
      upd_data[e] = '0;
    end
    test = "cases";
    void'($value$plusargs("test=%s", test));
    void'($urandom(11));
    traffic.sb = new(PARTITIONS, 200);
    if (test != "cases" && test != "overtake" && test != "strand" && test != "mask" && test != "wrap"
        && test != "flush")
      traffic.fail($sformatf("no test %s", test));
    power_on();
    enable_traffic();
    if (test == "overtake") begin
      traffic.sb.timeout_cycles = 256;
      for (int p = 0; p < PARTITIONS; p++)
        overtake_case(p);
    end else if (test == "strand") begin
      traffic.sb.timeout_cycles = STRAND_TIMEOUT;
      strand_case(STRAND_TIMEOUT);
    end else if (test == "mask") begin
      traffic.sb.timeout_cycles = MASK_TIMEOUT;
      mask_test();
    end else if (test == "wrap") begin
      traffic.sb.timeout_cycles = 256;
      wrap_test();
    end else if (test == "flush") begin
      flush_test();
    end else begin
      for (int p = 0; p < PARTITIONS; p++)
        partition_cases(p);
    end
    check_counters();
    ring.expect_none_left();
    traffic.finish(ring.failures);
  end

endmodule
