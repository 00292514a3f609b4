// Sequence check, parking decision, way allocation and first half of the window check.
module ctu_seq_check (
  input  logic             clk,
  input  logic             rst_n,

  // READ AND MATCH STAGES
  input  logic [7:0]       read_set,
  input  logic [5:0]       read_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctu_part_pkg::op_t match_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       match_way,

  // SEQUENCE STAGE INPUTS
  input  ctu_part_pkg::op_t seq_op,
  input  logic             seq_hit,
  input  logic             seq_valid,
  input  logic [1:0]       seq_way,
  input  ctu_part_pkg::flow_state_t seq_state,
  input  logic [63:0]      seq_bitmap,
  input  logic [3:0]       seq_free,
  input  logic             seq_evict_hold,
  input  logic             seq_evict_found,
  input  logic [14:0]      seq_evict_arrival,
  input  logic [7:0]       seq_evict_index,

  // RESULT OF THE OPERATION TWO SLOTS AHEAD
  input  ctu_part_pkg::flow_state_t write_state,
  input  logic [63:0]      write_bitmap,
  input  logic             write_free,

  // PARKED-STORE OCCUPANCY
  input  logic             flush_clear,
  input  logic [7:0]       flush_index,
  output logic [255:0]     occupancy,

  // PARKED-UPDATE EXPIRY
  input  logic [23:0]      timer_count,   // cycles since the last tick
  input  logic             allow_expire,
  output logic             expire_valid,
  output logic [7:0]       expire_index,
  input  logic             expire_taken,
  output logic             probe_request,
  output logic [7:0]       probe_index,

  // DRAIN REQUEST
  output logic             drain_request,
  output logic [7:0]       drain_index,

  // WINDOW STAGE REGISTER
  output ctu_part_pkg::op_t win_op,
  output ctu_part_pkg::flow_state_t win_state,
  output logic [63:0]      win_bitmap,
  output ctu_part_pkg::window_stage_t win
);

  import ctu_pkg::*;
  import ctu_part_pkg::*;

  logic [7:0]       match_park_base;
  logic [7:0]       match_next_base;
  logic [7:0]       seq_park_base;
  logic [7:0]       seq_next_base;
  logic             win_touch;
  logic [WAYS-1:0]  touched_ahead;
  logic [WAYS-1:0]  seq_forward;
  logic             seq_forward_way;
  logic             seq_forward_view;   // copy of seq_forward_way with a light load
  logic [WAYS-1:0]  park_group;
  logic [WAYS-1:0]  next_group;
  logic [WAYS-1:0]  match_occupied;
  logic [WAYS-1:0]  match_next_occupied;
  logic [WAYS-1:0]  seq_occupied;
  logic [WAYS-1:0]  seq_next_occupied;
  logic             seq_probe_live;

  logic             forward_way;
  flow_state_t      state;
  logic [63:0]      bitmap;
  logic [WAYS-1:0]  free;

  logic [14:0]      arrival;
  logic [7:0]       flags;
  logic             syn;
  logic             ack;

  logic             any_free;
  logic [1:0]       free_way;
  logic             in_order;
  logic             opening;
  logic             opens;
  logic             passing;
  logic [14:0]      provisional_next;
  logic             restart;

  logic             is_update;
  logic             apply;
  logic             park_hit;
  logic             retry_hit;
  logic             create;
  logic             provisional;
  logic             full_miss;
  logic             retry_miss;
  logic             evict;
  logic             evict_move;
  logic             evict_drain;
  logic             expire;
  logic             probe;
  logic [1:0]       target_way;
  logic [7:0]       park_index;

  logic [255:0]     occupancy_set;
  logic [255:0]     occupancy_clear;
  logic [255:0]     seen;
  logic             tick;
  logic             checking;
  logic             check_pending;   // a tick came during the check
  logic             check_end;
  logic             visit;
  logic             visit_wait;
  logic             visit_step;
  logic [7:0]       visit_index;
  logic             visit_due;
  logic             visit_freed;
  logic             pending_freed;
  logic             offer;

  // PARKING ENTRY BASES IN THE READ STAGE
  // Entry (s + 64*w + a mod 64) for each way w: one 64-entry group per way.
  always_ff @(posedge clk) begin
    match_park_base <= read_set + {2'b0, read_slot};
    match_next_base <= read_set + {2'b0, read_slot + 6'd1};
  end

  // OCCUPANCY LOOKUP IN THE MATCH STAGE
  // The vector changes only in odd cycles, at the sequence stage of the
  // operation ahead, so this even-cycle view holds for the sequence stage.
  always_comb begin
    for (int g = 0; g < WAYS; g++) begin
      park_group[g] = occupancy[64 * g + int'(match_park_base[5:0])];
      next_group[g] = occupancy[64 * g + int'(match_next_base[5:0])];
    end
    for (int w = 0; w < WAYS; w++) begin
      match_occupied[w]      = park_group[match_park_base[7:6] + 2'(w)];
      match_next_occupied[w] = next_group[match_next_base[7:6] + 2'(w)];
    end
  end

  // WAYS THAT WINDOW 2 IS ABOUT TO WRITE
  // The match is made a stage early, while that operation is still in
  // window 2, to keep the set compare off the sequence stage.
  assign win_touch = win_op.valid && (win.apply || win.park || win.evict || win.clear_own);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      touched_ahead[w] = win_touch && win_op.set == match_op.set && win.way == 2'(w);
    end
  end

  always_ff @(posedge clk) begin
    seq_occupied      <= match_occupied;
    seq_next_occupied <= match_next_occupied;
    seq_park_base     <= match_park_base;
    seq_next_base     <= match_next_base;
    seq_probe_live    <= occupancy[match_op.set];
    seq_forward       <= touched_ahead;
    seq_forward_way   <= touched_ahead[match_way];
    seq_forward_view  <= touched_ahead[match_way];
  end

  // FORWARDING FROM THE WRITE STAGE
  assign forward_way = seq_forward_way;
  assign state       = forward_way ? write_state : seq_state;
  assign bitmap      = forward_way ? write_bitmap : seq_bitmap;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      free[w] = seq_forward[w] ? write_free : seq_free[w];
    end
  end

  // SEQUENCE CHECK
  // Like the window terms, the view of the flow is formed from both states
  // and chosen late, which keeps the arrival compare ahead of the forwarding
  // select.
  typedef struct packed {
    logic in_order;
    logic ahead_near;
    logic stale;
    logic successor_parked;
    logic own_parked;
    logic next_parked;          // a drain of arrival N is on its way back
    logic beyond;               // past the parking window, or behind N
    logic [63:0] passed;        // bitmap bits that a SYN at this number passes
  } flow_view_t;

  function automatic flow_view_t flow_view(input logic [14:0] next_arrival, input logic [63:0] parked,
                                           input logic [14:0] update_number);
    logic [14:0] ahead;
    logic [5:0]  successor_bit;
    logic [63:0] from_next;
    logic [63:0] to_update;

    ahead         = update_number - next_arrival;
    successor_bit = update_number[5:0] + 6'd1;

    flow_view.in_order         = ahead == '0;
    flow_view.ahead_near       = ahead[14:6] == '0 && ahead != '0;
    flow_view.stale            = ahead[14];
    flow_view.successor_parked = parked[successor_bit];
    flow_view.own_parked       = parked[update_number[5:0]];
    flow_view.next_parked      = parked[next_arrival[5:0]];
    flow_view.beyond           = ahead[14:6] != '0;

    // Bits N mod 64 to a mod 64, or all of them when a is not within the
    // parking window.
    for (int b = 0; b < 64; b++) begin
      from_next[b] = 6'(b) >= next_arrival[5:0];
      to_update[b] = 6'(b) <= update_number[5:0];
    end
    if (ahead[14:6] != '0) begin
      flow_view.passed = '1;
    end else if (next_arrival[5:0] <= update_number[5:0]) begin
      flow_view.passed = from_next & to_update;
    end else begin
      flow_view.passed = from_next | to_update;
    end
  endfunction

  flow_view_t read_view;
  flow_view_t forward_view;
  flow_view_t view;

  assign arrival      = update_arrival(seq_op.update);
  assign flags        = update_flags(seq_op.update);
  assign syn          = flags[FLAG_SYN];
  assign ack          = flags[FLAG_ACK];
  assign read_view    = flow_view(seq_state.next_arrival, seq_bitmap, arrival);
  assign forward_view = flow_view(write_state.next_arrival, write_bitmap, arrival);
  assign view         = seq_forward_view ? forward_view : read_view;

  always_comb begin
    any_free = 1'b0;
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free[w]) begin
        any_free = 1'b1;
        free_way = 2'(w);
      end
    end
  end

  // Arrival numbers go on across the connections of one 5-tuple, so a SYN
  // with ACK clear opens a flow at any number: on a miss, and on a flow in
  // state NONE, which holds only updates that overtook their SYN. It waits
  // while the drain of arrival N is on its way back. The parked updates that
  // it passes lose their bits and are left to expire, so that no bit is
  // drained under a later N.
  assign opening  = syn && !ack;
  assign opens    = opening && state.tcp == ST_NONE && !view.next_parked;
  assign in_order = view.in_order || opens;
  assign passing  = is_update && seq_hit && opens && !view.in_order;

  // A provisional flow starts far enough back, modulo 2^15, that its first
  // update parks at the end of the window: no arrival number marks a key's
  // first connection. One with nothing parked starts again at an update too
  // far ahead of it, which would otherwise retry for good.
  assign provisional_next = arrival - 15'd63;
  assign restart          = is_update && seq_hit && !in_order && state.tcp == ST_NONE && free[seq_way] &&
                            view.beyond && !view.stale && !seq_occupied[seq_way];

  // OUTCOME CLASSES
  // An eviction that finds bit N set leaves N alone, because that arrival is
  // a drain on its way back. A parked arrival whose entry is already free is
  // being expired, so it is not drained a second time.
  assign is_update   = seq_op.valid && seq_op.kind == KIND_UPDATE;
  assign apply       = is_update && seq_hit && in_order;
  assign park_hit    = is_update && seq_hit && !in_order && view.ahead_near && !view.own_parked &&
                       !seq_occupied[seq_way];
  assign retry_hit   = is_update && seq_hit && !in_order && !view.stale && !park_hit && !restart;
  assign create      = is_update && !seq_hit && opening && any_free;
  assign provisional = is_update && !seq_hit && !opening && any_free && !seq_occupied[free_way];
  assign full_miss   = is_update && !seq_hit && !any_free;
  assign retry_miss  = is_update && !seq_hit && !opening && any_free && seq_occupied[free_way];
  assign evict       = seq_op.valid && seq_op.kind == KIND_EVICT && seq_valid;
  assign evict_move  = evict && seq_evict_found && !seq_evict_hold;
  assign evict_drain = evict_move && occupancy[seq_evict_index];
  assign expire      = seq_op.valid && seq_op.kind == KIND_EXPIRE && seq_valid;
  assign probe       = seq_op.valid && seq_op.kind == KIND_PROBE && seq_probe_live;

  assign target_way = seq_hit || !is_update ? seq_way : free_way;
  assign park_index = {seq_park_base[7:6] + target_way, seq_park_base[5:0]};

  // DRAIN REQUEST
  assign drain_request = (apply && view.successor_parked && !(passing && view.beyond) &&
                          seq_next_occupied[seq_way]) || evict_drain;
  assign drain_index   = evict ? seq_evict_index : {seq_next_base[7:6] + seq_way, seq_next_base[5:0]};

  // EXPIRY PROBE
  // The probe holds the parking entry in its set field. Its slot has nothing
  // that can drain, so the parked-store read needs no arbitration.
  assign probe_request = probe;
  assign probe_index   = seq_op.set;

  // OCCUPANCY UPDATE
  always_comb begin
    occupancy_set   = '0;
    occupancy_clear = '0;
    occupancy_set[park_index]    = park_hit || provisional || restart;
    occupancy_clear[drain_index] = drain_request;
    if (probe) begin
      occupancy_clear[probe_index] = 1'b1;
    end
    if (flush_clear) begin
      occupancy_clear[flush_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= (occupancy | occupancy_set) & ~occupancy_clear;
    end
  end

  // PARKING AGE
  // A check starts at each timer tick and visits the entries in order, one a
  // cycle. An entry occupied at a visit is seen, and one still occupied and
  // seen at the next visit is due and is offered as an expiry. While another
  // expiry waits for admission the check stays at a due entry, so every entry
  // that falls due at a check is offered before the check ends. A tick during
  // a check starts the next one as soon as it ends.
  assign tick        = timer_count == '0;
  assign visit       = checking;
  assign visit_due   = visit && occupancy[visit_index] && seen[visit_index];
  assign visit_wait  = visit_due && !visit_freed && allow_expire && expire_valid;
  assign visit_step  = visit && !visit_wait;
  assign check_end   = visit_step && visit_index == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking      <= 1'b0;
      check_pending <= 1'b0;
      visit_index   <= '0;
    end else begin
      if (visit_step) begin
        visit_index <= visit_index + 8'd1;
      end
      if (check_end) begin
        checking      <= check_pending || tick;
        check_pending <= 1'b0;
      end else if (tick) begin
        checking      <= 1'b1;
        check_pending <= checking;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      seen <= seen & ~occupancy_clear;
      if (visit_step) begin
        seen[visit_index] <= occupancy[visit_index] && !visit_freed;
      end
    end
  end

  // An entry freed by a drain, a probe or the BIST flush is never offered,
  // and a pending expiry whose entry is freed is withdrawn. A due entry met
  // while admission is closed stays seen, and is due again at the next check.
  assign visit_freed   = (drain_request && drain_index == visit_index) ||
                         (probe && probe_index == visit_index) ||
                         (flush_clear && flush_index == visit_index);
  assign pending_freed = (drain_request && drain_index == expire_index) ||
                         (probe && probe_index == expire_index) ||
                         (flush_clear && flush_index == expire_index);
  assign offer         = visit_due && !visit_freed && allow_expire && !expire_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expire_valid <= 1'b0;
      expire_index <= '0;
    end else if (!allow_expire || expire_taken || (expire_valid && pending_freed)) begin
      expire_valid <= 1'b0;
    end else if (offer) begin
      expire_valid <= 1'b1;
      expire_index <= visit_index;
    end
  end

  // WINDOW CHECK, FIRST HALF
  // The terms are formed from both the read state and the forwarded one, and
  // chosen at the end, because the forwarding select is late in this stage.
  typedef struct packed {
    logic [31:0] gap;
    logic [31:0] limit;
    logic [31:0] window_scaled;
    logic [31:0] ack_less_edge;
    logic [31:0] syn_edge_o;
    logic [15:0] maxwin_grown;
  } window_terms_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic window_terms_t window_terms(input flow_state_t flow, input logic [UPD_W-1:0] update);
    logic        direction;
    logic        scaling;
    logic [7:0]  segment_flags;
    logic [31:0] edge_own;
    logic [31:0] edge_other;
    logic [15:0] maxwin_own;
    logic [15:0] maxwin_other;
    logic [3:0]  shift_own;
    logic [3:0]  shift_other;
    logic [15:0] window;

    direction     = update[DIR_BIT];
    window        = update_window(update);
    segment_flags = update_flags(update);
    scaling       = flow.scale0 != NO_SCALE && flow.scale1 != NO_SCALE;
    edge_own      = direction ? flow.edge1 : flow.edge0;
    edge_other    = direction ? flow.edge0 : flow.edge1;
    maxwin_own    = direction ? flow.maxwin1 : flow.maxwin0;
    maxwin_other  = direction ? flow.maxwin0 : flow.maxwin1;
    shift_own     = scaling && !segment_flags[FLAG_SYN] ? (direction ? flow.scale1 : flow.scale0) : 4'd0;
    shift_other   = scaling ? (direction ? flow.scale0 : flow.scale1) : 4'd0;

    window_terms.gap           = edge_other - update_seq(update);
    window_terms.limit         = {16'd0, maxwin_other} << shift_other;
    window_terms.window_scaled = {16'd0, window} << shift_own;
    window_terms.ack_less_edge = update_ack(update) - edge_own;
    window_terms.syn_edge_o    = update_seq(update) + 32'd1 + {16'd0, maxwin_other};
    window_terms.maxwin_grown  = window > maxwin_own ? window : maxwin_own;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  window_terms_t read_terms;
  window_terms_t forward_terms;
  window_terms_t terms;

  assign read_terms    = window_terms(seq_state, seq_op.update);
  assign forward_terms = window_terms(write_state, seq_op.update);
  assign terms         = forward_way ? forward_terms : read_terms;

  // WINDOW STAGE REGISTER
  always_ff @(posedge clk) begin
    win_op <= seq_op;
    if (!rst_n) begin
      win_op.valid <= 1'b0;
    end
    win.way           <= target_way;
    win.apply         <= apply || create;
    win.park          <= park_hit || provisional || restart;
    win.evict         <= evict;
    win.key_write     <= create || provisional;
    win.clear_own     <= (apply && seq_op.drained) || expire;
    win.park_index    <= park_index;
    win.next_arrival  <= evict ? (evict_move ? seq_evict_arrival : seq_state.next_arrival) : arrival + 15'd1;
    // A new flow starts from an empty word and bitmap.
    win_state         <= create || provisional ? '0 : state;
    win_bitmap        <= create || provisional ? '0 : (passing ? bitmap & ~view.passed : bitmap);
    if (provisional || restart) begin
      win_state.next_arrival <= provisional_next;
    end
    win.gap           <= terms.gap;
    win.limit         <= terms.limit;
    win.window_scaled <= terms.window_scaled;
    win.ack_less_edge <= terms.ack_less_edge;
    win.syn_edge_d    <= update_ack(seq_op.update) + {16'd0, update_window(seq_op.update)};
    win.syn_edge_o    <= terms.syn_edge_o;
    win.maxwin_grown  <= terms.maxwin_grown;
    // applied updates get their outcome in window 2
    win.verdict       <= seq_op.valid && !(park_hit || provisional || restart || seq_op.kind == KIND_EVICT ||
                                           seq_op.kind == KIND_PROBE);
    if (seq_op.kind == KIND_EXPIRE) begin
      win.outcome <= seq_valid && state.tcp != ST_NONE ? OUT_RETRY : OUT_NO_FLOW;
    end else if (seq_op.kind == KIND_FLUSH || retry_hit || retry_miss) begin
      win.outcome <= OUT_RETRY;
    end else if (is_update && seq_hit && !in_order && view.stale) begin
      win.outcome <= OUT_STALE;
    end else if (full_miss) begin
      win.outcome <= OUT_TABLE_FULL;
    end else begin
      win.outcome <= OUT_NO_FLOW;
    end
    if ((is_update && seq_hit) || ((seq_op.kind == KIND_FLUSH || seq_op.kind == KIND_EXPIRE) && seq_valid)) begin
      win.verdict_state <= state.tcp;
    end else begin
      win.verdict_state <= ST_NONE;
    end
  end

endmodule
