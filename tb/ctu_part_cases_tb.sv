// Testbench of a partition for reused 5-tuple keys, updates passed by a SYN and the expiry of parked updates.
`timescale 1ns / 1ps

module ctu_part_cases_tb;

  import ctu_ref_pkg::*;

  localparam int IN_CREDITS = 4;
  localparam int VRD_CREDITS = 2;
  localparam int ENGINE = 0;
  localparam int ENTRIES = 256;

  // CLOCKS
  logic core_clk;
  logic ring_clk;

  ctu_tb_clocks clocks (
    .core_clk(core_clk),
    .ring_clk(ring_clk)
  );

  // DUT
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         upd_valid = 1'b0;
  update_t      upd_data = '0;
  logic [7:0]   upd_set = '0;
  logic [7:0]   upd_sig = '0;
  logic [2:0]   upd_engine = '0;
  logic         upd_credit;
  logic         vrd_valid;
  verdict_t     vrd_data;
  logic [2:0]   vrd_engine;
  logic [7:0]   vrd_credit = '0;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_out;
  logic [2:0]   part_id;        // set by the test at time zero

  ctu_part dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .upd_valid     (upd_valid),
    .upd_data      (upd_data),
    .upd_set       (upd_set),
    .upd_sig       (upd_sig),
    .upd_engine    (upd_engine),
    .upd_credit    (upd_credit),
    .vrd_valid     (vrd_valid),
    .vrd_data      (vrd_data),
    .vrd_engine    (vrd_engine),
    .vrd_credit    (vrd_credit),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .part_id       (part_id)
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
  int     in_credits;
  int     vrd_credits[8];
  longint credit_due[8][$];
  bit     checking;
  int     node;

  // CORE-CLOCK PORT LOGIC
  // Verdicts and credits are sampled before the edge; the next update and
  // the credits returned are driven after it.
  always @(posedge core_clk) begin
    traffic.tick();
    if (!core_rst_n) begin
      in_credits = 0;
      for (int e = 0; e < 8; e++) begin
        vrd_credits[e] = VRD_CREDITS;
        credit_due[e].delete();
      end
      upd_valid <= 1'b0;
      vrd_credit <= '0;
    end else if (checking) begin
      watch_verdict();
      if (upd_credit) begin
        in_credits++;
        if (in_credits > IN_CREDITS)
          traffic.fail($sformatf("input credits reached %0d", in_credits));
      end
      drive_update();
      return_credits();
    end
  end

  task automatic watch_verdict();
    int engine = int'(vrd_engine);
    if (!vrd_valid)
      return;
    if (vrd_credits[engine] == 0)
      traffic.fail($sformatf("verdict for engine %0d without a merge-queue credit", engine));
    vrd_credits[engine]--;
    credit_due[engine].push_back(traffic.cycle + longint'($urandom_range(3, 0)));
    traffic.answered(engine, vrd_data);
  endtask

  task automatic drive_update();
    logic [31:0] hash;
    pending_t p;
    upd_valid <= 1'b0;
    if (in_credits == 0)
      return;
    for (int e = 0; e < 8; e++) begin
      if (!traffic.ready_to_offer(e, p))
        continue;
      traffic.taken(e);
      hash = traffic.sb.hash(p.upd.key);
      upd_valid <= 1'b1;
      upd_data <= p.upd;
      upd_set <= hash[7:0];
      upd_sig <= hash[15:8];
      upd_engine <= 3'(e);
      in_credits--;
      return;
    end
  endtask

  task automatic return_credits();
    logic [7:0] credit = '0;
    for (int e = 0; e < 8; e++)
      if (credit_due[e].size() != 0 && credit_due[e][0] <= traffic.cycle) begin
        void'(credit_due[e].pop_front());
        credit[e] = 1'b1;
        vrd_credits[e]++;
      end
    vrd_credit <= credit;
    for (int e = 0; e < 8; e++)
      traffic.sb.blocked[e] = vrd_credits[e] == 0;
  endtask

  // WAITING
  task automatic wait_sweep();
    int waited = 0;
    while (in_credits != IN_CREDITS) begin
      @(posedge core_clk);
      if (++waited > 2000) begin
        traffic.fail("the clearing sweep did not return the input credits");
        return;
      end
    end
  endtask

  task automatic wait_quiet();
    int waited = 0;
    int still = 0;
    while (still < 24) begin
      @(posedge core_clk);
      still = (traffic.queued() == 0 && in_credits == IN_CREDITS && traffic.sb.open_count() == 0) ? still + 1 : 0;
      if (++waited > 5000) begin
        traffic.fail($sformatf("not quiet: %0d open, %0d input credits", traffic.sb.open_count(), in_credits));
        return;
      end
    end
  endtask

  // UPDATES
  // Both ends start at sequence number 1, so every data segment of the
  // connection is in window with sequence and acknowledgment 2.
  function automatic update_t syn(input key_t key, input int arrival);
    return make_update(key, arrival, 0, syn_flags(NO_SCALE, 0), 1, 0, 30000);
  endfunction

  function automatic update_t syn_ack(input key_t key, input int arrival);
    return make_update(key, arrival, 1, syn_flags(NO_SCALE, 1), 1, 2, 30000);
  endfunction

  function automatic update_t ack(input key_t key, input int arrival);
    return make_update(key, arrival, 0, ACK, 2, 2, 30000);
  endfunction

  function automatic update_t data(input key_t key, input int arrival);
    return traffic.data_update(key, arrival, arrival[0], 2, 2);
  endfunction

  function automatic update_t reset_segment(input key_t key, input int arrival);
    return make_update(key, arrival, 0, RST, 2, 0, 0);
  endfunction

  task automatic step(input update_t u, input int outcome, input int state, input int drained = 0);
    int id;
    traffic.step(ENGINE, u, outcome, state, drained, id);
  endtask

  // REUSED KEYS
  // A whole connection from arrival first to last: the handshake, data, and
  // a RST that closes it, so that the next connection starts at last + 1.
  task automatic connection(input key_t key, input int first, input int last);
    int ids[$];
    step(syn(key, first), CREATED, SYN_SENT);
    step(syn_ack(key, first + 1), APPLIED, SYN_RECV);
    step(ack(key, first + 2), APPLIED, ESTABLISHED);
    for (int a = first + 3; a < last; a++)
      ids.push_back(traffic.post(ENGINE, data(key, a)));
    foreach (ids[i]) begin
      int id;
      traffic.wait_taken(ids[i], id);
      traffic.wait_done(id);
      traffic.expect_got(id, APPLIED, ESTABLISHED, 0);
    end
    step(reset_segment(key, last), APPLIED, CLOSED);
  endtask

  // The closed flow still holds its way: the next SYN is in order there
  task automatic case_closed_way();
    key_t k = traffic.key_at(0, 30);
    int parked;
    int id;
    connection(k, 0, 70);
    step(syn(k, 71), CREATED, SYN_SENT);
    step(syn_ack(k, 72), APPLIED, SYN_RECV);
    step(ack(k, 73), APPLIED, ESTABLISHED);
    step(reset_segment(k, 74), APPLIED, CLOSED);

    // An update that overtakes the next SYN parks on the closed flow
    traffic.send(ENGINE, syn_ack(k, 76), parked);
    traffic.wait_cycles(40);
    traffic.expect_open(parked);
    step(syn(k, 75), CREATED, SYN_SENT);
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, SYN_RECV, 1);
    step(ack(k, 77), APPLIED, ESTABLISHED);
    step(data(k, 78), APPLIED, ESTABLISHED);
    step(ack(k, 75), STALE, ESTABLISHED);
  endtask

  // Another key of the set takes the closed flow's way first: the next SYN
  // misses and creates the flow in the next free way. An eviction of way 0
  // then closes the other key's flow and leaves the reused key's alone.
  task automatic case_way_taken();
    int set = 100;
    key_t k = traffic.key_at(0, set);
    key_t other = traffic.key_at(0, set);
    connection(k, 0, 70);
    step(syn(other, 0), CREATED, SYN_SENT);
    step(syn(k, 71), CREATED, SYN_SENT);
    step(syn_ack(k, 72), APPLIED, SYN_RECV);
    step(syn_ack(other, 1), APPLIED, SYN_RECV);
    traffic.sb.evict(0, set, 0);
    ring.write_reg(node, PART_EVICT, 32'(set));
    step(ack(other, 2), NO_FLOW, CLOSED);
    step(ack(k, 73), APPLIED, ESTABLISHED);
    step(syn(k, 40), STALE, ESTABLISHED);
  endtask

  // The same with a short first connection: an update that overtakes the
  // next SYN misses and makes a provisional flow, and the SYN then creates
  // the flow there, ahead of N, and the update drains behind it.
  task automatic case_provisional();
    int set = 170;
    key_t k = traffic.key_at(0, set);
    key_t other = traffic.key_at(0, set);
    int parked;
    connection(k, 0, 4);
    step(syn(other, 0), CREATED, SYN_SENT);
    traffic.send(ENGINE, syn_ack(k, 6), parked);
    traffic.wait_cycles(40);
    traffic.expect_open(parked);
    step(syn(k, 5), CREATED, SYN_SENT);
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, SYN_RECV, 1);
    step(ack(k, 7), APPLIED, ESTABLISHED);
    step(syn_ack(other, 1), APPLIED, SYN_RECV);
  endtask

  function automatic update_t reply_ack(input key_t key, input int arrival);
    return make_update(key, arrival, 1, ACK, 2, 2, 30000);
  endfunction

  task automatic set_timeout(input int timeout);
    ring.write_reg(node, PART_TIMEOUT, 32'(timeout));
    traffic.sb.timeout_cycles = timeout;
  endtask

  // Parked, and never answered with retry meanwhile.
  function automatic void expect_parked(input int id);
    traffic.expect_open(id);
    if (traffic.sb.records[id].resent)
      traffic.fail($sformatf("arrival %0d got retry where it should park", traffic.sb.records[id].upd.arrival));
  endfunction

  // UPDATES THAT OVERTAKE THE SYN OF A REUSED KEY
  // The first connection ends at arrival 70, and another key takes the
  // closed way. The next connection's SYN and ACK (72) comes 116 cycles
  // ahead of its SYN (71): it misses at an arrival number above 63, makes a
  // provisional flow and parks, and drains behind the SYN.
  task automatic case_overtake();
    int set = 60;
    key_t k = traffic.key_at(0, set);
    key_t other = traffic.key_at(0, set);
    int tickets[$];
    int ids[$];
    int answer;
    int id;
    set_timeout(256);
    connection(k, 0, 70);
    step(syn(other, 0), CREATED, SYN_SENT);

    traffic.send(ENGINE, syn_ack(k, 72), answer);
    traffic.wait_cycles(115);
    expect_parked(answer);
    tickets.push_back(traffic.post(ENGINE, syn(k, 71)));
    tickets.push_back(traffic.post(ENGINE, ack(k, 73)));
    tickets.push_back(traffic.post(ENGINE, ack(k, 74)));
    tickets.push_back(traffic.post(ENGINE, reply_ack(k, 75)));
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
    step(data(k, 76), APPLIED, ESTABLISHED);
    step(syn_ack(other, 1), APPLIED, SYN_RECV);
  endtask

  // A provisional flow whose only update expired starts again from an
  // update 64 or more ahead of it, which parks and drains behind its SYN.
  task automatic case_restart();
    int set = 70;
    key_t k = traffic.key_at(0, set);
    int parked;
    traffic.send(ENGINE, ack(k, 200), parked);
    traffic.wait_cycles(40);
    expect_parked(parked);
    traffic.wait_done(parked, 3000);
    traffic.expect_got(parked, NO_FLOW, NONE, 1);
    traffic.send(ENGINE, ack(k, 300), parked);
    traffic.wait_cycles(40);
    expect_parked(parked);
    step(syn(k, 299), CREATED, SYN_SENT);
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, SYN_SENT, 1);
  endtask

  // UPDATES PASSED BY A SYN
  // Arrival 0 parks at N = 32705 and expires before 1 and 2 park, so the
  // SYN at 3 passes them. Arrival 2 goes first: it is 65 ahead of N and
  // starts the provisional flow again at N = 32707, where 1 parks too. Sent
  // the other way round, 1 would take N = 32706 and leave 2 too far ahead.
  // They lose their bits at once and expire later, so that 65 and 66 drain
  // nothing and the closed flow's way is free for four new keys. The first
  // of them takes the way, and its arrival 2 retries while the passed
  // update holds the entry. The expiries take that flow's state.
  task automatic case_passed(input int timeout);
    int set = 80;
    key_t k = traffic.key_at(0, set);
    key_t fresh[4];
    int passed[$];
    int id;
    traffic.send(ENGINE, ack(k, 0), id);
    traffic.wait_cycles(40);
    expect_parked(id);
    traffic.wait_done(id, 3 * timeout + 1000);
    traffic.expect_got(id, NO_FLOW, NONE, 1);
    for (int a = 2; a > 0; a--) begin
      traffic.send(ENGINE, ack(k, a), id);
      passed.push_back(id);
    end
    traffic.wait_cycles(40);
    foreach (passed[i])
      expect_parked(passed[i]);
    connection(k, 3, 140);
    foreach (passed[i])
      traffic.expect_open(passed[i]);

    foreach (fresh[i]) begin
      fresh[i] = traffic.key_at(0, set);
      step(syn(fresh[i], 0), CREATED, SYN_SENT);
    end
    step(ack(fresh[0], 2), RETRY, SYN_SENT);
    foreach (passed[i]) begin
      traffic.wait_done(passed[i], 3 * timeout + 1000);
      traffic.expect_got(passed[i], RETRY, SYN_SENT, 1);
    end

    // The entries are free again
    traffic.send(ENGINE, ack(fresh[0], 2), id);
    traffic.wait_cycles(40);
    expect_parked(id);
    step(syn_ack(fresh[0], 1), APPLIED, SYN_RECV);
    traffic.wait_done(id);
    traffic.expect_got(id, APPLIED, ESTABLISHED, 1);
  endtask

  // Arrival 63 makes the provisional flow at N = 0, and 1 parks on it. The
  // SYN at 2, sent right behind arrival 0, comes while the drain of 1 is on
  // its way back: it parks behind it and drains after it. Arrival 63 drains
  // behind 62, and bit 1 is then free for arrival 129.
  task automatic case_syn_behind_drain();
    int set = 90;
    key_t k = traffic.key_at(0, set);
    int tickets[$];
    int ids[$];
    int first;
    int parked;
    int id;
    traffic.send(ENGINE, data(k, 63), first);
    traffic.send(ENGINE, ack(k, 1), parked);
    traffic.wait_cycles(40);
    expect_parked(first);
    expect_parked(parked);
    tickets.push_back(traffic.post(ENGINE, ack(k, 0)));
    tickets.push_back(traffic.post(ENGINE, syn(k, 2)));
    foreach (tickets[i]) begin
      traffic.wait_taken(tickets[i], id);
      ids.push_back(id);
    end
    traffic.wait_done(ids[1]);
    traffic.expect_got(ids[0], NO_FLOW, NONE, 0);
    traffic.expect_got(parked, NO_FLOW, NONE, 1);
    traffic.expect_got(ids[1], CREATED, SYN_SENT, 1);

    step(syn_ack(k, 3), APPLIED, SYN_RECV);
    step(ack(k, 4), APPLIED, ESTABLISHED);
    ids.delete();
    for (int a = 5; a < 63; a++)
      ids.push_back(traffic.post(ENGINE, data(k, a)));
    foreach (ids[i]) begin
      traffic.wait_taken(ids[i], id);
      traffic.wait_done(id);
      traffic.expect_got(id, APPLIED, ESTABLISHED, 0);
    end
    traffic.wait_done(first);
    traffic.expect_got(first, APPLIED, ESTABLISHED, 1);

    ids.delete();
    for (int a = 64; a < 128; a++)
      ids.push_back(traffic.post(ENGINE, data(k, a)));
    foreach (ids[i]) begin
      traffic.wait_taken(ids[i], id);
      traffic.wait_done(id);
      traffic.expect_got(id, APPLIED, ESTABLISHED, 0);
    end
    traffic.send(ENGINE, data(k, 129), parked);
    traffic.wait_cycles(40);
    expect_parked(parked);
    step(data(k, 128), APPLIED, ESTABLISHED);
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, ESTABLISHED, 1);
  endtask

  // An eviction at N = 41 after a SYN passed arrival 1 finds nothing
  // parked: N stays, and the rows of the state table answer the closed
  // flow, a SYN among them creating a new one. Arrival 0 parks and expires
  // first, and 1 starts the provisional flow again.
  task automatic case_evict_after_pass(input int timeout);
    int set = 110;
    key_t k = traffic.key_at(0, set);
    int ids[$];
    int passed;
    int id;
    traffic.send(ENGINE, ack(k, 0), id);
    traffic.wait_cycles(40);
    expect_parked(id);
    traffic.wait_done(id, 3 * timeout + 1000);
    traffic.expect_got(id, NO_FLOW, NONE, 1);
    traffic.send(ENGINE, ack(k, 1), passed);
    traffic.wait_cycles(40);
    expect_parked(passed);
    step(syn(k, 2), CREATED, SYN_SENT);
    step(syn_ack(k, 3), APPLIED, SYN_RECV);
    step(ack(k, 4), APPLIED, ESTABLISHED);
    for (int a = 5; a < 41; a++)
      ids.push_back(traffic.post(ENGINE, data(k, a)));
    foreach (ids[i]) begin
      traffic.wait_taken(ids[i], id);
      traffic.wait_done(id);
    end

    traffic.sb.evict(0, set, 0);
    ring.write_reg(node, PART_EVICT, 32'(set));
    for (int a = 41; a < 45; a++)
      step(data(k, a), NO_FLOW, CLOSED);
    step(syn(k, 45), CREATED, SYN_SENT);
    step(syn_ack(k, 46), APPLIED, SYN_RECV);
    step(ack(k, 47), APPLIED, ESTABLISHED);
    for (int a = 48; a < 52; a++)
      step(data(k, a), APPLIED, ESTABLISHED);
    traffic.wait_done(passed, 3 * timeout + 1000);
    traffic.expect_got(passed, RETRY, ESTABLISHED, 1);
  endtask

  // ARRIVAL NUMBERS THAT WRAP
  // Long first connections on two keys, each alone in its set, run side by
  // side: the handshake, data, and a RST at the given arrival number.
  task automatic long_connections(input key_t keys[2], input int lasts[2]);
    int ids[$];
    int id;
    foreach (keys[i]) begin
      step(syn(keys[i], 0), CREATED, SYN_SENT);
      step(syn_ack(keys[i], 1), APPLIED, SYN_RECV);
      step(ack(keys[i], 2), APPLIED, ESTABLISHED);
    end
    for (int a = 3; a < lasts[0] || a < lasts[1]; a++)
      foreach (keys[i])
        if (a < lasts[i])
          ids.push_back(traffic.post(ENGINE, data(keys[i], a)));
    foreach (ids[i]) begin
      traffic.wait_taken(ids[i], id);
      traffic.wait_done(id);
      traffic.expect_got(id, APPLIED, ESTABLISHED, 0);
    end
    foreach (keys[i])
      step(reset_segment(keys[i], lasts[i]), APPLIED, CLOSED);
  endtask

  // The first connection closes at 32766, so the next one starts at 32767
  // and another key takes the closed way. The responder's SYN and ACK at 0
  // comes 110 cycles ahead of the SYN: it misses and parks on a provisional
  // flow at N = 32705. The SYN at 32767 creates the flow there and arrival 0
  // drains behind it, and 1 to 3 follow in order or drain.
  task automatic wrap_after_syn(input key_t k, input key_t other);
    int tickets[$];
    int ids[$];
    int answer;
    int id;
    step(syn(other, 0), CREATED, SYN_SENT);
    traffic.send(ENGINE, syn_ack(k, 0), answer);
    traffic.wait_cycles(109);
    expect_parked(answer);
    tickets.push_back(traffic.post(ENGINE, syn(k, 32767)));
    tickets.push_back(traffic.post(ENGINE, ack(k, 1)));
    tickets.push_back(traffic.post(ENGINE, ack(k, 2)));
    tickets.push_back(traffic.post(ENGINE, reply_ack(k, 3)));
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
    step(data(k, 4), APPLIED, ESTABLISHED);
    step(syn_ack(other, 1), APPLIED, SYN_RECV);
  endtask

  // The first connection closes at 32764, and another key takes the closed
  // way. The data segment at 1 comes ahead of the SYN at 32765: it misses
  // and parks at N = 32706, the SYN passes only 32706 to 32765, and 1 drains
  // behind the ACK at 0.
  task automatic wrap_before_syn(input key_t k, input key_t other);
    int tickets[$];
    int ids[$];
    int early;
    int id;
    step(syn(other, 0), CREATED, SYN_SENT);
    traffic.send(ENGINE, data(k, 1), early);
    traffic.wait_cycles(40);
    expect_parked(early);
    tickets.push_back(traffic.post(ENGINE, syn(k, 32765)));
    tickets.push_back(traffic.post(ENGINE, syn_ack(k, 32766)));
    tickets.push_back(traffic.post(ENGINE, ack(k, 32767)));
    tickets.push_back(traffic.post(ENGINE, ack(k, 0)));
    foreach (tickets[i]) begin
      traffic.wait_taken(tickets[i], id);
      ids.push_back(id);
    end
    foreach (ids[i])
      traffic.wait_done(ids[i]);
    traffic.wait_done(early);
    traffic.expect_got(ids[0], CREATED, SYN_SENT, 0);
    traffic.expect_got(ids[1], APPLIED, SYN_RECV);
    traffic.expect_got(ids[2], APPLIED, ESTABLISHED);
    traffic.expect_got(ids[3], APPLIED, ESTABLISHED);
    traffic.expect_got(early, APPLIED, ESTABLISHED, 1);
    if (traffic.sb.records[early].resent)
      traffic.fail("arrival 1 got retry where it should park");
    step(data(k, 2), APPLIED, ESTABLISHED);
    step(syn_ack(other, 1), APPLIED, SYN_RECV);
  endtask

  // A provisional flow at N = 32637 whose only update expired starts again
  // from arrival 5, 136 ahead, at N = 32710. The SYN at 32766 passes only
  // 32710 to 32766, and 5 drains behind 4, as it would on a fresh key.
  task automatic wrap_restart();
    int set = 150;
    key_t k = traffic.key_at(0, set);
    int parked;
    traffic.send(ENGINE, ack(k, 32700), parked);
    traffic.wait_cycles(40);
    expect_parked(parked);
    traffic.wait_done(parked, 3000);
    traffic.expect_got(parked, NO_FLOW, NONE, 1);

    traffic.send(ENGINE, data(k, 5), parked);
    traffic.wait_cycles(40);
    expect_parked(parked);
    step(syn(k, 32766), CREATED, SYN_SENT);
    step(syn_ack(k, 32767), APPLIED, SYN_RECV);
    step(ack(k, 0), APPLIED, ESTABLISHED);
    for (int a = 1; a < 4; a++)
      step(data(k, a), APPLIED, ESTABLISHED);
    expect_parked(parked);
    step(data(k, 4), APPLIED, ESTABLISHED);
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, ESTABLISHED, 1);
  endtask

  // A miss without SYN at arrival 0 on a fresh key parks at N = 32705 and
  // is answered by its expiry.
  task automatic wrap_first_arrival();
    key_t k = traffic.key_at(0, 200);
    int parked;
    traffic.send(ENGINE, data(k, 0), parked);
    traffic.wait_cycles(40);
    expect_parked(parked);
    traffic.wait_done(parked, 3000);
    traffic.expect_got(parked, NO_FLOW, NONE, 1);
  endtask

  task automatic case_wrap();
    key_t keys[2];
    key_t others[2];
    int lasts[2] = '{32766, 32764};
    int sets[2] = '{10, 20};
    set_timeout(256);
    wrap_first_arrival();
    wrap_restart();
    foreach (keys[i])
      keys[i] = traffic.key_at(0, sets[i]);
    foreach (others[i])
      others[i] = traffic.key_at(0, sets[i]);
    long_connections(keys, lasts);
    wrap_after_syn(keys[0], others[0]);
    wrap_before_syn(keys[1], others[1]);
  endtask

  // EXPIRY OF A RUN OF PARKED UPDATES
  // Cycles from the one with upd_valid high to the one with vrd_valid high.
  function automatic int latency(input int id);
    return int'(traffic.sb.records[id].answered_at - traffic.sb.records[id].taken_at) - 1;
  endfunction

  // Arrival 1 of flow F never comes, so arrivals 2 onwards park in
  // consecutive entries of way 0 and fall due at one check, or at two when a
  // check passes the entries while they park. Each is answered retry with
  // drained set within the bound, in entry order. The delay moves the parking
  // against the checks.
  task automatic case_expiry(input int timeout, input int parked, input int set, input int delay);
    key_t f = traffic.key_at(0, set);
    int ids[$];
    int order[$];
    int bound = 2 * timeout + 256 + 8 * parked;
    int worst = 0;
    int best = 1 << 30;
    int gap_min = 1 << 30;
    int gap_max = 0;
    longint first_answer = -1;
    longint last_answer = 0;
    int id;

    if (set + parked + 1 >= ENTRIES)
      traffic.fail($sformatf("the run of set %0d would wrap past entry %0d", set, ENTRIES - 1));
    ring.write_reg(node, PART_TIMEOUT, 32'(timeout));
    ring.expect_reg(node, PART_TIMEOUT, 32'(timeout));
    traffic.sb.timeout_cycles = timeout;
    traffic.step(ENGINE, syn(f, 0), CREATED, SYN_SENT, 0, id);
    traffic.wait_cycles(delay);

    for (int a = 2; a < parked + 2; a++)
      ids.push_back(traffic.post(ENGINE, ack(f, a)));
    foreach (ids[i]) begin
      traffic.wait_taken(ids[i], id);
      ids[i] = id;
    end
    traffic.wait_cycles(40);
    foreach (ids[i])
      traffic.expect_open(ids[i]);

    // A verdict that misses the bound by far still ends the wait, so that a
    // slow expiry is measured and not only reported missing.
    foreach (ids[i]) begin
      traffic.wait_done(ids[i], 8 * timeout + 1000);
      traffic.expect_got(ids[i], RETRY, SYN_SENT, 1);
    end

    foreach (ids[i]) begin
      int cycles;
      if (!traffic.sb.records[ids[i]].done)
        continue;
      cycles = latency(ids[i]);
      worst = cycles > worst ? cycles : worst;
      best = cycles < best ? cycles : best;
      if (cycles > bound)
        traffic.fail($sformatf("arrival %0d answered %0d cycles after it was taken, over %0d", 2 + i, cycles, bound));
      if (first_answer < 0 || traffic.sb.records[ids[i]].answered_at < first_answer)
        first_answer = traffic.sb.records[ids[i]].answered_at;
      if (traffic.sb.records[ids[i]].answered_at > last_answer)
        last_answer = traffic.sb.records[ids[i]].answered_at;
    end

    // Entry order: sorted by verdict cycle, the arrivals must rise, since the
    // run does not wrap past the last entry.
    order = ids;
    order.sort() with (traffic.sb.records[item].answered_at);
    foreach (order[i]) begin
      record_t r = traffic.sb.records[order[i]];
      $display("arrival %0d entry %0d: taken in cycle %0d, answered %0d cycles later", r.upd.arrival,
               set + int'(r.upd.arrival), r.taken_at, latency(order[i]));
      if (i > 0) begin
        record_t earlier = traffic.sb.records[order[i - 1]];
        int gap = int'(r.answered_at - earlier.answered_at);
        if (r.upd.arrival < earlier.upd.arrival)
          traffic.fail($sformatf("arrival %0d expired ahead of arrival %0d", earlier.upd.arrival, r.upd.arrival));
        gap_min = gap < gap_min ? gap : gap_min;
        gap_max = gap > gap_max ? gap : gap_max;
      end
    end

    $display("expiry: TIMEOUT %0d, %0d parked, answered %0d to %0d cycles after taking, bound %0d", timeout, parked,
             best, worst, bound);
    $display("expiry: first to last verdict %0d cycles, spacing %0d to %0d", last_answer - first_answer, gap_min,
             gap_max);
    $display("FIGURE expiry_worst_cycles %0d", worst);
    $display("FIGURE expiry_best_cycles %0d", best);
    $display("FIGURE expiry_beyond_two_periods_cycles %0d", worst - 2 * timeout);
    $display("FIGURE expiry_bound_cycles %0d", bound);
    $display("FIGURE expiry_spread_cycles %0d", last_answer - first_answer);
    $display("FIGURE expiry_spacing_mean_cycles %0.1f", real'(last_answer - first_answer) / real'(parked - 1));
    $display("FIGURE expiry_spacing_max_cycles %0d", gap_max);

    // N stayed at 1 and the bitmap bits are free: arrival 3 parks again and
    // drains behind arrivals 1 and 2.
    traffic.send(ENGINE, ack(f, 3), id);
    traffic.wait_cycles(40);
    traffic.expect_open(id);
    traffic.step(ENGINE, make_update(f, 1, 1, syn_flags(NO_SCALE, 1), 1, 2, 30000), APPLIED, SYN_RECV, 0, ids[0]);
    traffic.step(ENGINE, ack(f, 2), APPLIED, ESTABLISHED, 0, ids[0]);
    traffic.wait_done(id);
    traffic.expect_got(id, APPLIED, ESTABLISHED, 1);
  endtask

  // The counters through the snapshot. The reuse cases expire nothing.
  task automatic check_counters(input bit expiry);
    ring.write_reg(node, PART_CTRL, 32'h2);
    for (int o = 0; o < OUTCOMES; o++)
      ring.expect_reg(node, PART_COUNTERS + 10'(o), 32'(traffic.sb.outcome_count[0][o]));
    ring.expect_reg(node, PART_DRAINED, 32'(traffic.sb.drained_count[0]));
    if (expiry) begin
      ring.expect_reg(node, PART_EXPIRED, 32'(traffic.sb.expired_count[0]));
      ring.expect_reg(node, PART_PARKED, 32'(traffic.sb.drained_count[0] + traffic.sb.expired_count[0]));
    end else begin
      ring.expect_reg(node, PART_PARKED, 32'(traffic.sb.drained_count[0]));
      ring.expect_reg(node, PART_EXPIRED, 32'd0);
    end
  endtask

  // SEQUENCE
  // Each test keeps its own partition number and seed
  initial begin
    string test;
    int seed;
    int timeout;
    int parked;
    int set;
    int delay;
    in_credits = 0;
    checking = 1'b0;
    for (int e = 0; e < 8; e++)
      vrd_credits[e] = VRD_CREDITS;
    test = "";
    void'($value$plusargs("test=%s", test));
    case (test)
      "reuse": begin
        part_id = 3'd2;
        seed = 7;
      end
      "expiry": begin
        part_id = 3'd6;
        seed = 3;
      end
      "overtake": begin
        part_id = 3'd1;
        seed = 5;
      end
      "strand": begin
        part_id = 3'd4;
        seed = 9;
      end
      "wrap": begin
        part_id = 3'd3;
        seed = 13;
      end
      default: begin
        $display("BENCH FAIL: no test named '%s'", test);
        $finish;
      end
    endcase
    node = 1 + int'(part_id);
    timeout = 256;
    parked = 21;
    set = 40;
    delay = 0;
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("parked=%d", parked));
    void'($value$plusargs("set=%d", set));
    void'($value$plusargs("delay=%d", delay));
    void'($urandom(seed));
    traffic.sb = new(1, 40);

    repeat (6) @(negedge ring_clk);
    ring.forget();
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    wait_sweep();

    case (test)
      "reuse": begin
        case_closed_way();
        case_way_taken();
        case_provisional();
      end
      "overtake": begin
        case_overtake();
        case_restart();
      end
      "strand": begin
        timeout = 2048;
        void'($value$plusargs("timeout=%d", timeout));
        set_timeout(timeout);
        case_passed(timeout);
        case_syn_behind_drain();
        case_evict_after_pass(timeout);
      end
      "wrap": case_wrap();
      default: case_expiry(timeout, parked, set, delay);
    endcase
    wait_quiet();
    check_counters(test != "reuse");
    ring.expect_none_left();
    traffic.finish(ring.failures);
  end

endmodule
