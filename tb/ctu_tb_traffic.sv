// Engine models of the testbenches: update queues, verdict matching and flow traffic.
module ctu_tb_traffic (
  input logic clk
);

  import ctu_ref_pkg::*;

  scoreboard sb;
  pending_t  send_queue[8][$];
  int        ticket_id[int];
  int        next_ticket;
  longint    cycle;
  int        errors;
  bit        stop_random;
  bit        background_done;
  int        resend_delay;
  int        queued_per_key[key_t];

  initial begin
    next_ticket = 0;
    cycle = 0;
    errors = 0;
    stop_random = 1'b0;
    background_done = 1'b1;
    resend_delay = 16;
  end

  function automatic void fail(input string text);
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycle, text);
  endfunction

  // PORT SIDE
  // Called by the bench's port logic once at every core edge.
  function automatic void tick();
    cycle++;
    sb.now = cycle;
  endfunction

  // The update that engine e may offer now: the head of its queue, unless it
  // waits for a resend time or the hold-back rule keeps it.
  function automatic bit ready_to_offer(input int engine, output pending_t head);
    if (send_queue[engine].size() == 0)
      return 0;
    head = send_queue[engine][0];
    return head.not_before <= cycle && (head.id >= 0 || !sb.held_back(engine, head.upd));
  endfunction

  function automatic void taken(input int engine);
    pending_t head = send_queue[engine].pop_front();
    unqueue(head.upd.key);
    if (head.id < 0)
      ticket_id[head.ticket] = sb.take(engine, head.upd);
    else
      sb.retake(head.id);
  endfunction

  function automatic void answered(input int engine, input verdict_t v);
    int id;
    if (sb.verdict(engine, v, id) == RESULT_RESEND)
      queue(engine, '{-1, sb.records[id].upd, id, cycle + resend_delay});
  endfunction

  function automatic void flush();
    for (int e = 0; e < 8; e++)
      send_queue[e].delete();
    queued_per_key.delete();
  endfunction

  function automatic void unqueue(input key_t key);
    queued_per_key[key] = queued_per_key[key] - 1;
    if (queued_per_key[key] == 0)
      queued_per_key.delete(key);
  endfunction

  // Updates of a flow that are queued or await their verdict.
  function automatic int outstanding(input key_t key);
    return sb.open_for_key(key) + (queued_per_key.exists(key) ? queued_per_key[key] : 0);
  endfunction

  // TEST SIDE
  function automatic void queue(input int engine, input pending_t p);
    send_queue[engine].push_back(p);
    queued_per_key[p.upd.key] = queued_per_key.exists(p.upd.key) ? queued_per_key[p.upd.key] + 1 : 1;
  endfunction

  function automatic int post(input int engine, input update_t u);
    queue(engine, '{next_ticket, u, -1, 0});
    next_ticket++;
    return next_ticket - 1;
  endfunction

  function automatic int queued();
    int total = 0;
    for (int e = 0; e < 8; e++)
      total += send_queue[e].size();
    return total;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_taken(input int ticket, output int id);
    int waited = 0;
    id = -1;
    while (!ticket_id.exists(ticket)) begin
      @(posedge clk);
      if (stop_random)
        return;
      if (++waited > 30000) begin
        fail($sformatf("update %0d was never taken", ticket));
        return;
      end
    end
    id = ticket_id[ticket];
  endtask

  task automatic send(input int engine, input update_t u, output int id);
    wait_taken(post(engine, u), id);
  endtask

  task automatic wait_done(input int id, input int limit = 4000);
    int waited = 0;
    while (id >= 0 && !sb.records[id].done) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("no verdict for arrival %0d of engine %0d", sb.records[id].upd.arrival, sb.records[id].engine));
        return;
      end
    end
  endtask

  // One update, its verdict, and the outcome that the test expects of it.
  task automatic step(input int engine, input update_t u, input int outcome, input int state, input int drained,
                      output int id);
    send(engine, u, id);
    wait_done(id);
    expect_got(id, outcome, state, drained);
  endtask

  function automatic void expect_got(input int id, input int outcome, input int state, input int drained = -1);
    verdict_t v;
    if (id < 0 || !sb.records[id].done) begin
      fail($sformatf("expected a verdict for update %0d", id));
      return;
    end
    v = sb.records[id].got;
    if (int'(v.outcome) != outcome || int'(v.state) != state || (drained >= 0 && int'(v.drained) != drained))
      fail($sformatf("directed check: got %s, expected %s state %0d drained %0d", verdict_text(v),
                     outcome_name(outcome), state, drained));
  endfunction

  function automatic void expect_open(input int id);
    if (sb.records[id].done)
      fail($sformatf("arrival %0d should still be parked, got %s", sb.records[id].upd.arrival,
                     verdict_text(sb.records[id].got)));
  endfunction

  task automatic wait_retry(input int id);
    int waited = 0;
    while (!sb.records[id].resent && !sb.records[id].done) begin
      @(posedge clk);
      if (++waited > 600) begin
        fail($sformatf("no retry for arrival %0d", sb.records[id].upd.arrival));
        return;
      end
    end
    if (sb.records[id].done && int'(sb.records[id].got.outcome) != RETRY)
      fail($sformatf("arrival %0d: expected retry, got %s", sb.records[id].upd.arrival,
                     verdict_text(sb.records[id].got)));
  endtask

  // KEYS AND FLOWS
  // A key of a chosen partition and set, the other hash bits random.
  function automatic key_t key_at(input int partition, input int set);
    int span = 65536 / sb.partitions;
    logic [31:0] hash = hash_for(partition, sb.partitions, set, $urandom_range(255, 0), $urandom_range(span - 1, 0));
    return forced_key(random_key(), hash, sb.seed);
  endfunction

  function automatic update_t data_update(input key_t key, input int arrival, input bit dir, input logic [31:0] seq,
                                          input logic [31:0] ack);
    return make_update(key, arrival, dir, ACK | PSH, seq, ack, 16'h4000);
  endfunction

  // The handshake of a new flow, each step checked.
  task automatic open_flow(input key_t key, input int engine0, input int engine1, input logic [31:0] isn0,
                           input logic [31:0] isn1);
    int id;
    step(engine0, make_update(key, 0, 0, syn_flags(NO_SCALE, 0), isn0, 0, 30000), CREATED, SYN_SENT, 0, id);
    step(engine1, make_update(key, 1, 1, syn_flags(NO_SCALE, 1), isn1, isn0 + 1, 30000), APPLIED, SYN_RECV, 0, id);
    step(engine0, make_update(key, 2, 0, ACK, isn0 + 1, isn1 + 1, 30000), APPLIED, ESTABLISHED, 0, id);
  endtask

  // A flow whose way is closed or taken gets nothing more: a later update
  // would miss, park in a provisional flow and never drain.
  function automatic bit flow_ended(input key_t key);
    int state;
    int next;
    return !sb.flow_state(key, state, next) || state == CLOSED || state == NONE;
  endfunction

  // RANDOM TRAFFIC
  // Flows share a few sets, so creations meet full sets and reuse closed
  // ways. A flow's SYN goes out only while its set has nothing outstanding,
  // and its next update only after the SYN was answered: which of two
  // creations in one set takes the last way depends on the admission cycle.
  typedef struct {
    flow_source source;
    int         partition;
    int         set;
    int         phase;   // 0 idle, 1 SYN out, 2 running
    int         syn_id;
  } slot_t;

  function automatic bit set_quiet(ref slot_t slots[$], input int partition, input int set);
    foreach (slots[i])
      if (slots[i].partition == partition && slots[i].set == set && slots[i].phase != 0
          && outstanding(slots[i].source.key) != 0)
        return 0;
    return 1;
  endfunction

  task automatic run_random(input int updates, input int sets, input int slots_per_set, input int limit,
                            input int queue_limit);
    slot_t slots[$];
    int    issued = 0;
    for (int i = 0; i < sets; i++) begin
      int partition = $urandom_range(sb.partitions - 1, 0);
      int set = $urandom_range(SETS - 1, 0);
      for (int j = 0; j < slots_per_set; j++) begin
        slot_t s;
        s.partition = partition;
        s.set = set;
        s.phase = 0;
        s.syn_id = -1;
        slots.push_back(s);
      end
    end
    while (issued < updates && !stop_random) begin
      int      k = $urandom_range(slots.size() - 1, 0);
      int      sender;
      int      kind;
      int      r;
      update_t u;
      if (queued() > queue_limit) begin
        @(posedge clk);
        continue;
      end
      case (slots[k].phase)
        0: if (set_quiet(slots, slots[k].partition, slots[k].set)) begin
          // a function call as an argument of new() reaches the constructor as zero in Verilator 5.046
          key_t key = key_at(slots[k].partition, slots[k].set);
          slots[k].source = new(key, $urandom_range(7, 0), $urandom_range(7, 0));
          u = slots[k].source.next(0, sender);
          wait_taken(post(sender, u), slots[k].syn_id);
          slots[k].phase = slots[k].syn_id < 0 ? 0 : 1;
          issued++;
        end
        1: if (sb.records[slots[k].syn_id].done)
          slots[k].phase = int'(sb.records[slots[k].syn_id].got.outcome) == CREATED ? 2 : 0;
        2: if (outstanding(slots[k].source.key) == 0 && flow_ended(slots[k].source.key)) begin
          slots[k].phase = 0;
        end else if (outstanding(slots[k].source.key) < limit) begin
          r = $urandom_range(99, 0);
          kind = r < 4 ? 1 : r < 10 ? 2 : r < 12 ? 3 : 0;
          u = slots[k].source.next(kind, sender);
          // one update in ten overtakes its predecessor
          if ($urandom_range(9, 0) == 0 && slots[k].source.next_arrival > 3) begin
            int      other;
            update_t later = slots[k].source.next(0, other);
            void'(post(other, later));
            issued++;
          end
          void'(post(sender, u));
          issued++;
        end
      endcase
      if ($urandom_range(3, 0) == 0)
        @(posedge clk);
    end
  endtask

  task automatic background(input int updates, input int sets, input int queue_limit);
    background_done = 1'b0;
    fork
      begin
        run_random(updates, sets, 5, 6, queue_limit);
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic stop_background();
    stop_random = 1'b1;
    wait (background_done);
    stop_random = 1'b0;
  endtask

  // VERDICT OF THE RUN
  task automatic finish(input int other_failures);
    wait_cycles(20);
    sb.summary();
    if (errors + sb.errors + other_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors + sb.errors + other_failures);
    $finish;
  endtask

endmodule
