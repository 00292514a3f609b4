// Reference model of the sequence updater, written from the interface specification.
package ctu_ref_pkg;

  // UPDATE, VERDICT AND RING FRAME
  typedef logic [103:0] key_t;

  typedef struct packed {
    logic        dir;
    logic [7:0]  flags;
    logic [15:0] window;
    logic [31:0] ack;
    logic [31:0] seq;
    logic [14:0] arrival;
    key_t        key;
  } update_t;

  typedef struct packed {
    logic        drained;
    logic [3:0]  state;
    logic [3:0]  outcome;
    logic [15:0] signature;
    logic [14:0] arrival;
  } verdict_t;

  typedef struct packed {
    logic [3:0]  node;
    logic [1:0]  op;
    logic [9:0]  addr;
    logic [31:0] data;
  } frame_t;

  // TCP FLAGS
  localparam logic [7:0] FIN = 8'h01;
  localparam logic [7:0] SYN = 8'h02;
  localparam logic [7:0] RST = 8'h04;
  localparam logic [7:0] PSH = 8'h08;
  localparam logic [7:0] ACK = 8'h10;
  localparam logic [7:0] URG = 8'h20;
  localparam logic [7:0] ECE = 8'h40;
  localparam logic [7:0] CWR = 8'h80;
  localparam int NO_SCALE = 15;

  // OUTCOMES
  localparam int APPLIED = 0;
  localparam int OUT_OF_WINDOW = 1;
  localparam int CREATED = 2;
  localparam int NO_FLOW = 3;
  localparam int TABLE_FULL = 4;
  localparam int STALE = 5;
  localparam int RETRY = 6;
  localparam int OUTCOMES = 7;

  // TCP STATES
  localparam int NONE = 0;
  localparam int SYN_SENT = 1;
  localparam int SYN_RECV = 2;
  localparam int ESTABLISHED = 3;
  localparam int FIN_WAIT_0 = 4;
  localparam int FIN_WAIT_1 = 5;
  localparam int CLOSING = 6;
  localparam int CLOSED = 7;

  // RING OPERATIONS, ERRORS AND REGISTERS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;
  localparam int ERR_RESET = 1;
  localparam int ERR_FULL = 2;
  localparam int ERR_REFUSED = 3;
  localparam int ERR_ADDRESS = 4;

  localparam logic [9:0] TOP_ID = 10'h000;
  localparam logic [9:0] TOP_CTRL = 10'h001;
  localparam logic [9:0] TOP_SEED = 10'h002;
  localparam logic [9:0] TOP_STATUS = 10'h003;
  localparam logic [9:0] TOP_SNAPSHOT = 10'h004;
  localparam logic [9:0] TOP_TAKEN = 10'h010;
  localparam logic [9:0] TOP_VERDICTS = 10'h011;
  localparam logic [9:0] PART_ID = 10'h000;
  localparam logic [9:0] PART_CTRL = 10'h001;
  localparam logic [9:0] PART_STATUS = 10'h002;
  localparam logic [9:0] PART_EVICT = 10'h003;
  localparam logic [9:0] PART_COUNTERS = 10'h010;
  localparam logic [9:0] PART_PARKED = 10'h017;
  localparam logic [9:0] PART_DRAINED = 10'h018;
  localparam logic [9:0] PART_EXPIRED = 10'h019;
  localparam logic [9:0] PART_TIMEOUT = 10'h004;
  localparam logic [31:0] TOP_ID_BASE = 32'h4354_0000;
  localparam logic [31:0] PART_ID_BASE = 32'h4350_0000;
  localparam logic [31:0] RESET_SEED = 32'hFFFF_FFFF;

  // BIST MASK BITS
  localparam int MASK_KEY = 0;
  localparam int MASK_STATE = 4;
  localparam int MASK_BITMAP = 8;
  localparam int MASK_PARK = 12;

  localparam int SETS = 256;
  localparam int WAYS = 4;

  // HASH
  localparam logic [31:0] CRC_POLY = 32'h82F6_3B78;

  function automatic logic [31:0] crc_step(input logic [31:0] crc);
    return crc[0] ? ((crc >> 1) ^ CRC_POLY) : (crc >> 1);
  endfunction

  function automatic logic [31:0] crc_unstep(input logic [31:0] crc);
    return crc[31] ? (((crc ^ CRC_POLY) << 1) | 32'd1) : (crc << 1);
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = crc_step(value);
    return value;
  endfunction

  function automatic logic [31:0] key_hash(input logic [31:0] seed, input key_t key);
    logic [31:0] crc = seed;
    for (int i = 0; i < 13; i++)
      crc = crc_byte(crc, key[8*i +: 8]);
    return crc;
  endfunction

  function automatic int partition_of(input logic [31:0] hash, input int partitions);
    return int'((longint'(hash[31:16]) * partitions) >> 16);
  endfunction

  // A key whose hash is the given value: bytes 0 to 7 and 12 are kept, and
  // bytes 8 to 11 (the two ports) are solved by running the CRC backwards.
  function automatic key_t forced_key(input key_t base, input logic [31:0] hash, input logic [31:0] seed);
    key_t key = base;
    logic [31:0] head = seed;
    logic [31:0] tail = hash;
    for (int i = 0; i < 8; i++)
      head = crc_byte(head, key[8*i +: 8]);
    for (int i = 0; i < 8; i++)
      tail = crc_unstep(tail);
    tail = tail ^ {24'd0, key[103:96]};
    for (int i = 0; i < 32; i++)
      tail = crc_unstep(tail);
    key[95:64] = tail ^ head;
    return key;
  endfunction

  // The hash of a chosen partition, set and signature upper byte.
  function automatic logic [31:0] hash_for(input int partition, input int partitions, input int set, input int sig_high,
                                           input int spread);
    logic [31:0] hash;
    longint upper = (longint'(partition) * 65536 + partitions - 1) / partitions + spread;
    hash[31:16] = upper[15:0];
    hash[15:8] = sig_high[7:0];
    hash[7:0] = set[7:0];
    return hash;
  endfunction

  function automatic key_t random_key();
    key_t key;
    for (int i = 0; i < 4; i++)
      key[32*i +: 32] = $urandom();
    key[103:96] = 8'd6;
    return key;
  endfunction

  // Hash checks from the specification, including the CRC-32C check value.
  function automatic bit hash_self_test();
    key_t counting;
    logic [31:0] crc = 32'hFFFF_FFFF;
    string digits = "123456789";
    for (int i = 0; i < 13; i++)
      counting[8*i +: 8] = 8'(i + 1);
    for (int i = 0; i < digits.len(); i++)
      crc = crc_byte(crc, digits[i]);
    return key_hash(RESET_SEED, '0) == 32'h43A4_5A1B && key_hash(RESET_SEED, counting) == 32'h606D_21BE
           && ~crc == 32'hE306_9283;
  endfunction

  // STUCK-BIT RUNS
  // The macro that +stuck_path names, as a failing-macro mask.
  function automatic logic [13:0] stuck_macro_mask();
    string path;
    string names[4] = '{"u_key_ram", "u_state_ram", "u_bitmap_ram", "u_park_ram"};
    int    bases[4] = '{MASK_KEY, MASK_STATE, MASK_BITMAP, MASK_PARK};
    if (!$value$plusargs("stuck_path=%s", path))
      return '0;
    for (int n = 0; n < 4; n++)
      for (int i = 0; i + names[n].len() < path.len(); i++)
        if (path.substr(i, i + names[n].len() - 1) == names[n])
          return 14'(1) << (bases[n] + path.getc(i + names[n].len()) - "0");
    return '0;
  endfunction

  // The first digit after "part" in +stuck_path names the partition.
  function automatic int stuck_partition();
    string path;
    if (!$value$plusargs("stuck_path=%s", path))
      return -1;
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 3) == "part")
        for (int j = i + 4; j < path.len(); j++)
          if (path.getc(j) >= "0" && path.getc(j) <= "9")
            return path.getc(j) - "0";
    return -1;
  endfunction

  // UPDATE CONSTRUCTION
  function automatic logic [7:0] syn_flags(input int scale, input bit with_ack);
    logic [3:0] shift = 4'(scale);
    logic [7:0] flags = SYN | (with_ack ? ACK : 8'h00);
    flags[3] = shift[0];
    flags[5] = shift[1];
    flags[6] = shift[2];
    flags[7] = shift[3];
    return flags;
  endfunction

  function automatic logic [3:0] offered_scale(input logic [7:0] flags);
    return {flags[7], flags[6], flags[5], flags[3]};
  endfunction

  function automatic update_t make_update(input key_t key, input int arrival, input bit dir, input logic [7:0] flags,
                                          input logic [31:0] seq, input logic [31:0] ack, input int window);
    update_t u;
    u.key = key;
    u.arrival = 15'(arrival);
    u.dir = dir;
    u.flags = flags;
    u.seq = seq;
    u.ack = ack;
    u.window = 16'(window);
    return u;
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      APPLIED: return "applied";
      OUT_OF_WINDOW: return "out-of-window";
      CREATED: return "created";
      NO_FLOW: return "no-flow";
      TABLE_FULL: return "table-full";
      STALE: return "stale";
      RETRY: return "retry";
      default: return $sformatf("code%0d", outcome);
    endcase
  endfunction

  function automatic string verdict_text(input verdict_t v);
    return $sformatf("arrival %0d sig %04h %s state %0d drained %0d", v.arrival, v.signature,
                     outcome_name(int'(v.outcome)), v.state, v.drained);
  endfunction

  // FLOW TABLE OF ONE PARTITION
  typedef struct {
    int      id;
    int      engine;
    update_t upd;
  } parked_t;

  typedef struct {
    int       id;
    int       engine;
    bit       parked;
    bit       was_parked;
    longint   root_at;       // take time of the update that began the drain chain
    verdict_t verdict;
  } answer_t;

  class flow_way;
    bit          valid;
    key_t        key;
    int          state;
    bit          orig;
    logic [14:0] next;
    logic [31:0] edge_[2];
    logic [15:0] maxwin[2];
    logic [3:0]  scale[2];
    bit          parked[64];
    bit          held[64];      // passed by a SYN, its entry taken until it expires
    parked_t     store[64];
    bit          draining;      // the update parked at arrival N is on its way back
    longint      drain_at;
    longint      chain_root;

    function void clear();
      valid = 0;
      draining = 0;
      state = NONE;
      next = '0;
      orig = 0;
      for (int d = 0; d < 2; d++) begin
        edge_[d] = '0;
        maxwin[d] = '0;
        scale[d] = '0;
      end
      for (int i = 0; i < 64; i++)
        parked[i] = 0;
    endfunction

    // A new flow in the way keeps the entries of passed updates.
    function void free_entries();
      for (int i = 0; i < 64; i++)
        held[i] = 0;
    endfunction

    function bit any_parked();
      for (int i = 0; i < 64; i++)
        if (parked[i])
          return 1;
      return 0;
    endfunction

    function bit is_free();
      return !valid || ((state == NONE || state == CLOSED) && !any_parked());
    endfunction

    function int shift(input int d);
      return (scale[0] != NO_SCALE && scale[1] != NO_SCALE) ? int'(scale[d]) : 0;
    endfunction

    function bit in_window(input int d, input logic [31:0] seq);
      int o = 1 - d;
      logic [31:0] distance = edge_[o] - seq;
      longint limit = longint'(maxwin[o]) << shift(o);
      return longint'(distance) <= limit;
    endfunction
  endclass

  // Applies admitted operations one at a time, in the order given. Parked-store
  // entries shared between sets are not modelled here: which flow holds a
  // contested entry depends on the admission cycle, so the scoreboard accepts
  // a retry where the update raced its predecessor, and directed tests check
  // the retry itself.
  // A drained update re-enters at least six cycles after the update that released it.
  localparam int DRAIN_CYCLES = 6;

  class flow_table;
    flow_way ways[SETS][WAYS];
    answer_t answers[$];
    longint  now;
    bit      blocked[8];
    longint  chain_root;

    function new();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          ways[s][w] = new();
          ways[s][w].clear();
          ways[s][w].free_entries();
        end
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          ways[s][w].clear();
          ways[s][w].free_entries();
        end
    endfunction

    function int find(input int set, input key_t key);
      for (int w = 0; w < WAYS; w++)
        if (ways[set][w].valid && ways[set][w].key == key)
          return w;
      return -1;
    endfunction

    function int free_way(input int set);
      for (int w = 0; w < WAYS; w++)
        if (ways[set][w].is_free())
          return w;
      return -1;
    endfunction

    function void answer(input int id, input int engine, input update_t u, input logic [15:0] sig, input int outcome,
                         input int state, input bit drained);
      answer_t a;
      a.id = id;
      a.engine = engine;
      a.parked = 0;
      a.was_parked = drained;
      a.root_at = chain_root;
      a.verdict.arrival = u.arrival;
      a.verdict.signature = sig;
      a.verdict.outcome = 4'(outcome);
      a.verdict.state = 4'(state);
      a.verdict.drained = drained;
      answers.push_back(a);
    endfunction

    function void park(input int set, input int w, input int id, input int engine, input update_t u);
      answer_t a;
      int slot = int'(u.arrival) % 64;
      ways[set][w].parked[slot] = 1;
      ways[set][w].store[slot].id = id;
      ways[set][w].store[slot].engine = engine;
      ways[set][w].store[slot].upd = u;
      a.id = id;
      a.engine = engine;
      a.parked = 1;
      a.was_parked = 1;
      a.verdict = '0;
      answers.push_back(a);
    endfunction

    // One in-order update. A parked successor that it releases is on its
    // way back: its bitmap bit stays set, so the way is not free, until the
    // drained update is admitted.
    function void apply(input int set, input int w, input int id, input int engine, input update_t u,
                        input logic [15:0] sig, input bit drained);
      flow_way f = ways[set][w];
      chain_root = now;
      f.chain_root = now;
      apply_one(f, id, engine, u, sig, drained);
      start_drain(f, now);
    endfunction

    function void start_drain(flow_way f, input longint at);
      int slot = int'(f.next) % 64;
      f.draining = f.parked[slot] && f.store[slot].upd.arrival == f.next;
      f.drain_at = at;
    endfunction

    // The drained update is admitted and applied.
    function void land(input int set, input int w);
      flow_way f = ways[set][w];
      int slot = int'(f.next) % 64;
      parked_t back = f.store[slot];
      longint at = f.drain_at;
      f.parked[slot] = 0;
      f.draining = 0;
      chain_root = f.chain_root;
      apply_one(f, back.id, back.engine, back.upd, 16'h0000, 1);
      start_drain(f, at + DRAIN_CYCLES);
    endfunction

    // Drains that are surely back before an operation at the current time:
    // released long enough ago, and with a verdict slot for their engine.
    function void settle(input int set);
      for (int w = 0; w < WAYS; w++)
        while (ways[set][w].draining && now - ways[set][w].drain_at >= DRAIN_CYCLES
               && !blocked[ways[set][w].store[int'(ways[set][w].next) % 64].engine])
          land(set, w);
    endfunction

    function bit in_flight(input int set, input int id);
      for (int w = 0; w < WAYS; w++)
        if (ways[set][w].draining && ways[set][w].store[int'(ways[set][w].next) % 64].id == id) begin
          land(set, w);
          return 1;
        end
      return 0;
    endfunction

    // A parked update that expired: its entry and bitmap bit are freed, N stays.
    // The verdict takes the state of the entry's way, whichever flow now
    // holds it.
    function bit expire(input int set, input int id, output int state);
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < 64; i++)
          if ((ways[set][w].parked[i] || ways[set][w].held[i]) && ways[set][w].store[i].id == id
              && !(ways[set][w].draining && i == int'(ways[set][w].next) % 64)) begin
            ways[set][w].parked[i] = 0;
            ways[set][w].held[i] = 0;
            state = ways[set][w].state;
            return 1;
          end
      return 0;
    endfunction

    function void apply_one(flow_way f, input int id, input int engine, input update_t u, input logic [15:0] sig,
                            input bit drained);
      int d = int'(u.dir);
      int o = 1 - d;
      int prior = f.state;
      int outcome = APPLIED;
      bit syn = u.flags[1];
      bit ack = u.flags[4];
      bit fin = u.flags[0];
      bit rst = u.flags[2];
      bit windowed = prior inside {ESTABLISHED, FIN_WAIT_0, FIN_WAIT_1, CLOSING};
      f.next = u.arrival + 15'd1;
      if (windowed && !f.in_window(d, u.seq)) begin
        outcome = OUT_OF_WINDOW;
      end else if (prior == NONE || prior == CLOSED) begin
        if (syn && !ack) begin
          f.state = SYN_SENT;
          f.orig = u.dir;
          f.scale[d] = offered_scale(u.flags);
          f.scale[o] = 4'(NO_SCALE);
          f.maxwin[d] = u.window;
          f.edge_[d] = '0;
          f.maxwin[o] = '0;
          f.edge_[o] = '0;
          outcome = CREATED;
        end else begin
          outcome = NO_FLOW;
        end
      end else if (!rst && prior == SYN_SENT && u.dir != f.orig && syn && ack) begin
        f.state = SYN_RECV;
        f.scale[d] = offered_scale(u.flags);
        f.maxwin[d] = u.window;
        f.edge_[d] = u.ack + 32'(u.window);
        f.edge_[o] = u.seq + 32'd1 + 32'(f.maxwin[o]);
      end else begin
        if (rst)
          f.state = CLOSED;
        else if (prior == SYN_RECV && u.dir == f.orig && ack && !syn)
          f.state = fin ? FIN_WAIT_0 + d : ESTABLISHED;
        else if (prior == ESTABLISHED && fin)
          f.state = FIN_WAIT_0 + d;
        else if ((prior == FIN_WAIT_0 || prior == FIN_WAIT_1) && fin && d != prior - FIN_WAIT_0)
          f.state = CLOSING;
        else if (prior == CLOSING && ack && !fin)
          f.state = CLOSED;
        if (ack) begin
          int s = syn ? 0 : f.shift(d);
          logic [31:0] right = u.ack + 32'((longint'(u.window) << s));
          logic [31:0] advance = right - f.edge_[d];
          if (prior == SYN_SENT || prior == SYN_RECV || !advance[31])
            f.edge_[d] = right;
          if (u.window > f.maxwin[d])
            f.maxwin[d] = u.window;
        end
      end
      answer(id, engine, u, sig, outcome, f.state, drained);
    endfunction

    // A SYN without ACK opens a flow at any arrival number, because arrival
    // numbers go on across the connections of a reused key, unless the drain
    // of arrival N is on its way back.
    function void admit(input int id, input int engine, input update_t u, input int set, input logic [15:0] sig);
      int w;
      int slot = int'(u.arrival) % 64;
      bit opening = u.flags[1] && !u.flags[4];
      settle(set);
      w = find(set, u.key);
      if (w >= 0) begin
        flow_way f = ways[set][w];
        logic [14:0] ahead = u.arrival - f.next;
        if (ahead == 0) begin
          apply(set, w, id, engine, u, sig, 0);
        end else if (opening && f.state == NONE && !f.parked[int'(f.next) % 64]) begin
          pass(f, ahead);
          apply(set, w, id, engine, u, sig, 0);
        end else if (ahead < 64 && !f.parked[slot] && !f.held[slot]) begin
          park(set, w, id, engine, u);
        end else if (ahead >= 64 && ahead < 16384 && f.state == NONE && f.is_free() && !f.held[slot]) begin
          f.next = provisional_next(u.arrival);
          park(set, w, id, engine, u);
        end else if (ahead < 16384) begin
          answer(id, engine, u, sig, RETRY, f.state, 0);
        end else begin
          answer(id, engine, u, sig, STALE, f.state, 0);
        end
        return;
      end
      w = free_way(set);
      if (opening) begin
        if (w < 0) begin
          answer(id, engine, u, sig, TABLE_FULL, NONE, 0);
        end else begin
          take_way(set, w, u.key);
          apply(set, w, id, engine, u, sig, 0);
        end
      end else begin
        if (w < 0) begin
          answer(id, engine, u, sig, TABLE_FULL, NONE, 0);
        end else if (ways[set][w].held[slot]) begin
          answer(id, engine, u, sig, RETRY, NONE, 0);
        end else begin
          take_way(set, w, u.key);
          ways[set][w].next = provisional_next(u.arrival);
          park(set, w, id, engine, u);
        end
      end
    endfunction

    // A provisional flow starts far enough back, modulo 2^15, that its first
    // update parks at the end of the window. No arrival number marks a key's
    // first connection.
    function logic [14:0] provisional_next(input logic [14:0] arrival);
      return arrival - 15'd63;
    endfunction

    // The parked updates that a SYN passes, arrivals N to a or all of them,
    // lose their bits and keep their entries until they expire.
    function void pass(flow_way f, input logic [14:0] ahead);
      for (int k = 0; k < 64; k++) begin
        int slot = (int'(f.next) + k) % 64;
        if ((ahead >= 64 || k <= int'(ahead)) && f.parked[slot]) begin
          f.parked[slot] = 0;
          f.held[slot] = 1;
        end
      end
    endfunction

    function void take_way(input int set, input int w, input key_t key);
      ways[set][w].clear();
      ways[set][w].valid = 1;
      ways[set][w].key = key;
    endfunction

    // The flow closes. Unless a drain is on its way back, N moves to the
    // first parked arrival after it, which drains.
    function void evict(input int set, input int w);
      flow_way f = ways[set][w];
      settle(set);
      if (!f.valid)
        return;
      f.state = CLOSED;
      if (f.draining)
        return;
      for (int k = 1; k < 64; k++) begin
        logic [14:0] arrival = f.next + 15'(k);
        int slot = int'(arrival) % 64;
        if (f.parked[slot] && f.store[slot].upd.arrival == arrival) begin
          f.next = arrival;
          f.chain_root = now;
          start_drain(f, now);
          break;
        end
      end
    endfunction

    // Parked updates are answered with retry, then the sweep empties the table.
    function void bist();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          while (ways[s][w].draining)
            land(s, w);
          for (int i = 0; i < 64; i++)
            if (ways[s][w].parked[i] || ways[s][w].held[i])
              answer(ways[s][w].store[i].id, ways[s][w].store[i].engine, ways[s][w].store[i].upd, 16'h0000, RETRY,
                     ways[s][w].state, 1);
        end
      clear();
    endfunction
  endclass

  // SCOREBOARD
  typedef struct {
    int      ticket;
    update_t upd;
    int      id;
    longint  not_before;
  } pending_t;

  typedef struct {
    int       engine;
    int       partition;
    int       set;
    update_t  upd;
    logic [15:0] sig;
    longint   taken_at;
    longint   answered_at;
    bit       racy;
    bit       model_parked;
    bit       expected;
    verdict_t wanted;
    bit       drained_checked;
    bit       retry_ok;
    bit       resent;
    bit       done;
    verdict_t got;
  } record_t;

  localparam int RESULT_OK = 0;
  localparam int RESULT_RESEND = 1;
  localparam int RESULT_ERROR = 2;

  class scoreboard;
    int          partitions;
    logic [31:0] seed;
    int          settle_cycles;
    longint      now;
    flow_table   tables[];
    record_t     records[$];
    int          open_ids[8][$];
    int          open_per_key[key_t];
    int          errors;
    int          max_errors;
    bit          trace;
    longint      outcome_count[][OUTCOMES];
    longint      drained_count[];
    longint      expired_count[];
    int          timeout_cycles;
    bit          blocked[8];
    longint      taken_count;
    longint      verdict_count;
    longint      resend_count;

    function new(input int partitions_, input int settle);
      partitions = partitions_;
      settle_cycles = settle;
      seed = RESET_SEED;
      max_errors = 20;
      trace = $test$plusargs("trace");
      tables = new[partitions];
      outcome_count = new[partitions];
      drained_count = new[partitions];
      expired_count = new[partitions];
      timeout_cycles = 65536;
      foreach (tables[p])
        tables[p] = new();
      reset();
    endfunction

    function void error(input string text);
      errors++;
      $display("MISMATCH at cycle %0d: %s", now, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: %0d mismatches", errors);
        $finish;
      end
    endfunction

    // Core reset: every update in flight is dropped without a verdict.
    function void reset();
      foreach (tables[p]) begin
        tables[p].clear();
        for (int o = 0; o < OUTCOMES; o++)
          outcome_count[p][o] = 0;
        drained_count[p] = 0;
        expired_count[p] = 0;
      end
      for (int e = 0; e < 8; e++)
        blocked[e] = 0;
      for (int e = 0; e < 8; e++)
        open_ids[e].delete();
      open_per_key.delete();
      taken_count = 0;
      verdict_count = 0;
    endfunction

    function logic [31:0] hash(input key_t key);
      return key_hash(seed, key);
    endfunction

    function int partition(input key_t key);
      return partition_of(hash(key), partitions);
    endfunction

    function bit held_back(input int engine, input update_t u);
      logic [15:0] sig = hash(u.key);
      foreach (open_ids[engine][i])
        if (records[open_ids[engine][i]].upd.arrival == u.arrival && records[open_ids[engine][i]].sig == sig)
          return 1;
      return 0;
    endfunction

    function int open_count();
      int total = 0;
      for (int e = 0; e < 8; e++)
        total += open_ids[e].size();
      return total;
    endfunction

    function int open_for_key(input key_t key);
      return open_per_key.exists(key) ? open_per_key[key] : 0;
    endfunction

    // An update taken at a port; the model applies it at once.
    function int take(input int engine, input update_t u);
      record_t r;
      logic [31:0] h = hash(u.key);
      int id = records.size();
      flow_table t;
      int w;
      r = '{default: 0};
      r.engine = engine;
      r.partition = partition_of(h, partitions);
      r.set = int'(h[7:0]);
      r.upd = u;
      r.sig = h[15:0];
      r.taken_at = now;
      t = table_now(r.partition);
      w = t.find(r.set, u.key);
      r.racy = open_for_key(u.key) != 0 || (w >= 0 && t.ways[r.set][w].next != u.arrival);
      records.push_back(r);
      open_ids[engine].push_back(id);
      open_per_key[u.key] = open_for_key(u.key) + 1;
      taken_count++;
      t.admit(id, engine, u, r.set, r.sig);
      collect(r.partition);
      if (trace)
        $display("%0d: take %0d engine %0d partition %0d set %0d key %026h arrival %0d flags %02h dir %0d%s", now, id,
                 engine, r.partition, r.set, u.key, u.arrival, u.flags, u.dir, records[id].expected ?
                 {" -> ", verdict_text(records[id].wanted)} : records[id].model_parked ? " parks" : "");
      return id;
    endfunction

    // A retried update sent again: the model already holds its result.
    function void retake(input int id);
      records[id].taken_at = now;
      records[id].resent = 1;
      taken_count++;
    endfunction

    function void collect(input int p);
      fix_signatures(p);
      while (tables[p].answers.size() != 0) begin
        answer_t a = tables[p].answers.pop_front();
        if (a.parked) begin
          records[a.id].model_parked = 1;
        end else begin
          if (records[a.id].done)
            error($sformatf("engine %0d got a verdict prior the model applied it: %s", a.engine,
                            verdict_text(a.verdict)));
          records[a.id].expected = 1;
          records[a.id].wanted = a.verdict;
          records[a.id].drained_checked = !records[a.id].resent && int'(a.verdict.outcome) != RETRY
                                          && (a.was_parked ? a.root_at - records[a.id].taken_at >= settle_cycles
                                                           : !records[a.id].racy);
          records[a.id].retry_ok = records[a.id].retry_ok || int'(a.verdict.outcome) == RETRY;
        end
      end
    endfunction

    function void count(input int p, input int outcome);
      longint counts[OUTCOMES] = outcome_count[p];
      if (outcome < OUTCOMES)
        counts[outcome]++;
      outcome_count[p] = counts;
    endfunction

    function int find_open(input int engine, input verdict_t v);
      foreach (open_ids[engine][i])
        if (records[open_ids[engine][i]].upd.arrival == v.arrival && records[open_ids[engine][i]].sig == v.signature)
          return i;
      return -1;
    endfunction

    function void close(input int engine, input int index);
      int id = open_ids[engine][index];
      key_t key = records[id].upd.key;
      open_ids[engine].delete(index);
      open_per_key[key] = open_per_key[key] - 1;
      if (open_per_key[key] == 0)
        open_per_key.delete(key);
      records[id].done = 1;
      records[id].answered_at = now;
    endfunction

    // A verdict seen at an engine port.
    function int verdict(input int engine, input verdict_t v, output int id);
      int index = find_open(engine, v);
      record_t r;
      id = -1;
      if (index < 0) begin
        error($sformatf("engine %0d got a verdict for no update it has outstanding: %s", engine, verdict_text(v)));
        return RESULT_ERROR;
      end
      id = open_ids[engine][index];
      if (!records[id].expected && table_now(records[id].partition).in_flight(records[id].set, id))
        collect(records[id].partition);
      r = records[id];
      if (trace)
        $display("%0d: verdict %0d engine %0d: %s", now, id, engine, verdict_text(v));
      records[id].got = v;
      verdict_count++;
      if (!r.expected && r.model_parked && v.drained && expiry(id, v))
        return RESULT_OK;
      if (int'(v.outcome) == RETRY && !(r.expected && int'(r.wanted.outcome) == RETRY)) begin
        if (!r.racy && !r.model_parked && !r.retry_ok) begin
          error($sformatf("engine %0d: retry for an update that was in order: %s", engine, verdict_text(v)));
          close(engine, index);
          return RESULT_ERROR;
        end
        records[id].resent = 1;
        records[id].drained_checked = 0;
        count(r.partition, RETRY);
        resend_count++;
        return RESULT_RESEND;
      end
      count(r.partition, int'(v.outcome));
      if (v.drained && !(r.expected && int'(r.wanted.outcome) == RETRY))
        drained_count[r.partition]++;
      close(engine, index);
      if (!r.expected) begin
        error($sformatf("engine %0d got %s while the model holds the update parked", engine, verdict_text(v)));
        return RESULT_ERROR;
      end
      // A retry or stale answer carries the flow's state at admission, which
      // the model knows only when the update did not race its predecessors.
      if (v.outcome != r.wanted.outcome
          || (v.state != r.wanted.state && !(r.racy && int'(v.outcome) inside {RETRY, STALE}))
          || (r.drained_checked && v.drained != r.wanted.drained)) begin
        error($sformatf("engine %0d partition %0d set %0d: got %s, expected %s", engine, r.partition, r.set,
                        verdict_text(v), verdict_text(r.wanted)));
        return RESULT_ERROR;
      end
      return RESULT_OK;
    endfunction

    // A parked update answered by the timeout: no flow on a flow in state
    // NONE, retry otherwise, drained set, between one and two timer periods
    // after it parked.
    function bit expiry(input int id, input verdict_t v);
      record_t r = records[id];
      int state;
      longint age = now - r.taken_at;
      if (age < timeout_cycles - 16 || !tables[r.partition].expire(r.set, id, state))
        return 0;
      if (int'(v.outcome) != (state == NONE ? NO_FLOW : RETRY) || int'(v.state) != state)
        error($sformatf("engine %0d: expiry after %0d cycles answered %s, flow state %0d", r.engine, age,
                        verdict_text(v), state));
      count(r.partition, int'(v.outcome));
      expired_count[r.partition]++;
      close(r.engine, find_open(r.engine, v));
      return 1;
    endfunction

    function flow_table table_now(input int p);
      tables[p].now = now;
      tables[p].blocked = blocked;
      return tables[p];
    endfunction

    function void evict(input int p, input int set, input int w);
      table_now(p).evict(set, w);
      collect(p);
    endfunction

    function void bist(input int p);
      table_now(p).bist();
      collect(p);
      foreach (records[i])
        if (records[i].partition == p && !records[i].done)
          records[i].retry_ok = 1;
    endfunction

    // Answers made outside an admission take their signature from the record.
    function void fix_signatures(input int p);
      foreach (tables[p].answers[i])
        tables[p].answers[i].verdict.signature = records[tables[p].answers[i].id].sig;
    endfunction

    function bit flow_state(input key_t key, output int state, output int next);
      logic [31:0] h = hash(key);
      int p = partition_of(h, partitions);
      int w = tables[p].find(int'(h[7:0]), key);
      state = NONE;
      next = 0;
      if (w < 0)
        return 0;
      state = tables[p].ways[h[7:0]][w].state;
      next = int'(tables[p].ways[h[7:0]][w].next);
      return 1;
    endfunction

    function void summary();
      longint by_outcome[OUTCOMES];
      longint drained = 0;
      string text = "";
      for (int o = 0; o < OUTCOMES; o++)
        by_outcome[o] = 0;
      foreach (tables[p]) begin
        for (int o = 0; o < OUTCOMES; o++)
          by_outcome[o] += outcome_count[p][o];
        drained += drained_count[p];
      end
      for (int o = 0; o < OUTCOMES; o++)
        text = {text, $sformatf(" %s %0d", outcome_name(o), by_outcome[o])};
      $display("scoreboard: taken %0d verdicts %0d drained %0d resent %0d open %0d;%s", taken_count, verdict_count,
               drained, resend_count, open_count(), text);
    endfunction
  endclass

  // TRAFFIC FOR ONE FLOW
  // Issues a TCP conversation, one update for each arrival number: the
  // originator's SYN, the answer, the final ACK, then segments that stay in
  // the receiver's window unless an out-of-window segment is asked for.
  class flow_source;
    key_t        key;
    int          engine[2];
    int          next_arrival;
    logic [31:0] send_next[2];
    int          window[2];
    int          scale[2];
    bit          finished;

    function new(input key_t key_, input int engine0, input int engine1);
      key = key_;
      engine[0] = engine0;
      engine[1] = engine1;
      next_arrival = 0;
      finished = 0;
      for (int d = 0; d < 2; d++) begin
        send_next[d] = $urandom();
        window[d] = 16'h2000 + ($urandom() % 16'h6000);
        scale[d] = ($urandom() % 4 == 0) ? NO_SCALE : int'($urandom() % 8);
      end
    endfunction

    // kind: 0 data, 1 out of window, 2 FIN, 3 RST
    function update_t next(input int kind, output int sender);
      update_t u;
      int d = $urandom() % 2;
      int o = 1 - d;
      int length = $urandom() % 1200;
      case (next_arrival)
        0: begin
          d = 0;
          u = make_update(key, 0, 0, syn_flags(scale[0], 0), send_next[0], 0, window[0]);
          send_next[0]++;
        end
        1: begin
          d = 1;
          u = make_update(key, 1, 1, syn_flags(scale[1], 1), send_next[1], send_next[0], window[1]);
          send_next[1]++;
        end
        2: begin
          d = 0;
          u = make_update(key, 2, 0, ACK, send_next[0], send_next[1], window[0]);
        end
        default: begin
          logic [7:0] flags = ACK | (length != 0 ? PSH : 8'h00);
          logic [31:0] seq = send_next[d];
          if (kind == 1)
            seq = seq + 32'h4000_0000;
          if (kind == 2)
            flags = flags | FIN;
          if (kind == 3)
            flags = RST | ACK;
          u = make_update(key, next_arrival, d[0], flags, seq, send_next[o], window[d] - ($urandom() % 256));
          if (kind != 1)
            send_next[d] += length;
        end
      endcase
      sender = engine[d];
      next_arrival++;
      return u;
    endfunction
  endclass

endpackage
