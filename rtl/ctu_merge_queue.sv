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
  // can never overflow. Every arriving verdict is stored, and entries load
  // through their own clock gates.
  logic [NUM_PARTITIONS-1:0]                  pop;      // entry that leaves in this cycle
  logic [NUM_PARTITIONS-1:0][1:0]             count;
  logic [NUM_PARTITIONS-1:0]                  write_pointer;
  logic [NUM_PARTITIONS-1:0]                  read_pointer;
  logic [NUM_PARTITIONS-1:0][1:0][VRD_W-1:0] entry;

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_queue
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic             entry_clk;
      logic [VRD_W-1:0] data;

      ctu_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (lane_valid[p] && write_pointer[p] == 1'(e)),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= lane_data[p];
      end

      assign entry[p][e] = data;
    end
  end

  // NEXT SELECTION
  // The queue that leaves in the next cycle is chosen from the counts after
  // this cycle and registered, so the output register sees only a
  // multiplexer behind the pop flops. A verdict therefore spends at least
  // one cycle in its queue. The round robin moves on from the registered
  // pop, a cycle late, which keeps the lanes off its pointer; a queue may
  // then leave twice in a row, and no queue waits more than two rounds.
  logic [NUM_PARTITIONS-1:0] waiting_next;
  logic [NUM_PARTITIONS-1:0] pop_next;

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      waiting_next[p] = lane_valid[p] || count[p] == 2'd2 || (count[p] == 2'd1 && !pop[p]);
    end
  end

  ctu_round_robin #(
    .WIDTH(NUM_PARTITIONS)
  ) u_round_robin (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(waiting_next),
    .served (pop),
    .grant  (pop_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      pop <= '0;
    end else begin
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        count[p] <= count[p] + 2'(lane_valid[p]) - 2'(pop[p]);
        write_pointer[p] <= write_pointer[p] ^ lane_valid[p];
        read_pointer[p] <= read_pointer[p] ^ pop[p];
      end
      pop <= pop_next;
    end
  end

  // The pop flops also return the credit, one cycle before the verdict
  // leaves the output register.
  assign credit = pop;

  // OUTPUT
  logic [VRD_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      selected = selected | (entry[p][read_pointer[p]] & {VRD_W{pop[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_data <= '0;
    end else begin
      vrd_valid <= pop != '0;
      vrd_data <= selected;
    end
  end

endmodule
