// Second half of the window check, TCP state machine and the write-stage register.
module ctu_window (
  input  logic             clk,
  input  logic             rst_n,

  // WINDOW STAGE REGISTER
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctu_part_pkg::op_t win_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  ctu_part_pkg::flow_state_t win_state,
  input  logic [63:0]      win_bitmap,
  input  ctu_part_pkg::window_stage_t win,

  // VERDICT SLOT GIVEN BACK BY A PARK
  output logic             park_release,
  output logic [2:0]       park_engine,

  // WRITE STAGE
  output logic             write_valid,
  output logic             write_touch,
  output logic             write_key,
  output logic [7:0]       write_set,
  output logic [1:0]       write_way,
  output logic [103:0]     write_key_value,
  output ctu_part_pkg::flow_state_t write_state,
  output logic [63:0]      write_bitmap,
  output logic             write_free,
  output logic             write_park,
  output logic [7:0]       write_park_index,
  output ctu_part_pkg::park_word_t write_park_word,

  // VERDICT
  output logic             verdict_valid,
  output logic [39:0]      verdict_data,
  output logic [2:0]       verdict_engine,
  output logic             parked_event,
  output logic             expired_event
);

  import ctu_pkg::*;
  import ctu_part_pkg::*;

  logic             dir;
  logic [7:0]       flags;
  logic             fin;
  logic             syn;
  logic             rst;
  logic             ack;
  logic [3:0]       offered_scale;
  logic [15:0]      window;
  logic [3:0]       state_code;
  logic [31:0]      ack_edge;

  logic             checked;
  logic             in_window;
  logic             ack_edge_ahead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      ack_edge_step;  // only its sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]       slot;
  logic             closed;
  logic             row_create;
  logic             row_no_flow;
  logic             row_handshake;
  logic             out_of_window;
  logic [3:0]       fin_wait;

  flow_state_t      next_state;
  logic [63:0]      next_bitmap;
  logic [3:0]       outcome;
  logic [3:0]       verdict_state;
  logic             touch;

  logic [UPD_W-1:0] write_update;
  logic [2:0]       write_engine;
  logic [7:0]       write_sig;
  logic             write_drained;
  logic [3:0]       write_outcome;
  logic [3:0]       write_verdict_state;

  // SEGMENT FIELDS
  assign dir           = win_op.update[DIR_BIT];
  assign flags         = update_flags(win_op.update);
  assign fin           = flags[FLAG_FIN];
  assign syn           = flags[FLAG_SYN];
  assign rst           = flags[FLAG_RST];
  assign ack           = flags[FLAG_ACK];
  assign offered_scale = {flags[FLAG_CWR], flags[FLAG_ECE], flags[FLAG_URG], flags[FLAG_PSH]};
  assign window        = update_window(win_op.update);
  assign slot          = win_op.update[ARR_LSB +: 6];
  assign state_code    = win_state.tcp;
  assign fin_wait      = dir ? ST_FIN_WAIT_1 : ST_FIN_WAIT_0;

  // WINDOW CHECK, SECOND HALF
  assign checked        = state_code == ST_ESTABLISHED || state_code == ST_FIN_WAIT_0 ||
                          state_code == ST_FIN_WAIT_1 || state_code == ST_CLOSING;
  assign in_window      = win.gap <= win.limit;
  assign out_of_window  = checked && !in_window;
  assign ack_edge       = update_ack(win_op.update) + win.window_scaled;
  assign ack_edge_step  = win.ack_less_edge + win.window_scaled;
  assign ack_edge_ahead = !ack_edge_step[31];

  // STATE TABLE
  assign closed        = state_code == ST_NONE || state_code == ST_CLOSED;
  assign row_create    = closed && syn && !ack;
  assign row_no_flow   = closed && !row_create;
  assign row_handshake = !rst && state_code == ST_SYN_SENT && dir != win_state.orig && syn && ack;

  always_comb begin
    next_state  = win_state;
    next_bitmap = win_bitmap;
    outcome     = win.outcome;

    if (win.apply) begin
      next_state.next_arrival = win.next_arrival;
      if (out_of_window) begin
        outcome = OUT_OUT_OF_WINDOW;
      end else if (row_create) begin
        outcome            = OUT_CREATED;
        next_state.tcp     = ST_SYN_SENT;
        next_state.orig    = dir;
        next_state.edge0   = '0;
        next_state.edge1   = '0;
        next_state.maxwin0 = dir ? 16'd0 : window;
        next_state.maxwin1 = dir ? window : 16'd0;
        next_state.scale0  = dir ? NO_SCALE : offered_scale;
        next_state.scale1  = dir ? offered_scale : NO_SCALE;
      end else if (row_no_flow) begin
        outcome = OUT_NO_FLOW;
      end else begin
        outcome = OUT_APPLIED;

        // state
        if (rst) begin
          next_state.tcp = ST_CLOSED;
        end else if (row_handshake) begin
          next_state.tcp = ST_SYN_RECV;
        end else if (state_code == ST_SYN_RECV && dir == win_state.orig && ack && !syn) begin
          next_state.tcp = fin ? fin_wait : ST_ESTABLISHED;
        end else if (state_code == ST_ESTABLISHED && fin) begin
          next_state.tcp = fin_wait;
        end else if (fin && ((state_code == ST_FIN_WAIT_0 && dir) || (state_code == ST_FIN_WAIT_1 && !dir))) begin
          next_state.tcp = ST_CLOSING;
        end else if (state_code == ST_CLOSING && ack && !fin) begin
          next_state.tcp = ST_CLOSED;
        end

        // window fields
        if (row_handshake) begin
          if (dir) begin
            next_state.scale1  = offered_scale;
            next_state.maxwin1 = window;
            next_state.edge1   = win.syn_edge_d;
            next_state.edge0   = win.syn_edge_o;
          end else begin
            next_state.scale0  = offered_scale;
            next_state.maxwin0 = window;
            next_state.edge0   = win.syn_edge_d;
            next_state.edge1   = win.syn_edge_o;
          end
        end else if (ack) begin
          if (state_code == ST_SYN_SENT || state_code == ST_SYN_RECV || ack_edge_ahead) begin
            if (dir) begin
              next_state.edge1 = ack_edge;
            end else begin
              next_state.edge0 = ack_edge;
            end
          end
          if (dir) begin
            next_state.maxwin1 = win.maxwin_grown;
          end else begin
            next_state.maxwin0 = win.maxwin_grown;
          end
        end
      end
    end

    if (win.evict) begin
      next_state.tcp          = ST_CLOSED;
      next_state.next_arrival = win.next_arrival;
    end

    // A released update keeps its bit until it is admitted again, so that
    // its way is not taken while it is on its way back.
    if (win.park) begin
      next_bitmap[slot] = 1'b1;
    end
    if (win.clear_own) begin
      next_bitmap[slot] = 1'b0;
    end
  end

  assign verdict_state = win.apply ? next_state.tcp : win.verdict_state;
  assign touch         = win_op.valid && (win.apply || win.park || win.evict || win.clear_own);

  // VERDICT SLOT RELEASE
  assign park_release = win_op.valid && win.park;
  assign park_engine  = win_op.engine;

  // WRITE STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_touch   <= 1'b0;
      write_key     <= 1'b0;
      write_park    <= 1'b0;
      verdict_valid <= 1'b0;
      expired_event <= 1'b0;
    end else begin
      write_valid   <= win_op.valid;
      write_touch   <= touch;
      write_key     <= win_op.valid && win.key_write;
      write_park    <= win_op.valid && win.park;
      verdict_valid <= win_op.valid && win.verdict;
      expired_event <= win_op.valid && win_op.kind == KIND_EXPIRE;
    end
  end

  // The parked word, the key write and the verdict share one copy of the
  // operation's fields.
  always_ff @(posedge clk) begin
    write_set           <= win_op.set;
    write_way           <= win.way;
    write_update        <= win_op.update;
    write_engine        <= win_op.engine;
    write_sig           <= win_op.sig;
    write_drained       <= win_op.drained;
    write_outcome       <= outcome;
    write_verdict_state <= verdict_state;
    write_state         <= next_state;
    write_bitmap        <= next_bitmap;
    write_free          <= (next_state.tcp == ST_NONE || next_state.tcp == ST_CLOSED) && next_bitmap == '0;
    write_park_index    <= win.park_index;
  end

  assign parked_event    = write_park;
  assign write_key_value = update_key(write_update);
  assign write_park_word = '{spare: '0, valid: 1'b1, sig: write_sig, engine: write_engine, way: write_way,
                             set: write_set, update: write_update};
  assign verdict_data    = {write_drained, write_verdict_state, write_outcome, write_sig, write_set,
                            update_arrival(write_update)};
  assign verdict_engine  = write_engine;

endmodule
