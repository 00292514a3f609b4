// Self-checking testbench of one flow-table partition.
`timescale 1ns / 1ps

module ctu_part_tb;

  import ctu_ref_pkg::*;

  localparam int IN_CREDITS = 4;
  localparam int VRD_CREDITS = 2;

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
  logic [2:0]   part_id = 3'd5;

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
  bit     credit_hold[8];
  int     credit_delay_max;
  bit     checking;
  int     rr;
  longint first_credit_cycle;
  longint first_send_cycle;
  string  test;
  int     node;
  int     holds;   // flows made by hold_engine_one

  // MACRO ENABLES
  // Every macro edge is classed by the operation that the interface
  // specification gives for it, from the first cycle after core_rst_n is
  // seen high, which is an even cycle.
  localparam int SWEEP_CYCLES = 256;
  localparam int MARCH_CYCLES = 2560;

  int          macro_record[14];     // entry in the macro model's access record
  longint      since_release = -1;   // core edges since core_rst_n was seen high
  bit          enables_counted = 1'b0;
  int unsigned admission_reads;      // even cycles that read all twelve way macros
  int unsigned park_reads;
  int unsigned park_writes;
  int unsigned way_writes;
  int unsigned key_writes;
  int unsigned way_written[4];
  int unsigned key_written[4];
  int unsigned idle_cycles;
  int unsigned sweep_run;
  int unsigned sweeps;
  int unsigned march_run;
  int unsigned march_writes;
  int unsigned marches;
  bit          lone_cycle_read;      // the last cycle with all fourteen on was an even read
  int unsigned taken_updates;
  int unsigned evictions;
  int unsigned bist_starts;
  int          enable_errors;

  // CORE-CLOCK PORT LOGIC
  // Verdicts and credits are sampled before the edge; the next update and
  // the credits returned are driven after it.
  always @(posedge core_clk) begin
    traffic.tick();
    if (!core_rst_n) begin
      in_credits = 0;
      first_credit_cycle = -1;
      first_send_cycle = -1;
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
        if (first_credit_cycle < 0)
          first_credit_cycle = traffic.cycle;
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
    credit_due[engine].push_back(traffic.cycle + $urandom_range(credit_delay_max, 0));
    traffic.answered(engine, vrd_data);
  endtask

  task automatic drive_update();
    upd_valid <= 1'b0;
    if (in_credits == 0)
      return;
    for (int k = 0; k < 8; k++) begin
      int e = (rr + k) % 8;
      logic [31:0] hash;
      pending_t p;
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
      if (first_send_cycle < 0)
        first_send_cycle = traffic.cycle;
      rr = (e + 1) % 8;
      return;
    end
  endtask

  task automatic return_credits();
    logic [7:0] credit = '0;
    for (int e = 0; e < 8; e++)
      if (!credit_hold[e] && credit_due[e].size() != 0 && credit_due[e][0] <= traffic.cycle) begin
        void'(credit_due[e].pop_front());
        credit[e] = 1'b1;
        vrd_credits[e]++;
      end
    vrd_credit <= credit;
    for (int e = 0; e < 8; e++)
      traffic.sb.blocked[e] = vrd_credits[e] == 0;
  endtask

  // MACRO ENABLE CHECKS
  always @(posedge core_clk)
    since_release = core_rst_n ? since_release + 1 : -1;

  // The models record at their own clock edge, so the cycle is judged half
  // a cycle later.
  always @(negedge core_clk) begin
    if (since_release < 0) begin
      enables_counted = 1'b0;
    end else if (since_release == 0) begin
      start_enable_counts();
    end else if (enables_counted) begin
      check_macro_cycle(since_release % 2 == 1);
      if (upd_valid)
        taken_updates++;
    end
    clear_macro_flags();
  end

  // Numbered as in the failing-macro mask: keys 0 to 3, states 4 to 7,
  // bitmaps 8 to 11 (the 256x64 macros), parked store 12 and 13.
  function automatic int macro_number(input string path);
    string groups[4] = '{"key_ram", "state_ram", "bitmap_ram", "park_ram"};
    foreach (groups[g])
      for (int i = 0; i + groups[g].len() < path.len(); i++)
        if (path.substr(i, i + groups[g].len() - 1) == groups[g]) begin
          int index = int'(path[i + groups[g].len()]) - int'("0");
          if (index >= 0 && index < (g == 3 ? 2 : 4))
            return 4 * g + index;
        end
    return -1;
  endfunction

  function automatic bit narrow_macro(input int m);
    return m >= 8 && m < 12;
  endfunction

  function automatic void find_macro_records();
    int found[14];
    foreach (found[m])
      found[m] = 0;
    foreach (fakeram_256x128_access_pkg::path[i]) begin
      int m = macro_number(fakeram_256x128_access_pkg::path[i]);
      if (m >= 0 && !narrow_macro(m)) begin
        macro_record[m] = i;
        found[m]++;
      end
    end
    foreach (fakeram_256x64_access_pkg::path[i]) begin
      int m = macro_number(fakeram_256x64_access_pkg::path[i]);
      if (narrow_macro(m)) begin
        macro_record[m] = i;
        found[m]++;
      end
    end
    foreach (found[m])
      if (found[m] != 1)
        enable_mismatch($sformatf("macro %0d has %0d access records", m, found[m]), 1'b1);
  endfunction

  function automatic void read_macro_flags(output bit on[14], output bit write[14], output bit ungated[14]);
    for (int m = 0; m < 14; m++) begin
      int r = macro_record[m];
      if (narrow_macro(m)) begin
        on[m] = fakeram_256x64_access_pkg::accessed[r];
        write[m] = on[m] && fakeram_256x64_access_pkg::written[r];
        ungated[m] = fakeram_256x64_access_pkg::ungated[r];
      end else begin
        on[m] = fakeram_256x128_access_pkg::accessed[r];
        write[m] = on[m] && fakeram_256x128_access_pkg::written[r];
        ungated[m] = fakeram_256x128_access_pkg::ungated[r];
      end
    end
  endfunction

  function automatic void clear_macro_flags();
    foreach (fakeram_256x128_access_pkg::path[i]) begin
      fakeram_256x128_access_pkg::accessed[i] = 1'b0;
      fakeram_256x128_access_pkg::ungated[i] = 1'b0;
    end
    foreach (fakeram_256x64_access_pkg::path[i]) begin
      fakeram_256x64_access_pkg::accessed[i] = 1'b0;
      fakeram_256x64_access_pkg::ungated[i] = 1'b0;
    end
  endfunction

  function automatic int unsigned macro_edges(input int m);
    return narrow_macro(m) ? fakeram_256x64_access_pkg::edges[macro_record[m]] :
                             fakeram_256x128_access_pkg::edges[macro_record[m]];
  endfunction

  // Only the first few cycle mismatches are printed; the totals always are.
  function automatic void enable_mismatch(input string text, input bit total = 1'b0);
    enable_errors++;
    if (enable_errors <= 10 || total) begin
      $error("macro enables at cycle %0d after reset: %s", since_release, text);
      traffic.fail($sformatf("macro enables: %s", text));
    end
  endfunction

  function automatic void start_enable_counts();
    find_macro_records();
    foreach (fakeram_256x128_access_pkg::edges[i])
      fakeram_256x128_access_pkg::edges[i] = 0;
    foreach (fakeram_256x64_access_pkg::edges[i])
      fakeram_256x64_access_pkg::edges[i] = 0;
    admission_reads = 0;
    park_reads = 0;
    park_writes = 0;
    way_writes = 0;
    key_writes = 0;
    for (int w = 0; w < 4; w++) begin
      way_written[w] = 0;
      key_written[w] = 0;
    end
    idle_cycles = 0;
    sweep_run = 0;
    sweeps = 0;
    march_run = 0;
    march_writes = 0;
    marches = 0;
    taken_updates = 0;
    evictions = 0;
    bist_starts = 0;
    enables_counted = 1'b1;
  endfunction

  // A run of cycles with all fourteen macros on is a march. A single such
  // cycle is an admission that meets a parked-store read.
  function automatic void end_march_run();
    if (march_run == 1) begin
      if (!lone_cycle_read)
        enable_mismatch("all fourteen macros on for one cycle, not an even read");
      admission_reads++;
      park_reads++;
    end else if (march_run > 1) begin
      marches++;
      if (march_run != MARCH_CYCLES || march_writes != MARCH_CYCLES / 2)
        enable_mismatch($sformatf("march of %0d cycles with %0d writes", march_run, march_writes));
    end
    march_run = 0;
    march_writes = 0;
  endfunction

  function automatic void end_sweep_run();
    if (sweep_run != 0) begin
      sweeps++;
      if (sweep_run != SWEEP_CYCLES)
        enable_mismatch($sformatf("clearing sweep of %0d cycles", sweep_run));
    end
    sweep_run = 0;
  endfunction

  function automatic void check_macro_cycle(input bit even);
    bit on[14];
    bit write[14];
    bit ungated[14];
    bit all_on = 1'b1;
    bit any_on = 1'b0;
    bit any_write = 1'b0;
    bit all_write = 1'b1;
    bit sweep;
    int ways_written = 0;

    read_macro_flags(on, write, ungated);
    for (int m = 0; m < 14; m++) begin
      all_on &= on[m];
      any_on |= on[m];
      any_write |= write[m];
      all_write &= write[m];
      if (ungated[m])
        enable_mismatch($sformatf("macro %0d clocked with its enable low", m));
    end
    sweep = write[0] && write[1] && write[2] && write[3];

    // MARCH
    if (all_on) begin
      end_sweep_run();
      if (any_write != all_write)
        enable_mismatch("all fourteen macros on, some written and some read");
      march_run++;
      march_writes += all_write;
      lone_cycle_read = even && !any_write;
      return;
    end
    end_march_run();

    // CLEARING SWEEP
    // Only the sweep writes all four keys at once.
    if (sweep) begin
      for (int m = 4; m < 14; m++)
        if (on[m])
          enable_mismatch($sformatf("macro %0d on during the clearing sweep", m));
      sweep_run++;
      return;
    end
    end_sweep_run();

    if (!any_on) begin
      idle_cycles++;
      return;
    end

    // EVEN CYCLE: ADMISSION AND PARKED-STORE READS
    if (even) begin
      if (any_write)
        enable_mismatch("a macro written in an even cycle");
      for (int m = 1; m < 12; m++)
        if (on[m] != on[0])
          enable_mismatch($sformatf("way macro %0d %s alone in an admission cycle", m, on[m] ? "on" : "off"));
      if (on[12] != on[13])
        enable_mismatch("one half of the parked store read alone");
      admission_reads += on[0];
      park_reads += on[12];
      return;
    end

    // ODD CYCLE: WRITE STAGE
    for (int m = 0; m < 14; m++)
      if (on[m] && !write[m])
        enable_mismatch($sformatf("macro %0d read in an odd cycle", m));
    for (int w = 0; w < 4; w++) begin
      if (on[4 + w] != on[8 + w])
        enable_mismatch($sformatf("state and bitmap of way %0d enabled apart", w));
      if (on[w] && !on[4 + w])
        enable_mismatch($sformatf("key of way %0d written without its state", w));
      ways_written += on[4 + w];
      way_written[w] += on[4 + w];
      key_written[w] += on[w];
      key_writes += on[w];
    end
    if (ways_written > 1)
      enable_mismatch($sformatf("%0d ways written in one cycle", ways_written));
    if (on[12] != on[13])
      enable_mismatch("one half of the parked store written alone");
    if (on[12] && ways_written == 0)
      enable_mismatch("parked store written without the flow's bitmap");
    way_writes += ways_written;
    park_writes += write[12];
    park_reads += on[12] && !write[12];
  endfunction

  // Totals at a quiet moment with nothing parked, against the operations
  // since reset: every parked update is written once and read once when it
  // is drained, expired or flushed, and takes one admission on leaving; an
  // expiry takes one more, for its probe.
  task automatic check_macro_enables(input int unsigned parked, input int unsigned expired);
    int unsigned created = int'(traffic.sb.outcome_count[0][CREATED]);
    int unsigned applied = int'(traffic.sb.outcome_count[0][APPLIED] + traffic.sb.outcome_count[0][OUT_OF_WINDOW]);
    int unsigned admissions = taken_updates + parked + expired + evictions;
    int unsigned enabled[14];
    string line = "";
    for (int m = 0; m < 14; m++)
      enabled[m] = macro_edges(m);
    $display("macro enables: %0d admissions (%0d updates taken, %0d parked, %0d expired, %0d evictions)",
             admission_reads, taken_updates, parked, expired, evictions);
    $display("macro enables: %0d way writes, %0d key writes, %0d parked-store reads and %0d writes", way_writes,
             key_writes, park_reads, park_writes);
    $display("macro enables: %0d sweeps, %0d marches, %0d idle cycles, %0d mismatches", sweeps, marches, idle_cycles,
             enable_errors);
    for (int m = 0; m < 14; m++)
      line = {line, $sformatf(" %0d", enabled[m])};
    $display("macro enabled cycles, keys, states, bitmaps, parked store:%s", line);

    if (marches != bist_starts)
      enable_mismatch($sformatf("%0d marches for %0d BIST starts", marches, bist_starts), 1'b1);
    if (sweeps != marches + 1)
      enable_mismatch($sformatf("%0d clearing sweeps after %0d marches", sweeps, marches), 1'b1);
    if (admission_reads != admissions)
      enable_mismatch($sformatf("%0d admission reads, %0d admissions", admission_reads, admissions), 1'b1);
    if (park_reads != parked || park_writes != parked)
      enable_mismatch($sformatf("parked store read %0d and written %0d times for %0d parked updates", park_reads,
                                park_writes, parked), 1'b1);
    if (way_writes < applied + created + parked || way_writes > admission_reads)
      enable_mismatch($sformatf("%0d way writes for %0d applied, %0d created and %0d parked in %0d admissions",
                                way_writes, applied, created, parked, admission_reads), 1'b1);
    if (key_writes > created + parked)
      enable_mismatch($sformatf("%0d key writes for %0d created and %0d parked", key_writes, created, parked), 1'b1);
    for (int w = 0; w < 4; w++) begin
      if (enabled[w] != admission_reads + key_written[w] + SWEEP_CYCLES * sweeps + MARCH_CYCLES * marches)
        enable_mismatch($sformatf("key macro %0d enabled in %0d cycles", w, enabled[w]), 1'b1);
      if (enabled[4 + w] != admission_reads + way_written[w] + MARCH_CYCLES * marches)
        enable_mismatch($sformatf("state macro %0d enabled in %0d cycles", w, enabled[4 + w]), 1'b1);
      if (enabled[8 + w] != enabled[4 + w])
        enable_mismatch($sformatf("bitmap macro %0d enabled in %0d cycles, its state in %0d", w, enabled[8 + w],
                                  enabled[4 + w]), 1'b1);
    end
    for (int m = 12; m < 14; m++)
      if (enabled[m] != 2 * parked + MARCH_CYCLES * marches)
        enable_mismatch($sformatf("parked-store macro %0d enabled in %0d cycles, expected %0d", m, enabled[m],
                                  2 * parked + MARCH_CYCLES * marches), 1'b1);
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Nothing waits to be sent, the input queue is empty and no verdict is due
  // but those of updates still parked.
  task automatic wait_quiet(input int parked = 0, input int limit = 20000);
    int waited = 0;
    int still = 0;
    while (still < 24) begin
      @(posedge core_clk);
      still = (traffic.queued() == 0 && in_credits == IN_CREDITS && traffic.sb.open_count() == parked) ? still + 1 : 0;
      if (++waited > limit) begin
        traffic.fail($sformatf("not quiet: %0d open, %0d input credits", traffic.sb.open_count(), in_credits));
        return;
      end
    end
  endtask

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

  function automatic key_t key_in(input int set);
    return traffic.key_at(0, set);
  endfunction

  // REGISTERS
  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    ring.expect_reg(node, addr, value, mask);
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] value);
    ring.write_reg(node, addr, value);
  endtask

  task automatic expect_error(input logic [1:0] op, input logic [9:0] addr, input logic [31:0] value, input int code);
    ring.expect_error(node, op, addr, value, code);
  endtask

  // The counters at a quiet moment, through the snapshot.
  // The specification leaves open whether the retries of parked updates at
  // a BIST start count as drained, so after BIST the parked and drained
  // counters are not compared.
  task automatic check_counters(input bit after_bist = 0);
    logic [31:0] parked;
    logic [31:0] expired;
    write_reg(PART_CTRL, 32'h2);
    for (int o = 0; o < OUTCOMES; o++)
      expect_reg(PART_COUNTERS + 10'(o), 32'(traffic.sb.outcome_count[0][o]));
    if (!after_bist) begin
      expect_reg(PART_PARKED, 32'(traffic.sb.drained_count[0] + traffic.sb.expired_count[0]));
      expect_reg(PART_DRAINED, 32'(traffic.sb.drained_count[0]));
    end
    expect_reg(PART_EXPIRED, 32'(traffic.sb.expired_count[0]));
    ring.read_reg(node, PART_PARKED, parked);
    ring.read_reg(node, PART_EXPIRED, expired);
    check_macro_enables(parked, expired);
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    traffic.sb.reset();
    traffic.flush();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring.forget();
    ring_rst_n = 1'b1;
  endtask

  // FLOWS
  task automatic open_flow(input key_t key, input int engine0, input int engine1, input logic [31:0] isn0,
                           input logic [31:0] isn1);
    traffic.open_flow(key, engine0, engine1, isn0, isn1);
  endtask

  task automatic step(input int engine, input update_t u, input int outcome, input int state, input int drained,
                      output int id);
    traffic.step(engine, u, outcome, state, drained, id);
  endtask

  task automatic send(input int engine, input update_t u, output int id);
    traffic.send(engine, u, id);
  endtask

  function automatic int post(input int engine, input update_t u);
    return traffic.post(engine, u);
  endfunction

  function automatic update_t data_update(input key_t key, input int arrival, input bit dir, input logic [31:0] seq,
                                          input logic [31:0] ack);
    return traffic.data_update(key, arrival, dir, seq, ack);
  endfunction

  // TEST: REGISTERS, LATENCY AND THE TCP RULES
  task automatic test_basic();
    key_t a = key_in(10);
    key_t b = key_in(10);
    key_t c = key_in(11);
    key_t d = key_in(11);
    key_t e = key_in(12);
    key_t f = key_in(12);
    int id;
    int parked;
    int latency;
    int worst = 0;
    int best = 1000;

    expect_reg(PART_ID, PART_ID_BASE + 32'(part_id));
    expect_reg(PART_STATUS, 32'h1, 32'h3_FFFF);

    // Unloaded latency on both phases, one update at a time
    for (int i = 0; i < 8; i++) begin
      update_t u;
      wait_quiet();
      wait_cycles(i);
      case (i)
        0: u = make_update(a, 0, 0, syn_flags(NO_SCALE, 0), 1000, 0, 8000);
        1: u = make_update(a, 1, 1, syn_flags(NO_SCALE, 1), 5000, 1001, 6000);
        2: u = make_update(a, 2, 0, ACK, 1001, 5001, 8000);
        default: u = data_update(a, i, i % 2, i % 2 ? 32'd5001 : 32'd1001, i % 2 ? 32'd1001 : 32'd5001);
      endcase
      send(1 + i % 2, u, id);
      traffic.wait_done(id);
      latency = int'(traffic.sb.records[id].answered_at - traffic.sb.records[id].taken_at) - 1;
      worst = latency > worst ? latency : worst;
      best = latency < best ? latency : best;
    end
    $display("partition latency: %0d to %0d cycles", best, worst);
    $display("FIGURE partition_latency_cycles %0d", worst);
    traffic.expect_got(id, APPLIED, ESTABLISHED, 0);

    // Established flow through both FINs to CLOSED
    step(1, data_update(a, 8, 0, 1001, 5001), APPLIED, ESTABLISHED, 0, id);
    step(2, data_update(a, 9, 1, 5001, 1001), APPLIED, ESTABLISHED, 0, id);
    step(1, data_update(a, 10, 0, 1001 + 32'h0100_0000, 5001), OUT_OF_WINDOW, ESTABLISHED, 0, id);
    step(2, make_update(a, 11, 1, ACK | FIN, 5001, 1001, 6000), APPLIED, FIN_WAIT_1, 0, id);
    step(1, data_update(a, 12, 0, 1001, 5002), APPLIED, FIN_WAIT_1, 0, id);
    step(2, make_update(a, 13, 1, ACK | FIN, 5002, 1001, 6000), APPLIED, FIN_WAIT_1, 0, id);
    step(1, make_update(a, 14, 0, ACK | FIN, 1001, 5002, 8000), APPLIED, CLOSING, 0, id);
    step(1, make_update(a, 15, 0, ACK | FIN, 1001, 5002, 8000), APPLIED, CLOSING, 0, id);
    step(2, make_update(a, 16, 1, ACK, 5002, 1002, 6000), APPLIED, CLOSED, 0, id);
    step(1, data_update(a, 17, 0, 1002, 5002), NO_FLOW, CLOSED, 0, id);

    // A consumed arrival sent again is stale; this duplicate breaks the
    // engine's rule on purpose to reach the outcome.
    step(3, data_update(a, 4, 0, 1001, 5001), STALE, CLOSED, 0, id);

    // RST in SYN_RECV; SYN and ACK from the originator in SYN_SENT
    step(3, make_update(b, 0, 1, syn_flags(3, 0), 700, 0, 9000), CREATED, SYN_SENT, 0, id);
    step(3, make_update(b, 1, 1, syn_flags(3, 1), 700, 0, 9000), APPLIED, SYN_SENT, 0, id);
    step(4, make_update(b, 2, 0, syn_flags(2, 1), 90, 701, 7000), APPLIED, SYN_RECV, 0, id);
    step(4, make_update(b, 3, 0, RST, 91, 0, 0), APPLIED, CLOSED, 0, id);
    step(4, make_update(b, 4, 0, syn_flags(2, 0), 91, 0, 7000), CREATED, SYN_SENT, 0, id);

    // In SYN_SENT the responder's ACK without SYN changes no state, its SYN
    // and ACK do, and with RST set they close the flow
    step(3, make_update(b, 5, 1, ACK, 700, 92, 9000), APPLIED, SYN_SENT, 0, id);
    step(3, make_update(b, 6, 1, ACK | FIN, 700, 92, 9000), APPLIED, SYN_SENT, 0, id);
    step(3, make_update(b, 7, 1, syn_flags(3, 1), 700, 92, 9000), APPLIED, SYN_RECV, 0, id);
    step(4, make_update(b, 8, 0, RST, 92, 0, 0), APPLIED, CLOSED, 0, id);
    step(4, make_update(b, 9, 0, syn_flags(2, 0), 92, 0, 7000), CREATED, SYN_SENT, 0, id);
    step(3, make_update(b, 10, 1, syn_flags(3, 1) | RST, 700, 93, 9000), APPLIED, CLOSED, 0, id);

    // FIN with the last ACK of the handshake, then the other FIN
    step(5, make_update(c, 0, 0, syn_flags(NO_SCALE, 0), 10, 0, 4000), CREATED, SYN_SENT, 0, id);
    step(6, make_update(c, 1, 1, syn_flags(NO_SCALE, 1), 20, 11, 4000), APPLIED, SYN_RECV, 0, id);
    step(5, make_update(c, 2, 0, ACK | FIN, 11, 21, 4000), APPLIED, FIN_WAIT_0, 0, id);
    step(6, make_update(c, 3, 1, ACK | FIN, 21, 12, 4000), APPLIED, CLOSING, 0, id);
    step(5, make_update(c, 4, 0, ACK | FIN, 12, 22, 4000), APPLIED, CLOSING, 0, id);
    step(5, make_update(c, 5, 0, ACK, 12, 22, 4000), APPLIED, CLOSED, 0, id);

    // A miss without SYN at arrival 100 parks in a provisional flow in the
    // closed way 0, with N at 37. Arrivals 0 and 1 are behind N there, so
    // they are stale, and an eviction drains arrival 100 as no flow.
    send(7, data_update(d, 100, 0, 1, 1), parked);
    step(7, data_update(d, 0, 0, 1, 1), STALE, NONE, 0, id);
    step(7, make_update(d, 0, 0, syn_flags(NO_SCALE, 1), 1, 1, 100), STALE, NONE, 0, id);
    step(7, data_update(d, 1, 0, 1, 1), STALE, NONE, 0, id);
    traffic.expect_open(parked);
    evict(11, 0);
    traffic.wait_done(parked);
    traffic.expect_got(parked, NO_FLOW, CLOSED, 1);

    // Window scale in the SYN flags: a segment 10,000 bytes ahead is in the
    // window scaled by 7 and outside the unscaled one.
    open_scaled(e, 7, 7);
    step(0, data_update(e, 4, 0, 11001, 50001), APPLIED, ESTABLISHED, 0, id);
    open_scaled(f, 7, NO_SCALE);
    step(0, data_update(f, 4, 0, 11001, 50001), OUT_OF_WINDOW, ESTABLISHED, 0, id);

    // Too far ahead is retried; once its predecessors are in, it applies
    step(0, data_update(e, 69, 1, 50001, 11001), RETRY, ESTABLISHED, 0, id);
    for (int i = 5; i < 69; i++)
      void'(post(i % 2 ? 2 : 0, data_update(e, i, i % 2, i % 2 ? 32'd50001 : 32'd11001, i % 2 ? 32'd11001 : 32'd50001)));
    step(2, data_update(e, 69, 1, 50001, 11001), APPLIED, ESTABLISHED, -1, id);
    wait_quiet();
    check_counters();
  endtask

  // Handshake with chosen scales, then the receiver's ACK that opens its window.
  task automatic open_scaled(input key_t key, input int scale0, input int scale1);
    int id;
    step(0, make_update(key, 0, 0, syn_flags(scale0, 0), 1000, 0, 1000), CREATED, SYN_SENT, 0, id);
    step(2, make_update(key, 1, 1, syn_flags(scale1, 1), 50000, 1001, 1000), APPLIED, SYN_RECV, 0, id);
    step(0, make_update(key, 2, 0, ACK, 1001, 50001, 1000), APPLIED, ESTABLISHED, 0, id);
    step(2, make_update(key, 3, 1, ACK, 50001, 1001, 200), APPLIED, ESTABLISHED, 0, id);
  endtask

  // TEST: WINDOW EDGES
  // The window that a segment from direction d must fall in, read from the
  // model's flow: the other direction's edge and its scaled largest window.
  function automatic void model_window(input key_t key, input int d, output logic [31:0] edge_other,
                                       output logic [31:0] limit, output logic [31:0] edge_own, output int shift_own);
    logic [31:0] hash = traffic.sb.hash(key);
    int set = int'(hash[7:0]);
    int w = traffic.sb.tables[0].find(set, key);
    flow_way f = traffic.sb.tables[0].ways[set][w < 0 ? 0 : w];
    if (w < 0)
      traffic.fail("window probe on a flow that the model does not hold");
    edge_other = f.edge_[1 - d];
    limit = 32'(longint'(f.maxwin[1 - d]) << f.shift(1 - d));
    edge_own = f.edge_[d];
    shift_own = f.shift(d);
  endfunction

  // A segment from d at distance gap below the other direction's edge. Its
  // ACK moves its own edge by a small step, forward or back.
  task automatic window_probe(input key_t key, inout int arrival, input int d, input logic [31:0] gap,
                              input logic [7:0] flags, input int state);
    logic [31:0] edge_other;
    logic [31:0] limit;
    logic [31:0] edge_own;
    int shift_own;
    int id;
    int window = $urandom_range(65535, 1);
    int step_size = $urandom_range(4000, 0) - 2000;
    logic [31:0] ack;
    model_window(key, d, edge_other, limit, edge_own, shift_own);
    if (flags[1])
      shift_own = 0;
    ack = edge_own - 32'(longint'(window) << shift_own) + 32'(step_size);
    step(d, make_update(key, arrival, d[0], flags, edge_other - gap, ack, window), gap <= limit ? APPLIED : OUT_OF_WINDOW,
         state, 0, id);
    arrival++;
  endtask

  task automatic window_edges(input key_t key, inout int arrival, input int state);
    logic [31:0] edge_other;
    logic [31:0] limit;
    logic [31:0] edge_own;
    int shift_own;
    for (int d = 0; d < 2; d++) begin
      model_window(key, d, edge_other, limit, edge_own, shift_own);
      window_probe(key, arrival, d, limit + 32'd1, ACK, state);
      window_probe(key, arrival, d, limit, ACK | PSH, state);
      window_probe(key, arrival, d, 32'hFFFF_FFFF, ACK, state);
      window_probe(key, arrival, d, 32'd0, ACK, state);
      model_window(key, d, edge_other, limit, edge_own, shift_own);
      window_probe(key, arrival, d, 32'($urandom_range(32'(limit), 0)), ACK, state);
      window_probe(key, arrival, d, limit + 32'($urandom_range(32'hFFFF_FFFE - limit, 1)), ACK, state);
      window_probe(key, arrival, d, limit, syn_flags(NO_SCALE, 1), state);
    end
  endtask

  task automatic segment(input key_t key, inout int arrival, input int d, input logic [7:0] flags, input logic [31:0] seq,
                         input logic [31:0] ack, input int outcome, input int state);
    int id;
    step(d, make_update(key, arrival, d[0], flags, seq, ack, 100), outcome, state, 0, id);
    arrival++;
  endtask

  task automatic test_window();
    int scales[7][2] = '{'{NO_SCALE, NO_SCALE}, '{0, 0}, '{7, 3}, '{14, 1}, '{2, NO_SCALE}, '{5, 9}, '{0, 14}};
    int windows[7] = '{1000, 65535, 1, 30000, 512, 4095, 1023};
    foreach (scales[i]) begin
      key_t k = key_in(70 + i);
      logic [31:0] isn0 = $urandom();
      logic [31:0] isn1 = $urandom();
      int arrival = 3;
      int id;
      step(0, make_update(k, 0, 0, syn_flags(scales[i][0], 0), isn0, 0, $urandom_range(65535, 1)), CREATED, SYN_SENT, 0,
           id);
      step(1, make_update(k, 1, 1, syn_flags(scales[i][1], 1), isn1, isn0 + 1, windows[i]), APPLIED, SYN_RECV, 0, id);
      step(0, make_update(k, 2, 0, ACK, isn0 + 1, isn1 + 1, $urandom_range(65535, 1)), APPLIED, ESTABLISHED, 0, id);
      window_edges(k, arrival, ESTABLISHED);

      // A FIN beyond the window is ignored, one inside it is applied, and the
      // closing states keep checking the window
      begin
        logic [31:0] edge_other;
        logic [31:0] limit;
        logic [31:0] edge_own;
        int shift_own;
        model_window(k, 0, edge_other, limit, edge_own, shift_own);
        segment(k, arrival, 0, ACK | FIN, edge_other - limit - 1, edge_own, OUT_OF_WINDOW, ESTABLISHED);
        segment(k, arrival, 0, ACK | FIN, edge_other, edge_own, APPLIED, FIN_WAIT_0);
        window_edges(k, arrival, FIN_WAIT_0);
        model_window(k, 1, edge_other, limit, edge_own, shift_own);
        segment(k, arrival, 1, ACK | FIN, edge_other + 1, edge_own, OUT_OF_WINDOW, FIN_WAIT_0);
        segment(k, arrival, 1, ACK | FIN, edge_other - limit, edge_own, APPLIED, CLOSING);
        model_window(k, 0, edge_other, limit, edge_own, shift_own);
        segment(k, arrival, 0, ACK, edge_other - limit - 1, edge_own, OUT_OF_WINDOW, CLOSING);
        segment(k, arrival, 0, ACK, edge_other - limit, edge_own, APPLIED, CLOSED);
        segment(k, arrival, 1, ACK, 0, 0, NO_FLOW, CLOSED);
      end
    end
    wait_quiet();
    check_counters();
  endtask

  task automatic test_random();
    credit_delay_max = 12;
    traffic.run_random(2500, 5, 7, 6, 12);
    wait_quiet();
    check_idle_credits();
    check_counters();
  endtask

  // Exactly two verdicts of each engine pass while its credits are held.
  // Each update is a stale arrival 0 of a flow that a reset has closed,
  // which changes nothing.
  task automatic check_idle_credits();
    int ids[$];
    for (int e = 0; e < 8; e++) begin
      int set = 240 + e;
      key_t key;
      int first;
      int id;

      // The random traffic may have filled the set
      while (traffic.sb.tables[0].free_way(set) < 0)
        set = (set + 8) % SETS;
      key = key_in(set);
      step(e, syn(key, 0), CREATED, SYN_SENT, 0, id);
      step(e, make_update(key, 1, 0, RST, 2, 0, 0), APPLIED, CLOSED, 0, id);
      wait (vrd_credits[e] == VRD_CREDITS);
      credit_hold[e] = 1;
      traffic.wait_taken(post(e, ack(key, 0)), first);
      for (int i = 1; i < 3; i++)
        void'(post(e, ack(key, 0)));
      wait_cycles(60);
      if (traffic.sb.records[first].done + traffic.sb.records[first + 1].done + traffic.sb.records[first + 2].done != 2)
        traffic.fail($sformatf("engine %0d: %0d verdicts passed on two credits", e,
                       traffic.sb.records[first].done + traffic.sb.records[first + 1].done + traffic.sb.records[first + 2].done));
      credit_hold[e] = 0;
      wait_quiet();
    end
  endtask

  // TEST: D1, PARKED UPDATES BEYOND THE VERDICT CREDITS
  task automatic test_credits();
    key_t x = key_in(33);
    key_t y = key_in(34);
    int   parked[$];
    int   id;
    int   other;
    open_flow(x, 6, 2, 100, 200);
    open_flow(y, 0, 1, 300, 400);

    // Engine 2 parks five updates on two credits before engine 6 sends the predecessor
    credit_hold[2] = 1;
    for (int a = 4; a < 9; a++) begin
      send(2, data_update(x, a, 1, 201, 101), id);
      parked.push_back(id);
    end
    wait_cycles(40);
    foreach (parked[i])
      traffic.expect_open(parked[i]);

    // Other engines go on meanwhile
    for (int a = 3; a < 12; a++) begin
      send(a % 2, data_update(y, a, a % 2, a % 2 ? 32'd401 : 32'd301, a % 2 ? 32'd301 : 32'd401), id);
    end
    traffic.wait_done(id);
    step(6, data_update(x, 3, 0, 101, 201), APPLIED, ESTABLISHED, 0, id);
    wait_cycles(60);
    if (traffic.sb.records[parked[0]].done + traffic.sb.records[parked[1]].done + traffic.sb.records[parked[2]].done != 2)
      traffic.fail("engine 2 did not get exactly two drained verdicts on its two credits");
    credit_hold[2] = 0;
    foreach (parked[i]) begin
      traffic.wait_done(parked[i]);
      traffic.expect_got(parked[i], APPLIED, ESTABLISHED, 1);
    end

    // Traffic from another engine while engine 2 still waits
    credit_hold[2] = 1;
    for (int a = 9; a < 12; a++)
      void'(post(2, data_update(x, a, 1, 201, 101)));
    send(5, data_update(y, 12, 0, 301, 401), other);
    traffic.wait_done(other);
    credit_hold[2] = 0;
    wait_quiet();
    case_park_returns_verdict_slot();
    case_drain_buffer_three_releases();
    case_eviction_during_drain();
    wait_quiet();
    case_drain_buffer_full();
    case_expiry_beside_waiting_drains();
    wait_quiet();
    check_idle_credits();
    check_counters();
  endtask

  // TEST: PARKING ENTRIES, FREE WAYS, PROVISIONAL FLOWS AND EVICTION
  task automatic test_table();
    int id;
    int first;
    int second;
    int provisional;
    int duplicate;
    int ids[$];
    key_t full[$];
    key_t g = key_in(20);
    key_t h = key_in(24);
    key_t p = key_in(25);

    // D11: set 5, way 0 at 1010 and way 1 at 946 both park
    begin
      key_t w0 = key_in(5);
      key_t w1 = key_in(5);
      open_flow(w0, 0, 1, 1, 1);
      open_flow(w1, 2, 3, 1, 1);
      for (int a = 3; a < 1009; a++) begin
        void'(post(0, data_update(w0, a, 0, 2, 2)));
        if (a < 945)
          void'(post(2, data_update(w1, a, 0, 2, 2)));
      end
      wait_quiet();
      send(1, data_update(w0, 1010, 1, 2, 2), first);
      send(3, data_update(w1, 946, 1, 2, 2), second);
      wait_cycles(40);
      traffic.expect_open(first);
      traffic.expect_open(second);
      send(0, data_update(w0, 1009, 0, 2, 2), id);
      send(2, data_update(w1, 945, 0, 2, 2), id);
      traffic.wait_done(first);
      traffic.wait_done(second);
      traffic.expect_got(first, APPLIED, ESTABLISHED, 1);
      traffic.expect_got(second, APPLIED, ESTABLISHED, 1);
    end

    // Closing frees a way: a fifth connection after one of four closes
    for (int i = 0; i < 5; i++)
      full.push_back(key_in(9));
    for (int i = 0; i < 4; i++)
      open_flow(full[i], i, 7 - i, 10, 20);
    step(4, make_update(full[4], 0, 0, syn_flags(NO_SCALE, 0), 5, 0, 100), TABLE_FULL, NONE, 0, id);
    step(1, make_update(full[1], 3, 0, RST, 11, 0, 0), APPLIED, CLOSED, 0, id);
    step(1, data_update(full[1], 4, 0, 11, 21), NO_FLOW, CLOSED, 0, id);
    full[4] = key_in(9);
    step(4, make_update(full[4], 0, 0, syn_flags(NO_SCALE, 0), 5, 0, 100), CREATED, SYN_SENT, 0, id);
    step(1, data_update(full[1], 5, 0, 11, 21), TABLE_FULL, NONE, 0, id);

    // Eviction of a silent flow through the ring frees its way (way 2)
    evict(9, 2);
    wait_cycles(10);
    step(2, data_update(full[2], 3, 0, 11, 21), NO_FLOW, CLOSED, 0, id);
    step(5, make_update(key_in(9), 0, 0, syn_flags(NO_SCALE, 0), 5, 0, 100), CREATED, SYN_SENT, 0, id);
    step(2, data_update(full[2], 4, 0, 11, 21), TABLE_FULL, NONE, 0, id);

    // Arrivals 2 and 1 overtake the SYN: a provisional flow, drained behind
    // it. Arrival 2 comes first because the provisional flow starts 63
    // arrival numbers before its first update, so 1 parks as well.
    begin
      key_t q = key_in(12);
      key_t r = key_in(13);
      int last;
      send(3, make_update(q, 2, 0, ACK, 51, 901, 5000), second);
      send(2, make_update(q, 1, 1, syn_flags(NO_SCALE, 1), 900, 51, 5000), first);
      wait_cycles(40);
      traffic.expect_open(first);
      traffic.expect_open(second);
      step(3, make_update(q, 0, 0, syn_flags(NO_SCALE, 0), 50, 0, 5000), CREATED, SYN_SENT, 0, id);
      traffic.wait_done(first);
      traffic.wait_done(second);
      traffic.expect_got(first, APPLIED, SYN_RECV, 1);
      traffic.expect_got(second, APPLIED, ESTABLISHED, 1);

      // ... and drained as no flow when arrival N is not a SYN. Arrival 63
      // comes first and puts N at 0, so 1 and 2 drain behind 0, and 63
      // behind 3 to 62.
      send(4, data_update(r, 63, 1, 900, 51), last);
      send(2, data_update(r, 1, 1, 900, 51), first);
      send(3, data_update(r, 2, 0, 51, 901), second);
      wait_cycles(40);
      traffic.expect_open(first);
      step(3, data_update(r, 0, 0, 50, 900), NO_FLOW, NONE, 0, id);
      traffic.wait_done(first);
      traffic.wait_done(second);
      traffic.expect_got(first, NO_FLOW, NONE, 1);
      traffic.expect_got(second, NO_FLOW, NONE, 1);
      traffic.expect_open(last);
      for (int a = 3; a < 63; a++)
        void'(post(3, data_update(r, a, 0, 51, 901)));
      traffic.wait_done(last);
      traffic.expect_got(last, NO_FLOW, NONE, 1);
    end

    // Parking entries shared between sets: set 20 way 0 arrival 6 holds
    // entry 26, which set 25 way 0 arrival 1 and set 24 way 0 arrival 66 need.
    open_flow(g, 0, 1, 1, 1);
    open_flow(h, 2, 3, 1, 1);
    send(0, data_update(g, 6, 0, 2, 2), first);
    wait_cycles(30);
    send(4, make_update(p, 1, 1, syn_flags(NO_SCALE, 1), 900, 51, 5000), provisional);
    send(2, data_update(h, 66, 0, 2, 2), second);
    traffic.wait_retry(provisional);
    traffic.wait_retry(second);
    step(3, data_update(h, 67, 0, 2, 2), RETRY, ESTABLISHED, 0, id);

    // The bitmap bit is already set: a second copy from another engine
    // breaks the engine's rule on purpose to reach this retry.
    send(5, data_update(g, 6, 0, 2, 2), duplicate);
    traffic.wait_retry(duplicate);
    for (int a = 3; a < 6; a++)
      send(1, data_update(g, a, 1, 2, 2), id);
    traffic.wait_done(first);
    traffic.expect_got(first, APPLIED, ESTABLISHED, 1);
    step(5, data_update(g, 6, 0, 2, 2), STALE, ESTABLISHED, 0, id);

    // The retried provisional update parks once the entry is free
    wait_cycles(60);
    traffic.expect_open(provisional);
    step(4, make_update(p, 0, 0, syn_flags(NO_SCALE, 0), 50, 0, 5000), CREATED, SYN_SENT, 0, id);
    traffic.wait_done(provisional);
    traffic.expect_got(provisional, APPLIED, SYN_RECV, 1);

    // Eviction drains the flow's parked updates as no flow
    wait_cycles(60);
    traffic.expect_open(second);
    send(2, data_update(h, 65, 0, 2, 2), id);
    wait_cycles(30);
    evict(24, 0);
    traffic.wait_done(second);
    traffic.wait_done(id);
    traffic.expect_got(second, NO_FLOW, CLOSED, 1);
    traffic.expect_got(id, NO_FLOW, CLOSED, 1);
    case_creation_forwarding();
    case_drain_keeps_way();
    case_eviction_with_parked_syn();
    case_stranded_provisional_flow();
    case_bitmap_written_on_allocation();
    wait_quiet();
    check_counters();
  endtask


  // CASES FROM THE PROTOCOL MODELS
  function automatic update_t syn(input key_t key, input int arrival);
    return make_update(key, arrival, 0, syn_flags(NO_SCALE, 0), 1, 0, 30000);
  endfunction

  function automatic update_t ack(input key_t key, input int arrival);
    return make_update(key, arrival, 0, ACK, 2, 2, 30000);
  endfunction

  // Sends the updates back to back and waits for their verdicts.
  task automatic burst(input int engines[$], input update_t updates[$], output int ids[$]);
    int tickets[$];
    ids.delete();
    foreach (updates[i])
      tickets.push_back(post(engines[i], updates[i]));
    foreach (tickets[i]) begin
      int id;
      traffic.wait_taken(tickets[i], id);
      ids.push_back(id);
    end
  endtask

  task automatic expect_all(input int ids[$], input int outcomes[$], input int states[$], input int drained[$]);
    foreach (ids[i]) begin
      traffic.wait_done(ids[i]);
      traffic.expect_got(ids[i], outcomes[i], states[i], drained[i]);
    end
  endtask

  // Updates close behind a creation or a provisional flow see its way.
  task automatic case_creation_forwarding();
    int set = 140;
    key_t a = key_in(set);
    key_t b = key_in(set);
    key_t c = key_in(set);
    key_t d = key_in(set);
    key_t e = key_in(set);
    key_t z = key_in(set + 1);
    int ids[$];
    int first;
    int id;
    burst('{1, 0, 0}, '{ack(a, 1), syn(z, 0), syn(b, 0)}, ids);
    first = ids[0];
    expect_all(ids[1:2], '{CREATED, CREATED}, '{SYN_SENT, SYN_SENT}, '{0, 0});
    traffic.expect_open(first);
    step(0, syn(a, 0), CREATED, SYN_SENT, 0, id);
    traffic.wait_done(first);
    traffic.expect_got(first, APPLIED, SYN_SENT, 1);
    burst('{0, 0, 0, 0, 0}, '{syn(c, 0), ack(c, 1), syn(d, 0), ack(z, 1), syn(e, 0)}, ids);
    expect_all(ids, '{CREATED, APPLIED, CREATED, APPLIED, TABLE_FULL}, '{SYN_SENT, SYN_SENT, SYN_SENT, SYN_SENT, NONE},
               '{0, 0, 0, 0, 0});
  endtask

  // A drained update keeps its way until it is admitted again.
  task automatic case_drain_keeps_way();
    int set = 150;
    key_t a = key_in(set);
    key_t b = key_in(set);
    key_t c = key_in(set);
    key_t d = key_in(set);
    key_t e = key_in(set);
    key_t f = key_in(set);
    int ids[$];
    int parked;
    int id;
    step(0, syn(b, 0), CREATED, SYN_SENT, 0, id);
    step(0, syn(d, 0), CREATED, SYN_SENT, 0, id);
    step(0, syn(e, 0), CREATED, SYN_SENT, 0, id);
    step(0, syn(a, 0), CREATED, SYN_SENT, 0, id);
    send(1, ack(a, 2), parked);
    wait_cycles(30);
    burst('{0, 2}, '{make_update(a, 1, 0, RST, 2, 0, 0), syn(c, 0)}, ids);
    expect_all(ids, '{APPLIED, TABLE_FULL}, '{CLOSED, NONE}, '{0, 0});
    traffic.wait_done(parked);
    traffic.expect_got(parked, NO_FLOW, CLOSED, 1);
    step(2, syn(f, 0), CREATED, SYN_SENT, 0, id);
  endtask

  // After an eviction, the parked updates are applied to the closed flow by the rows.
  task automatic case_eviction_with_parked_syn();
    int set = 160;
    key_t a = key_in(set);
    int parked;
    int id;
    step(0, syn(a, 0), CREATED, SYN_SENT, 0, id);
    send(1, syn(a, 2), parked);
    wait_cycles(30);
    traffic.expect_open(parked);
    evict(set, 0);
    traffic.wait_done(parked);
    traffic.expect_got(parked, CREATED, SYN_SENT, 1);
    step(0, ack(a, 1), STALE, SYN_SENT, 0, id);
  endtask

  // A provisional flow whose earlier arrivals never come is reclaimed by an
  // eviction.
  task automatic case_stranded_provisional_flow();
    int set = 170;
    key_t k = key_in(set);
    int parked;
    int id;
    send(0, ack(k, 0), parked);
    wait_cycles(60);
    traffic.expect_open(parked);
    evict(set, 0);
    traffic.wait_done(parked);
    traffic.expect_got(parked, NO_FLOW, CLOSED, 1);
    step(0, ack(k, 1), NO_FLOW, CLOSED, 0, id);
  endtask

  // A way taken for a new or provisional flow gets a whole new bitmap; the
  // run fills the bitmap macros with ones at power-up.
  task automatic case_bitmap_written_on_allocation();
    int set = 180;
    key_t a = key_in(set);
    key_t b = key_in(set);
    key_t c = key_in(set);
    key_t d = key_in(set);
    key_t e = key_in(set);
    int parked;
    int id;
    step(0, syn(a, 0), CREATED, SYN_SENT, 0, id);
    step(0, ack(a, 1), APPLIED, SYN_SENT, 0, id);
    step(0, syn(b, 0), CREATED, SYN_SENT, 0, id);
    step(0, syn(c, 0), CREATED, SYN_SENT, 0, id);
    step(0, syn(d, 0), CREATED, SYN_SENT, 0, id);
    step(0, make_update(a, 2, 0, RST, 2, 0, 0), APPLIED, CLOSED, 0, id);
    step(0, syn(e, 0), CREATED, SYN_SENT, 0, id);
    send(0, ack(e, 3), parked);
    step(0, ack(e, 1), APPLIED, SYN_SENT, 0, id);
    step(0, ack(e, 2), APPLIED, SYN_SENT, 0, id);
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, SYN_SENT, 1);
  endtask

  // One engine parks more updates than it holds merge credits.
  task automatic case_park_returns_verdict_slot();
    key_t a = key_in(190);
    int ids[$];
    int id;
    step(6, syn(a, 0), CREATED, SYN_SENT, 0, id);
    burst('{2, 2, 2}, '{ack(a, 2), ack(a, 3), ack(a, 4)}, ids);
    step(6, ack(a, 1), APPLIED, SYN_SENT, 0, id);
    expect_all(ids, '{APPLIED, APPLIED, APPLIED}, '{SYN_SENT, SYN_SENT, SYN_SENT}, '{1, 1, 1});
    step(2, ack(a, 5), APPLIED, SYN_SENT, 0, id);
  endtask

  // Uses up both merge credits of engine 1 and keeps them.
  task automatic hold_engine_one();
    int id;
    wait (vrd_credits[1] == VRD_CREDITS);
    credit_hold[1] = 1;
    step(1, syn(key_in(200 - holds), 0), CREATED, SYN_SENT, 0, id);
    step(1, syn(key_in(199 - holds), 0), CREATED, SYN_SENT, 0, id);
    holds += 2;
  endtask

  // Three drains wait together while their engine has no merge credit.
  task automatic case_drain_buffer_three_releases();
    key_t a = key_in(210);
    key_t b = key_in(211);
    key_t c = key_in(212);
    int parked[$];
    int ids[$];
    int id;
    step(0, syn(a, 0), CREATED, SYN_SENT, 0, id);
    step(0, syn(b, 0), CREATED, SYN_SENT, 0, id);
    step(0, syn(c, 0), CREATED, SYN_SENT, 0, id);
    burst('{1, 1, 1}, '{ack(a, 2), ack(b, 2), ack(c, 2)}, parked);
    hold_engine_one();
    burst('{0, 3, 4}, '{ack(a, 1), ack(b, 1), ack(c, 1)}, ids);
    expect_all(ids, '{APPLIED, APPLIED, APPLIED}, '{SYN_SENT, SYN_SENT, SYN_SENT}, '{0, 0, 0});
    wait_cycles(40);
    foreach (parked[i])
      traffic.expect_open(parked[i]);
    credit_hold[1] = 0;
    expect_all(parked, '{APPLIED, APPLIED, APPLIED}, '{SYN_SENT, SYN_SENT, SYN_SENT}, '{1, 1, 1});
  endtask

  // Four releases back to back while their drains' engine has no merge
  // credit: three drains fill the buffer, and the fourth release waits in the
  // input queue for room. An eviction written meanwhile waits too, a second
  // one is refused, and the first then closes its flow without moving N.
  task automatic case_drain_buffer_full();
    key_t flows[4];
    key_t silent = key_in(218);
    key_t other = key_in(219);
    bit other_evicted = 0;
    frame_t reply;
    int parked[$];
    int ids[$];
    int id;
    foreach (flows[i]) begin
      flows[i] = key_in(214 + i);
      step(0, syn(flows[i], 0), CREATED, SYN_SENT, 0, id);
    end
    open_flow(silent, 2, 3, 1, 1);
    open_flow(other, 2, 3, 1, 1);
    burst('{1, 1, 1, 1}, '{ack(flows[0], 2), ack(flows[1], 2), ack(flows[2], 2), ack(flows[3], 2)}, parked);
    hold_engine_one();
    burst('{0, 3, 4, 5}, '{ack(flows[0], 1), ack(flows[1], 1), ack(flows[2], 1), ack(flows[3], 1)}, ids);
    wait_cycles(60);

    // The second write is refused while the first eviction is pending; if
    // the first was already taken, the second is applied as well.
    evict(218, 0);
    ring.access(node, OP_WRITE, PART_EVICT, 32'd219, reply);
    if (reply.op == OP_RESPONSE && reply.data == 32'd219) begin
      $display("note: the first eviction was taken before the second write");
      traffic.sb.evict(0, 219, 0);
      evictions++;
      other_evicted = 1;
    end else if (reply.op != OP_ERROR || reply.data != ERR_REFUSED) begin
      traffic.fail($sformatf("second eviction write: %012h", reply));
    end
    wait_cycles(40);
    foreach (parked[i])
      traffic.expect_open(parked[i]);
    credit_hold[1] = 0;
    expect_all(ids, '{APPLIED, APPLIED, APPLIED, APPLIED}, '{SYN_SENT, SYN_SENT, SYN_SENT, SYN_SENT}, '{0, 0, 0, 0});
    expect_all(parked, '{APPLIED, APPLIED, APPLIED, APPLIED}, '{SYN_SENT, SYN_SENT, SYN_SENT, SYN_SENT}, '{1, 1, 1, 1});
    step(2, data_update(silent, 3, 0, 2, 2), NO_FLOW, CLOSED, 0, id);
    if (other_evicted)
      step(2, data_update(other, 3, 0, 2, 2), NO_FLOW, CLOSED, 0, id);
    else
      step(2, data_update(other, 3, 0, 2, 2), APPLIED, ESTABLISHED, 0, id);
  endtask

  // An expiry that comes while two drains wait for their engine's merge
  // credit takes the last drain-buffer entry, and is answered as an expiry.
  task automatic case_expiry_beside_waiting_drains();
    key_t a = key_in(226);
    key_t b = key_in(227);
    key_t k = key_in(228);
    int parked[$];
    int ids[$];
    int stranded;
    int id;
    step(0, syn(a, 0), CREATED, SYN_SENT, 0, id);
    step(0, syn(b, 0), CREATED, SYN_SENT, 0, id);
    burst('{1, 1}, '{ack(a, 2), ack(b, 2)}, parked);
    hold_engine_one();
    burst('{0, 3}, '{ack(a, 1), ack(b, 1)}, ids);
    expect_all(ids, '{APPLIED, APPLIED}, '{SYN_SENT, SYN_SENT}, '{0, 0});
    write_reg(PART_TIMEOUT, 32'd256);
    traffic.sb.timeout_cycles = 256;
    send(2, ack(k, 1), stranded);
    traffic.wait_done(stranded, 800);
    traffic.expect_got(stranded, NO_FLOW, NONE, 1);
    foreach (parked[i])
      traffic.expect_open(parked[i]);
    credit_hold[1] = 0;
    expect_all(parked, '{APPLIED, APPLIED}, '{SYN_SENT, SYN_SENT}, '{1, 1});
    write_reg(PART_TIMEOUT, 32'd65536);
    traffic.sb.timeout_cycles = 65536;
  endtask

  // An eviction that arrives while a drained update waits for admission leaves N alone.
  task automatic case_eviction_during_drain();
    int set = 220;
    key_t a = key_in(set);
    int parked[$];
    int id;

    // Arrival 2 first, so that both park in the provisional flow
    burst('{1, 1}, '{ack(a, 2), ack(a, 1)}, parked);
    hold_engine_one();
    step(0, syn(a, 0), CREATED, SYN_SENT, 0, id);
    evict(set, 0);
    wait_cycles(20);
    credit_hold[1] = 0;
    expect_all(parked, '{NO_FLOW, NO_FLOW}, '{CLOSED, CLOSED}, '{1, 1});
  endtask

  // BIST start is refused while a drained update waits for admission.
  task automatic case_bist_start_with_pending_drain();
    key_t a = key_in(230);
    int parked;
    int id;
    send(1, ack(a, 1), parked);
    hold_engine_one();
    step(0, syn(a, 0), CREATED, SYN_SENT, 0, id);
    expect_error(OP_WRITE, PART_CTRL, 32'h1, ERR_REFUSED);
    credit_hold[1] = 0;
    traffic.wait_done(parked);
    traffic.expect_got(parked, APPLIED, SYN_SENT, 1);
  endtask

  // The model evicts when the frame is sent: the partition acts on it long
  // before the response comes back.
  task automatic evict(input int set, input int way);
    traffic.sb.evict(0, set, way);
    write_reg(PART_EVICT, 32'(set) | 32'(way) << 8);
    evictions++;
  endtask

  // The timer answers parked updates that nothing releases.
  task automatic case_timeout();
    key_t k = key_in(235);
    key_t f = key_in(236);
    int stranded;
    int hole;
    expect_reg(PART_TIMEOUT, 32'd65536);
    expect_error(OP_WRITE, PART_TIMEOUT, 32'd255, ERR_REFUSED);
    expect_error(OP_WRITE, PART_TIMEOUT, 32'h0100_0000, ERR_REFUSED);
    write_reg(PART_TIMEOUT, 32'd256);
    expect_reg(PART_TIMEOUT, 32'd256);
    traffic.sb.timeout_cycles = 256;
    send(0, ack(k, 1), stranded);
    open_flow(f, 2, 3, 1, 1);
    send(3, data_update(f, 5, 1, 2, 2), hole);
    wait_cycles(200);
    traffic.expect_open(stranded);
    traffic.expect_open(hole);
    traffic.wait_done(stranded, 700);
    traffic.wait_done(hole, 700);
    traffic.expect_got(stranded, NO_FLOW, NONE, 1);
    traffic.expect_got(hole, RETRY, ESTABLISHED, 1);
    write_reg(PART_TIMEOUT, 32'd65536);
    traffic.sb.timeout_cycles = 65536;
  endtask

  task automatic ring_flood(input int node, input logic [31:0] id_value);
    logic [9:0] addresses[12] = '{10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h010, 10'h011, 10'h012, 10'h013,
                                  10'h014, 10'h015, 10'h016};
    ring.flood(node, addresses, id_value);
  endtask

  // TEST: RING NODE
  task automatic test_ring();
    frame_t requests[$];
    frame_t replies[$];
    bit ok;

    expect_reg(PART_ID, PART_ID_BASE + 32'(part_id));
    expect_error(OP_READ, 10'h3FF, '0, ERR_ADDRESS);
    expect_error(OP_WRITE, PART_ID, 32'h1, ERR_ADDRESS);
    expect_error(OP_WRITE, PART_STATUS, 32'h1, ERR_ADDRESS);
    expect_error(OP_WRITE, PART_COUNTERS, 32'h1, ERR_ADDRESS);

    // Frames for other nodes, and replies, pass unchanged
    ring.loop_back({4'(node + 1), OP_READ, PART_ID, 32'h0}, ok);
    if (!ok)
      traffic.fail("a frame for another node did not pass");
    ring.loop_back({4'(node), OP_RESPONSE, PART_ID, 32'h1234}, ok);
    if (!ok)
      traffic.fail("a response frame did not pass");
    ring.loop_back({4'(node), OP_ERROR, PART_STATUS, 32'h2}, ok);
    if (!ok)
      traffic.fail("an error frame did not pass");

    // Back-to-back requests to this node, in four and eight ring cycles
    traffic.background(600, 4, 12);
    for (int i = 0; i < 4; i++)
      requests.push_back({4'(node), OP_WRITE, PART_CTRL, 32'h2});
    ring.burst(requests, replies);
    foreach (replies[i])
      if (replies[i].op != OP_RESPONSE || replies[i].data != 32'h2)
        traffic.fail($sformatf("back-to-back write %0d: reply %012h", i, replies[i]));
    ring_flood(node, PART_ID_BASE + 32'(part_id));
    wait (traffic.background_done);
    wait_quiet();
    check_counters();
    expect_reg(PART_ID, PART_ID_BASE + 32'(part_id));
    expect_reg(PART_STATUS, 32'h1, 32'h3_FFFF);

    // A read of a write-only register returns 0
    expect_reg(PART_CTRL, 32'h0);
    expect_reg(PART_EVICT, 32'h0);
    case_timeout();
    wait_quiet();
    check_counters();
  endtask

  // TEST: EACH RESET ALONE, IN MID-TRAFFIC
  task automatic test_resets();
    key_t k = key_in(40);
    int id;
    int parked;
    frame_t reply;

    // Core reset with traffic and a parked update in flight; the ring
    // answers code 1 meanwhile.
    write_reg(PART_TIMEOUT, 32'd300);
    open_flow(k, 0, 1, 1, 1);
    send(0, data_update(k, 5, 0, 2, 2), parked);
    traffic.background(400, 4, 12);
    wait_cycles(300);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    traffic.stop_background();
    traffic.sb.reset();
    traffic.flush();
    ring.access(node, OP_READ, PART_ID, '0, reply);
    if (reply.op != OP_ERROR || reply.data != ERR_RESET)
      traffic.fail($sformatf("ring read during core reset: %012h", reply));
    @(negedge core_clk);
    core_rst_n = 1'b1;

    expect_reg(PART_TIMEOUT, 32'd65536);

    // First access: an update in the cycle after the first credit
    void'(post(3, make_update(k, 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 30000)));
    wait_sweep();
    wait_quiet();
    if (first_send_cycle != first_credit_cycle)
      traffic.fail($sformatf("first update went out in cycle %0d, first credit came in cycle %0d", first_send_cycle,
                     first_credit_cycle));
    check_counters();

    // The re-created flow in the same way sees no trace of the old bitmap
    step(1, make_update(k, 1, 1, syn_flags(NO_SCALE, 1), 1, 2, 30000), APPLIED, SYN_RECV, 0, id);
    for (int a = 2; a < 9; a++)
      step(0, data_update(k, a, 0, 2, 2), APPLIED, ESTABLISHED, 0, id);

    // Ring reset alone in mid-traffic and mid-burst
    traffic.background(600, 4, 12);
    wait_cycles(200);
    for (int i = 0; i < 4; i++)
      ring.to_send.push_back({4'(node), OP_READ, PART_STATUS, 32'h0});
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset(5);
    ring.access(node, OP_READ, PART_ID, '0, reply);
    if (reply.op != OP_RESPONSE || reply.data != PART_ID_BASE + 32'(part_id))
      traffic.fail($sformatf("first ring frame after ring reset: %012h", reply));
    repeat (20) @(posedge ring_clk);
    if (ring.received.size() != 0)
      traffic.fail($sformatf("%0d ring frames came back from before the ring reset", ring.received.size()));
    wait (traffic.background_done);
    wait_quiet();
    check_counters();
  endtask

  // TEST: MEMORY BIST
  task automatic test_bist();
    key_t x = key_in(60);
    int parked[$];
    int id;
    logic [13:0] expect_mask = stuck_macro_mask();

    // Refused during the sweep, once the node has seen the core reset end
    core_reset(6);
    repeat (4) @(posedge ring_clk);
    expect_error(OP_WRITE, PART_CTRL, 32'h1, ERR_REFUSED);
    wait_sweep();

    // Refused while the verdict queue holds an update
    open_flow(x, 0, 1, 1, 1);
    credit_hold[0] = 1;
    for (int a = 3; a < 7; a++)
      void'(post(0, data_update(x, a, 0, 2, 2)));
    wait_cycles(60);
    expect_error(OP_WRITE, PART_CTRL, 32'h1, ERR_REFUSED);
    credit_hold[0] = 0;
    wait_quiet();

    case_bist_start_with_pending_drain();
    wait_quiet();

    // Parked updates are answered with retry, then the march runs. The
    // last one holds entry 255, the end of the flush scan.
    for (int a = 9; a < 12; a++) begin
      send(1, data_update(x, a, 1, 2, 2), id);
      parked.push_back(id);
    end
    if (expect_mask == 0) begin
      key_t last = key_in(250);
      open_flow(last, 2, 3, 1, 1);
      send(3, data_update(last, 5, 1, 2, 2), id);
      parked.push_back(id);
    end
    wait_quiet(parked.size());
    run_bist(expect_mask, parked);

    // The table and the parking entries are empty again, and traffic
    // resumes: arrival 9 of the new flow parks in the entry that the old
    // flow's arrival 9 held before BIST
    if (expect_mask == 0) begin
      step(0, make_update(x, 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 30000), CREATED, SYN_SENT, 0, id);
      send(1, data_update(x, 9, 1, 2, 2), id);
      wait_cycles(40);
      traffic.expect_open(id);
      for (int a = 1; a < 9; a++)
        void'(post(0, data_update(x, a, 0, 2, 2)));
      traffic.wait_done(id);
      traffic.expect_got(id, APPLIED, SYN_SENT, 1);
      traffic.run_random(300, 3, 5, 4, 12);
      wait_quiet();
    end

    // A second march takes as long as the first
    parked.delete();
    run_bist(expect_mask, parked);
    if (expect_mask == 0) begin
      step(0, make_update(x, 0, 0, syn_flags(NO_SCALE, 0), 1, 0, 30000), CREATED, SYN_SENT, 0, id);
      check_counters(1);
    end
  endtask

  // Starts BIST and waits for done. March C- makes ten operations on each of
  // the 256 words, one a cycle on a single-port macro, so done cannot come
  // before 2,560 cycles.
  task automatic run_bist(input logic [13:0] expect_mask, input int parked[$]);
    logic [31:0] status;
    longint start;
    longint done_at;
    do begin
      ring.read_reg(node, PART_STATUS, status);
    end while (!status[0]);
    start = traffic.cycle;
    traffic.sb.bist(0);
    write_reg(PART_CTRL, 32'h1);
    bist_starts++;
    expect_reg(PART_STATUS, 32'h2, 32'h2);
    foreach (parked[i]) begin
      traffic.wait_done(parked[i]);
      traffic.expect_got(parked[i], RETRY, ESTABLISHED);
    end
    do begin
      ring.read_reg(node, PART_STATUS, status);
    end while (!(status[2] && !status[1]) && traffic.cycle - start < 8000);
    done_at = traffic.cycle;
    $display("partition BIST: status %08h after about %0d cycles", status, done_at - start);
    if (status[2] != 1'b1 || status[1] != 1'b0 || status[3] != (expect_mask != 0) || status[17:4] != expect_mask)
      traffic.fail($sformatf("BIST status %08h, expected failing macros %04h", status, expect_mask));
    if (done_at - start < 2560)
      traffic.fail($sformatf("BIST done %0d cycles after its start, before the march can end", done_at - start));
    wait_sweep();
    wait_quiet();
  endtask


  // SEQUENCE
  initial begin
    int seed;
    int id_strap;
    seed = 1;
    id_strap = 5;
    in_credits = 0;
    rr = 0;
    holds = 0;
    enable_errors = 0;
    enables_counted = 1'b0;
    checking = 1'b0;
    credit_delay_max = 3;
    first_credit_cycle = -1;
    first_send_cycle = -1;
    for (int e = 0; e < 8; e++) begin
      credit_hold[e] = 0;
      vrd_credits[e] = VRD_CREDITS;
    end
    test = "basic";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part_id=%d", id_strap));
    part_id = 3'(id_strap);
    node = 1 + id_strap;
    void'($urandom(seed));
    traffic.sb = new(1, 40);
    if (!hash_self_test())
      traffic.fail("hash check values of the specification");

    // Both resets together, long enough for each clock
    repeat (6) @(negedge ring_clk);
    ring.forget();
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    wait_sweep();

    case (test)
      "basic": test_basic();
      "random": test_random();
      "window": test_window();
      "credits": test_credits();
      "table": test_table();
      "ring": test_ring();
      "resets": test_resets();
      "bist": test_bist();
      default: traffic.fail($sformatf("no test %s", test));
    endcase

    ring.expect_none_left();
    traffic.finish(ring.failures);
  end

endmodule
