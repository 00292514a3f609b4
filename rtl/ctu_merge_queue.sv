// Verdict merge queue of one engine port: two entries for each partition, one verdict out a cycle.
module ctu_merge_queue
  import ctu_pkg::*;
#(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,  // opens the clock gates in scan shift

  // verdict lanes at this row
  input  logic [NUM_PARTITIONS-1:0]               lane_valid,   // verdict for this engine
  input  logic [NUM_PARTITIONS-1:0][VRD_W-1:0]    lane_data,
  output logic [NUM_PARTITIONS-1:0]               credit,

  // engine port, before the reset gate
  output logic                                    vrd_valid,
  output logic [VRD_W-1:0]                        vrd_data
);

  // QUEUES
  // Each partition holds two credits for this engine, so two entries for it
  // can never overflow. When every queue is empty, the lowest-numbered
  // arriving verdict goes straight to the output register, and the others
  // are stored. Entries load through their own clock gates.
  logic [NUM_PARTITIONS-1:0]                  pop;      // stored entry leaves
  logic [NUM_PARTITIONS-1:0]                  bypass;   // arriving verdict leaves
  logic [NUM_PARTITIONS-1:0]                  store;
  logic [NUM_PARTITIONS-1:0][1:0]             count;
  logic [NUM_PARTITIONS-1:0]                  write_pointer;
  logic [NUM_PARTITIONS-1:0]                  read_pointer;
  logic [NUM_PARTITIONS-1:0][1:0][VRD_W-1:0] entry;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      store[p] = lane_valid[p] && !bypass[p];
    end
  end

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_queue
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic             entry_clk;
      logic [VRD_W-1:0] data;

      ctu_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (store[p] && write_pointer[p] == 1'(e)),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= lane_data[p];
      end

      assign entry[p][e] = data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        count[p] <= count[p] + 2'(store[p]) - 2'(pop[p]);
        write_pointer[p] <= write_pointer[p] ^ store[p];
        read_pointer[p] <= read_pointer[p] ^ pop[p];
      end
    end
  end

  // OUTPUT
  logic [NUM_PARTITIONS-1:0]            waiting;
  logic [NUM_PARTITIONS-1:0][VRD_W-1:0] head;
  logic [VRD_W-1:0]                     selected;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      waiting[p] = count[p] != 2'd0;
      head[p] = entry[p][read_pointer[p]];
    end
  end

  ctu_round_robin #(
    .WIDTH(NUM_PARTITIONS)
  ) u_round_robin (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(waiting),
    .grant  (pop)
  );

  always_comb begin
    bypass = '0;
    for (int p = NUM_PARTITIONS - 1; p >= 0; p--) begin
      if (lane_valid[p] && waiting == '0) begin
        bypass = '0;
        bypass[p] = 1'b1;
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      selected = selected | (head[p] & {VRD_W{pop[p]}}) | (lane_data[p] & {VRD_W{bypass[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_data <= '0;
      credit <= '0;
    end else begin
      vrd_valid <= (pop | bypass) != '0;
      vrd_data <= selected;
      credit <= pop | bypass;
    end
  end

endmodule
