// Round-robin grant among requesters, starting after the last one granted.
module ctu_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] served,  // one-hot, the search starts after it from the next cycle
  output logic [WIDTH-1:0] grant    // one-hot, zero when nothing requests
);

  logic [WIDTH-1:0] above;  // requesters after the last one served
  logic [WIDTH-1:0] request_above;
  logic [WIDTH-1:0] first_above;
  logic [WIDTH-1:0] first;

  assign request_above = request & above;

  // LOWEST REQUEST
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      first_above[i] = request_above[i];
      first[i] = request[i];
      for (int j = 0; j < i; j++) begin
        first_above[i] = first_above[i] & ~request_above[j];
        first[i] = first[i] & ~request[j];
      end
    end
  end

  assign grant = request_above != '0 ? first_above : first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (served != '0) begin
      above <= ~(served | (served - 1'b1));
    end
  end

endmodule
