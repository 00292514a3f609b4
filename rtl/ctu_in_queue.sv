// Four-entry input queue with its credit return toward the arbiter.
module ctu_in_queue #(
  parameter int WIDTH = 227
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  input  logic             grant_all,   // sweep after reset has ended
  output logic             credit,
  output logic             occupied
);

  import ctu_pkg::*;

  logic [WIDTH-1:0] entry [IN_QUEUE_DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       owed;   // credits not yet returned

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data  = entry[read_pointer];
  assign occupied   = head_valid;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + (grant_all ? 3'(IN_QUEUE_DEPTH) : 3'd0) + {2'b0, pop} - {2'b0, owed != 3'd0};
    end
  end

  assign credit = owed != 3'd0;

endmodule
