// Engine ingress: input register, key hash and a small pool that launches updates onto the spine.
module ctu_ingress
  import ctu_pkg::*;
#(
  parameter int NUM_PARTITIONS = 8,
  parameter int POOL_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,   // opens the clock gates in scan shift
  input  logic                      enable,        // traffic enabled and every sweep ended
  input  logic [31:0]               seed_term,     // seed's share of the hash, static in traffic

  // engine port
  input  logic                      upd_take,      // valid and ready at the pins
  input  logic [UPD_W-1:0]          upd_data,
  output logic                      ready,         // before the reset gate

  // spine
  output logic [NUM_PARTITIONS-1:0] lane_target,   // one-hot partition, zero when idle
  output logic [UPD_W+15:0]         lane_payload,  // signature bits 15..8, set, update
  input  logic [NUM_PARTITIONS-1:0] slot_freed,
  output logic                      taken
);

  localparam int PAYLOAD_W = UPD_W + 16;
  localparam int COUNT_W = $clog2(POOL_DEPTH + 1);
  localparam int INDEX_W = $clog2(NUM_PARTITIONS);
  localparam int INDEX_LSB = NUM_PARTITIONS == 1 << INDEX_W ? 32 - INDEX_W : 16;

  // INPUT REGISTER
  logic             input_valid;
  logic [UPD_W-1:0] input_data;

  always_ff @(posedge clk) begin
    input_data <= upd_data;
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= upd_take;
    end
  end

  assign taken = input_valid;

  // HASH
  logic [15:0]               seed_low;   // local copies of the seed's share
  logic [31:INDEX_LSB]       seed_high;
  logic [15:0]               key_low;
  logic [31:INDEX_LSB]       key_high;
  logic [15:0]               hash;
  logic [31:INDEX_LSB]       index_hash;
  logic [INDEX_W-1:0]        index;
  logic [NUM_PARTITIONS-1:0] target;

  always_ff @(posedge clk) begin
    seed_low <= seed_term[15:0];
    seed_high <= seed_term[31:INDEX_LSB];
  end

  ctu_hash #(
    .HASH_MSB(15)
  ) u_hash_low (
    .seed('0),
    .key (input_data[KEY_LSB +: KEY_W]),
    .hash(key_low)
  );

  ctu_hash #(
    .HASH_LSB(INDEX_LSB)
  ) u_hash_high (
    .seed('0),
    .key (input_data[KEY_LSB +: KEY_W]),
    .hash(key_high)
  );

  assign hash = key_low ^ seed_low;
  assign index_hash = key_high ^ seed_high;

  if (INDEX_LSB == 16) begin : g_scaled
    assign index = INDEX_W'((20'(index_hash) * 20'(NUM_PARTITIONS)) >> 16);
  end else begin : g_power_of_two
    logic unused_seed;

    assign index = index_hash;
    assign unused_seed = ^seed_term[INDEX_LSB-1:16];
  end

  always_comb begin
    target = '0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      target[p] = index == INDEX_W'(p);
    end
  end

  // POOL
  // Entries keep their place, and an age matrix orders them. The oldest
  // entry whose partition slot is free leaves for the launch register. The
  // new update is the youngest, so it leaves straight from the input
  // register only when no entry can, which keeps updates of this engine to
  // one partition in order and the hash out of the choice among the
  // entries. Each entry loads through its own clock gate.
  logic [POOL_DEPTH-1:0]                     entry_valid;
  logic [POOL_DEPTH-1:0][NUM_PARTITIONS-1:0] entry_target;
  logic [POOL_DEPTH-1:0][PAYLOAD_W-1:0]      entry_payload;
  logic [POOL_DEPTH-1:0][POOL_DEPTH-1:0]     older;   // [i][j]: entry i came before entry j
  logic [NUM_PARTITIONS-1:0]                 credit;  // slot free at each partition

  logic [POOL_DEPTH-1:0]                     eligible;
  logic [POOL_DEPTH-1:0]                     pick;    // entry that leaves in this cycle
  logic                                      pick_new;
  logic [POOL_DEPTH-1:0]                     remaining;
  logic [POOL_DEPTH-1:0]                     insert;
  logic [POOL_DEPTH-1:0][POOL_DEPTH-1:0]     older_next;

  always_comb begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      eligible[i] = entry_valid[i] && (entry_target[i] & credit) != '0;
    end
    for (int i = 0; i < POOL_DEPTH; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < POOL_DEPTH; j++) begin
        if (eligible[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  assign pick_new = input_valid && eligible == '0 && (target & credit) != '0;
  assign remaining = entry_valid & ~pick;

  // The new update is written to the lowest place that is empty or being
  // left, and kept there unless it leaves at once. Ready leaves room for it.
  always_comb begin
    insert = '0;
    for (int i = POOL_DEPTH - 1; i >= 0; i--) begin
      if (!remaining[i]) begin
        insert = '0;
        insert[i] = input_valid;
      end
    end
  end

  always_comb begin
    older_next = older;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      if (insert[i]) begin
        for (int j = 0; j < POOL_DEPTH; j++) begin
          older_next[j][i] = remaining[j];
          older_next[i][j] = 1'b0;
        end
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < POOL_DEPTH; i++) begin : g_entry
    logic                      entry_clk;
    logic [NUM_PARTITIONS-1:0] entry_target_q;
    logic [PAYLOAD_W-1:0]      entry_payload_q;

    ctu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (insert[i]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_target_q <= target;
      entry_payload_q <= {hash[15:8], hash[7:0], input_data};
    end

    assign entry_target[i] = entry_target_q;
    assign entry_payload[i] = entry_payload_q;
  end

  // LAUNCH REGISTER
  // The lane leaves from flops, so the first wire to the next row carries
  // no logic in front of it.
  logic [NUM_PARTITIONS-1:0] launch_target;
  logic [PAYLOAD_W-1:0]      launch_payload;
  logic                      launch_clk;

  always_comb begin
    launch_target = target & {NUM_PARTITIONS{pick_new}};
    launch_payload = {hash[15:8], hash[7:0], input_data} & {PAYLOAD_W{pick_new}};
    for (int i = 0; i < POOL_DEPTH; i++) begin
      launch_target = launch_target | (entry_target[i] & {NUM_PARTITIONS{pick[i]}});
      launch_payload = launch_payload | (entry_payload[i] & {PAYLOAD_W{pick[i]}});
    end
  end

  ctu_clock_gate u_launch_clock_gate (
    .clk        (clk),
    .enable     (pick != '0 || pick_new),
    .test_enable(test_enable),
    .gated_clk  (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    lane_payload <= launch_payload;
  end

  // A slot is freed only after its update reached the partition's arbiter,
  // so a launch and a return never meet on one credit.
  always_ff @(posedge clk) begin
    older <= older_next;
    if (!rst_n) begin
      entry_valid <= '0;
      credit <= '1;
      lane_target <= '0;
    end else begin
      entry_valid <= remaining | (insert & {POOL_DEPTH{!pick_new}});
      credit <= (credit & ~launch_target) | slot_freed;
      lane_target <= launch_target;
    end
  end

  // READY
  // Ready is registered, so it leaves room for the update in the input
  // register and for one that may be taken while ready is high.
  logic [COUNT_W:0] committed;

  assign committed = (COUNT_W + 1)'($countones(remaining)) + (COUNT_W + 1)'(input_valid) + (COUNT_W + 1)'(ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= enable && committed < (COUNT_W + 1)'(POOL_DEPTH);
    end
  end

endmodule
