// Way macros, read capture and key match of the flow table.
module ctu_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // ADMISSION
  input  ctu_part_pkg::op_t admit_op,

  // CLEARING SWEEP
  input  logic             sweep_write,
  input  logic [7:0]       sweep_set,

  // WRITE STAGE, ALSO FORWARDED TO THE READ CAPTURE
  input  logic             write_touch,
  input  logic             write_key,
  input  logic [7:0]       write_set,
  input  logic [1:0]       write_way,
  input  logic [103:0]     write_key_value,
  input  ctu_part_pkg::flow_state_t write_state,
  input  logic [63:0]      write_bitmap,

  // WAY TAKEN BY THE OPERATION IN WINDOW 2
  input  logic             alloc_valid,
  input  logic [7:0]       alloc_set,
  input  logic [1:0]       alloc_way,
  input  logic [103:0]     alloc_key,

  // BIST
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wbit,
  input  logic             bist_cmp,
  input  logic             bist_ebit,
  input  logic             bist_clear,
  output logic [11:0]      collar_fail,

  // READ AND MATCH STAGE OPERATIONS
  output logic             read_valid,
  output logic [7:0]       read_set,
  output logic [5:0]       read_slot,
  output ctu_part_pkg::op_t match_op,
  output logic [1:0]       match_way,

  // SEQUENCE STAGE INPUTS
  output ctu_part_pkg::op_t seq_op,
  output logic             seq_hit,
  output logic             seq_valid,
  output logic [1:0]       seq_way,
  output ctu_part_pkg::flow_state_t seq_state,
  output logic [63:0]      seq_bitmap,
  output logic [3:0]       seq_free,

  // EVICTION SEARCH FOR THE SEQUENCE STAGE
  output logic             seq_evict_hold,       // bit N set: a drain is on its way back
  output logic             seq_evict_found,
  output logic [14:0]      seq_evict_arrival,    // first parked arrival after N
  output logic [7:0]       seq_evict_index
);

  import ctu_pkg::*;
  import ctu_part_pkg::*;

  logic [127:0]     key_rdata    [WAYS];
  logic [127:0]     state_rdata  [WAYS];
  logic [63:0]      bitmap_rdata [WAYS];
  logic [WAYS-1:0]  key_ce;
  logic [WAYS-1:0]  key_we;
  logic [WAYS-1:0]  table_ce;
  logic [WAYS-1:0]  table_we;
  logic [7:0]       key_addr;
  logic [7:0]       table_addr;
  logic [127:0]     key_wdata;

  op_t              read_op;
  logic [WAYS-1:0]  forward_key;
  logic [WAYS-1:0]  forward_table;

  logic [103:0]     match_key       [WAYS];
  logic [WAYS-1:0]  match_key_valid;
  flow_state_t      match_state     [WAYS];
  logic [63:0]      match_bitmap    [WAYS];

  logic [WAYS-1:0]  taken_in_flight;
  logic             taken_key_equal;
  logic [WAYS-1:0]  way_key_equal;
  logic [WAYS-1:0]  way_valid;
  logic [WAYS-1:0]  way_hit;
  logic [WAYS-1:0]  way_free;
  logic             any_hit;
  logic [1:0]       hit_way;
  logic [1:0]       select_way;

  logic [14:0]      evict_next;
  logic [63:0]      evict_bitmap;
  logic [63:0]      evict_upper;
  logic             evict_wrapped;
  logic [5:0]       evict_first;
  logic [5:0]       evict_lowest;
  logic [5:0]       evict_above;

  // MACRO CONTROL
  // Reads come from admission in even cycles and writes from the write stage
  // in odd cycles, so the two never meet on one macro.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      table_we[w] = write_touch && write_way == 2'(w);
      table_ce[w] = admit_op.valid || table_we[w];
      key_we[w]   = sweep_write || (write_key && write_way == 2'(w));
      key_ce[w]   = admit_op.valid || key_we[w];
    end
  end

  assign table_addr = admit_op.valid ? admit_op.set : write_set;
  assign key_addr   = sweep_write ? sweep_set : table_addr;
  assign key_wdata  = sweep_write ? '0 : {23'd0, 1'b1, write_key_value};

  // WAY MACROS
  ctu_bist_collar #(.WIDTH(128)) u_key_ram0 (
    .clk(clk), .scan_en(scan_en), .ce(key_ce[0]), .we(key_we[0]), .addr(key_addr), .wdata(key_wdata),
    .rdata(key_rdata[0]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[0])
  );

  ctu_bist_collar #(.WIDTH(128)) u_key_ram1 (
    .clk(clk), .scan_en(scan_en), .ce(key_ce[1]), .we(key_we[1]), .addr(key_addr), .wdata(key_wdata),
    .rdata(key_rdata[1]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[1])
  );

  ctu_bist_collar #(.WIDTH(128)) u_key_ram2 (
    .clk(clk), .scan_en(scan_en), .ce(key_ce[2]), .we(key_we[2]), .addr(key_addr), .wdata(key_wdata),
    .rdata(key_rdata[2]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[2])
  );

  ctu_bist_collar #(.WIDTH(128)) u_key_ram3 (
    .clk(clk), .scan_en(scan_en), .ce(key_ce[3]), .we(key_we[3]), .addr(key_addr), .wdata(key_wdata),
    .rdata(key_rdata[3]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[3])
  );

  ctu_bist_collar #(.WIDTH(128)) u_state_ram0 (
    .clk(clk), .scan_en(scan_en), .ce(table_ce[0]), .we(table_we[0]), .addr(table_addr), .wdata(write_state),
    .rdata(state_rdata[0]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[4])
  );

  ctu_bist_collar #(.WIDTH(128)) u_state_ram1 (
    .clk(clk), .scan_en(scan_en), .ce(table_ce[1]), .we(table_we[1]), .addr(table_addr), .wdata(write_state),
    .rdata(state_rdata[1]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[5])
  );

  ctu_bist_collar #(.WIDTH(128)) u_state_ram2 (
    .clk(clk), .scan_en(scan_en), .ce(table_ce[2]), .we(table_we[2]), .addr(table_addr), .wdata(write_state),
    .rdata(state_rdata[2]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[6])
  );

  ctu_bist_collar #(.WIDTH(128)) u_state_ram3 (
    .clk(clk), .scan_en(scan_en), .ce(table_ce[3]), .we(table_we[3]), .addr(table_addr), .wdata(write_state),
    .rdata(state_rdata[3]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[7])
  );

  ctu_bist_collar #(.WIDTH(64)) u_bitmap_ram0 (
    .clk(clk), .scan_en(scan_en), .ce(table_ce[0]), .we(table_we[0]), .addr(table_addr), .wdata(write_bitmap),
    .rdata(bitmap_rdata[0]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[8])
  );

  ctu_bist_collar #(.WIDTH(64)) u_bitmap_ram1 (
    .clk(clk), .scan_en(scan_en), .ce(table_ce[1]), .we(table_we[1]), .addr(table_addr), .wdata(write_bitmap),
    .rdata(bitmap_rdata[1]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[9])
  );

  ctu_bist_collar #(.WIDTH(64)) u_bitmap_ram2 (
    .clk(clk), .scan_en(scan_en), .ce(table_ce[2]), .we(table_we[2]), .addr(table_addr), .wdata(write_bitmap),
    .rdata(bitmap_rdata[2]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[10])
  );

  ctu_bist_collar #(.WIDTH(64)) u_bitmap_ram3 (
    .clk(clk), .scan_en(scan_en), .ce(table_ce[3]), .we(table_we[3]), .addr(table_addr), .wdata(write_bitmap),
    .rdata(bitmap_rdata[3]), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wbit(bist_wbit), .bist_cmp(bist_cmp), .bist_ebit(bist_ebit), .bist_clear(bist_clear),
    .bist_fail(collar_fail[11])
  );

  // READ STAGE
  always_ff @(posedge clk) begin
    read_op <= admit_op;
    if (!rst_n) begin
      read_op.valid <= 1'b0;
    end
  end

  assign read_valid   = read_op.valid;
  assign read_set     = read_op.set;
  assign read_slot    = read_op.update[ARR_LSB +: 6];

  // The write stage then holds the operation admitted two slots earlier,
  // whose write lands after this read, so its way is taken from it instead.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forward_table[w] = write_touch && write_set == read_op.set && write_way == 2'(w);
      forward_key[w]   = forward_table[w] && write_key;
    end
  end

  always_ff @(posedge clk) begin
    match_op <= read_op;
    if (!rst_n) begin
      match_op.valid <= 1'b0;
    end
    for (int w = 0; w < WAYS; w++) begin
      match_key[w]       <= forward_key[w] ? write_key_value : key_rdata[w][103:0];
      match_key_valid[w] <= forward_key[w] || key_rdata[w][KEY_VALID_BIT];
      match_state[w]     <= forward_table[w] ? write_state : flow_state_t'(state_rdata[w]);
      match_bitmap[w]    <= forward_table[w] ? write_bitmap : bitmap_rdata[w];
    end
  end

  // MATCH STAGE
  // A way taken by the operation now in window 2 answers with its new key.
  assign taken_key_equal = alloc_key == update_key(match_op.update);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      taken_in_flight[w] = alloc_valid && alloc_set == match_op.set && alloc_way == 2'(w);
      way_key_equal[w]   = match_key[w] == update_key(match_op.update);
      way_valid[w]       = taken_in_flight[w] || match_key_valid[w];
      way_hit[w]         = taken_in_flight[w] ? taken_key_equal : match_key_valid[w] && way_key_equal[w];
      way_free[w]        = !taken_in_flight[w] &&
                           (!match_key_valid[w] ||
                            ((match_state[w].tcp == ST_NONE || match_state[w].tcp == ST_CLOSED) &&
                             match_bitmap[w] == '0));
    end
  end

  always_comb begin
    any_hit = 1'b0;
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        any_hit = 1'b1;
        hit_way = 2'(w);
      end
    end
  end

  assign select_way = match_op.kind == KIND_UPDATE ? hit_way : match_op.way;
  assign match_way  = select_way;

  // EVICTION SEARCH
  // An eviction is admitted behind an empty slot, so the way it names is
  // final here, and N moves to the first parked arrival after it, searching
  // upward from N mod 64 and then from bit 0 past the wrap.
  assign evict_next   = match_state[match_op.way].next_arrival;
  assign evict_bitmap = match_bitmap[match_op.way];
  assign evict_upper  = evict_bitmap & ~((64'd1 << evict_next[5:0]) - 64'd1);

  always_comb begin
    evict_lowest = '0;
    evict_above  = '0;
    for (int b = 63; b >= 0; b--) begin
      if (evict_bitmap[b]) begin
        evict_lowest = 6'(b);
      end
      if (evict_upper[b]) begin
        evict_above = 6'(b);
      end
    end
  end

  assign evict_wrapped = evict_upper == '0;
  assign evict_first   = evict_wrapped ? evict_lowest : evict_above;

  // SEQUENCE STAGE REGISTER
  always_ff @(posedge clk) begin
    seq_evict_hold    <= evict_bitmap[evict_next[5:0]];
    seq_evict_found   <= evict_bitmap != '0;
    seq_evict_arrival <= {evict_next[14:6] + {8'd0, evict_wrapped}, evict_first};
    seq_evict_index   <= match_op.set + {match_op.way, evict_first};
  end

  always_ff @(posedge clk) begin
    seq_op <= match_op;
    if (!rst_n) begin
      seq_op.valid <= 1'b0;
    end
    seq_hit        <= any_hit;
    seq_valid      <= way_valid[select_way];
    seq_way        <= select_way;
    seq_state      <= match_state[select_way];
    seq_bitmap     <= match_bitmap[select_way];
    seq_free       <= way_free;
  end

endmodule
