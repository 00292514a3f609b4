// Admission of drained updates, evictions and queued updates, with verdict slot reservation.
module ctu_admit (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             admit_cycle,    // even cycle
  input  logic             allow_queue,
  input  logic             allow_drain,

  // INPUT QUEUE
  input  logic             head_valid,
  input  logic [226:0]     head_data,      // engine, signature 15..8, set, update
  output logic             pop,

  // EVICTION
  input  logic             evict_valid,
  input  logic [7:0]       evict_set,
  input  logic [1:0]       evict_way,
  output logic             evict_taken,

  // PARKED-UPDATE EXPIRY
  input  logic             expire_valid,
  input  logic [7:0]       expire_index,
  output logic             expire_taken,

  // DRAIN BUFFER
  input  logic [2:0]       entry_ready,
  input  logic [2:0]       entry_flush,
  input  logic [2:0]       entry_expire,
  input  ctu_part_pkg::park_word_t entry_word [3],
  input  logic [2:0]       entry_older [3],
  input  logic [1:0]       entries_used,
  input  logic             undecided,      // operation in the match stage
  input  ctu_part_pkg::op_kind_t undecided_kind,
  output logic [2:0]       entry_take,

  // VERDICT SLOTS
  input  logic [7:0]       credit_return,
  input  logic             park_release,
  input  logic [2:0]       park_engine,

  output ctu_part_pkg::op_t admit_op
);

  import ctu_pkg::*;
  import ctu_part_pkg::*;

  logic [1:0]         credit [ENGINES];
  logic [ENGINES-1:0] credit_held;
  logic [2:0]         entry_eligible;
  logic               any_drain;
  logic               releasing;
  logic               room;
  logic               take_evict;
  logic               take_probe;
  logic               take_queue;
  logic [2:0]         head_engine;
  logic [2:0]         drain_engine;
  /* verilator lint_off UNUSEDSIGNAL */
  park_word_t         drain_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENGINES-1:0] spend;
  logic [ENGINES-1:0] released;

  assign head_engine = head_data[226:224];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credit_held[e] = credit[e] != 2'd0;
    end
  end

  // DRAINED UPDATES FIRST, OLDEST WITH A SLOT
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      entry_eligible[e] = admit_cycle && allow_drain && entry_ready[e] && credit_held[entry_word[e].engine];
    end
    entry_take = '0;
    for (int e = 0; e < 3; e++) begin
      entry_take[e] = entry_eligible[e];
      for (int j = 0; j < 3; j++) begin
        if (j != e && entry_eligible[j] && entry_older[j][e]) begin
          entry_take[e] = 1'b0;
        end
      end
    end
  end

  assign any_drain = entry_take != '0;

  // DRAIN BUFFER ROOM
  // Every admitted operation that can still claim a drain-buffer entry is
  // counted against the three entries. An update, a drained update, an
  // eviction and an expiry probe each claim at most one entry, at their
  // sequence stage (t+3). At an even admission cycle t the only such
  // operation not yet decided is the one admitted at t-2, now in the match
  // stage: the one admitted at t-4 claimed at t-1, which the entry count
  // shows at t, and odd cycles admit nothing. So used entries plus claimants
  // never exceed three:
  //  - a drain admission frees its entry at the end of t and adds at most one
  //    claimant, so the sum does not grow;
  //  - a queued update, an eviction or a probe adds one claimant and is taken
  //    only while the sum is two or less;
  //  - a claim turns a claimant into a used entry, and expiries and flushes
  //    claim nothing;
  //  - the BIST flush scan claims only while no update is in flight, because
  //    its start waits for an empty pipeline and drain buffer.
  // Hence a claim always finds a free entry; the parked store asserts this.
  assign releasing  = undecided && undecided_kind != KIND_FLUSH && undecided_kind != KIND_EXPIRE;
  assign room       = {1'b0, entries_used} + {2'b0, releasing} <= 3'd2;

  // An eviction goes only behind an empty slot, so that its sequence stage
  // needs no forwarding and its search for the first parked arrival is made
  // in the match stage. While it waits for that slot, queued updates and
  // probes wait too.
  assign take_evict = admit_cycle && allow_queue && !any_drain && room && evict_valid && !undecided;
  assign take_probe = admit_cycle && allow_queue && !any_drain && room && !evict_valid && expire_valid;
  assign take_queue = admit_cycle && allow_queue && !any_drain && room && !evict_valid && !expire_valid &&
                      head_valid && credit_held[head_engine];

  assign pop          = take_queue;
  assign evict_taken  = take_evict;
  assign expire_taken = take_probe;

  // ADMITTED OPERATION
  always_comb begin
    drain_word = '0;
    for (int e = 0; e < 3; e++) begin
      if (entry_take[e]) begin
        drain_word = entry_word[e];
      end
    end
  end

  assign drain_engine = drain_word.engine;

  always_comb begin
    admit_op       = '0;
    admit_op.valid = any_drain || take_evict || take_probe || take_queue;
    if (any_drain) begin
      if ((entry_take & entry_flush) != '0) begin
        admit_op.kind = KIND_FLUSH;
      end else if ((entry_take & entry_expire) != '0) begin
        admit_op.kind = KIND_EXPIRE;
      end else begin
        admit_op.kind = KIND_UPDATE;
      end
      admit_op.drained = 1'b1;
      admit_op.engine  = drain_word.engine;
      admit_op.sig     = drain_word.sig;
      admit_op.way     = drain_word.way;
      admit_op.set     = drain_word.set;
      admit_op.update  = drain_word.update;
    end else if (take_evict) begin
      admit_op.kind = KIND_EVICT;
      admit_op.way  = evict_way;
      admit_op.set  = evict_set;
    end else if (take_probe) begin
      admit_op.kind = KIND_PROBE;
      admit_op.set  = expire_index;
    end else begin
      admit_op.kind   = KIND_UPDATE;
      admit_op.engine = head_engine;
      admit_op.sig    = head_data[223:216];
      admit_op.set    = head_data[215:208];
      admit_op.update = head_data[207:0];
    end
  end

  // MERGE CREDITS
  // Admission takes a merge credit of the update's engine, so its verdict
  // never waits at the port. A park gives the credit back at once.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      spend[e]     = (any_drain && drain_engine == 3'(e)) || (take_queue && head_engine == 3'(e));
      released[e]  = park_release && park_engine == 3'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= 2'(VRD_CREDITS_PER_ENGINE);
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= credit[e] + 2'(credit_return[e]) + 2'(released[e]) - 2'(spend[e]);
      end
    end
  end

endmodule
