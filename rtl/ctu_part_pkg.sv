// Words and operations that the partition's units pass between them.
package ctu_part_pkg;

  import ctu_pkg::*;

  // FLOW STATE WORD
  typedef struct packed {
    logic [3:0]  spare;
    logic [14:0] next_arrival;
    logic        orig;
    logic [3:0]  tcp;
    logic [3:0]  scale1;
    logic [3:0]  scale0;
    logic [15:0] maxwin1;
    logic [15:0] maxwin0;
    logic [31:0] edge1;
    logic [31:0] edge0;
  } flow_state_t;

  // KEY WORD
  localparam int KEY_VALID_BIT = 104;

  // OPERATION KINDS
  typedef enum logic [2:0] {
    KIND_UPDATE = 3'd0,
    KIND_EVICT = 3'd1,
    KIND_FLUSH = 3'd2,
    KIND_PROBE = 3'd3,    // parked-store read for an expiry, set holds the entry
    KIND_EXPIRE = 3'd4
  } op_kind_t;

  // OPERATION IN THE PIPELINE
  typedef struct packed {
    logic             valid;
    op_kind_t         kind;
    logic             drained;
    logic [2:0]       engine;
    logic [7:0]       sig;      // hash bits 15..8
    logic [1:0]       way;      // eviction and flush only
    logic [7:0]       set;
    logic [UPD_W-1:0] update;
  } op_t;

  // PARKED WORD
  typedef struct packed {
    logic [25:0]      spare;
    logic             valid;
    logic [7:0]       sig;
    logic [2:0]       engine;
    logic [1:0]       way;
    logic [7:0]       set;
    logic [UPD_W-1:0] update;
  } park_word_t;

  // WINDOW STAGE REGISTER
  typedef struct packed {
    logic [1:0]  way;
    logic        apply;
    logic        park;
    logic        evict;
    logic        key_write;
    logic        clear_own;    // drained or expired update frees its bitmap bit
    logic [7:0]  park_index;
    logic [14:0] next_arrival;
    logic        verdict;
    logic [3:0]  outcome;
    logic [3:0]  verdict_state;
    logic [31:0] gap;
    logic [31:0] limit;
    logic [31:0] window_scaled;
    logic [31:0] ack_less_edge;
    logic [31:0] syn_edge_d;
    logic [31:0] syn_edge_o;
    logic [15:0] maxwin_grown;
  } window_stage_t;

  // UPDATE FIELDS
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [103:0] update_key(input logic [UPD_W-1:0] update);
    return update[KEY_LSB +: KEY_W];
  endfunction

  function automatic logic [14:0] update_arrival(input logic [UPD_W-1:0] update);
    return update[ARR_LSB +: ARR_W];
  endfunction

  function automatic logic [31:0] update_seq(input logic [UPD_W-1:0] update);
    return update[SEQ_LSB +: 32];
  endfunction

  function automatic logic [31:0] update_ack(input logic [UPD_W-1:0] update);
    return update[ACK_LSB +: 32];
  endfunction

  function automatic logic [15:0] update_window(input logic [UPD_W-1:0] update);
    return update[WIN_LSB +: WIN_W];
  endfunction

  function automatic logic [7:0] update_flags(input logic [UPD_W-1:0] update);
    return update[FLAGS_LSB +: 8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
