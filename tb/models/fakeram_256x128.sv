// Simulation model of the kit's 256x128 SRAM macro, with an optional stuck bit.

// ACCESS RECORD
// One entry for each instance, in the order in which they start: its path,
// its enabled clock edges, and what its last edge did. A bench reads these
// and may clear them.
package fakeram_256x128_access_pkg;

  string       path[$];
  int unsigned edges[$];
  bit          accessed[$];
  bit          written[$];
  bit          ungated[$];   // an edge came with the enable low

endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam int BITS = 128;

  logic [BITS-1:0] mem [256];
  logic [BITS-1:0] stuck_mask;
  logic [BITS-1:0] stuck_word;
  int stuck_addr;
  int record;

  // Pieces of the pattern, split at '*', must appear in the path in order.
  function automatic bit path_matches(input string path, input string pattern);
    int from = 0;
    int start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        string piece = pattern.substr(start, i - 1);
        bit found = (piece.len() == 0);
        for (int j = from; !found && j + piece.len() <= path.len(); j++)
          if (path.substr(j, j + piece.len() - 1) == piece) begin
            found = 1;
            from = j + piece.len();
          end
        if (!found)
          return 0;
        start = i + 1;
      end
    end
    return 1;
  endfunction

  // POWER-UP CONTENT AND STUCK-BIT SELECTION
  initial begin
    string pattern;
    int bit_index;
    int value;
    record = fakeram_256x128_access_pkg::path.size();
    fakeram_256x128_access_pkg::path.push_back($sformatf("%m"));
    fakeram_256x128_access_pkg::edges.push_back(0);
    fakeram_256x128_access_pkg::accessed.push_back(1'b0);
    fakeram_256x128_access_pkg::written.push_back(1'b0);
    fakeram_256x128_access_pkg::ungated.push_back(1'b0);
    if ($value$plusargs("fill_path=%s", pattern) && path_matches($sformatf("%m"), pattern)) begin
      value = 1;
      void'($value$plusargs("fill_value=%d", value));
      for (int i = 0; i < 256; i++)
        mem[i] = {BITS{value[0]}};
    end
    stuck_mask = '0;
    stuck_word = '0;
    stuck_addr = -1;
    if ($value$plusargs("stuck_path=%s", pattern) && path_matches($sformatf("%m"), pattern)) begin
      bit_index = 0;
      value = 0;
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", value));
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      stuck_mask[bit_index % BITS] = 1'b1;
      stuck_word[bit_index % BITS] = value[0];
      $display("%m: bit %0d stuck at %0d", bit_index % BITS, value[0]);
    end
  end

  function automatic logic [BITS-1:0] stored(input logic [BITS-1:0] word, input logic [7:0] addr);
    if (stuck_addr < 0 || stuck_addr == int'(addr))
      return (word & ~stuck_mask) | (stuck_word & stuck_mask);
    return word;
  endfunction

  // ACCESS
  // The read is taken before the write, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored(mem[addr_in], addr_in);
      if (we_in)
        mem[addr_in] <= stored(wd_in, addr_in);
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      fakeram_256x128_access_pkg::edges[record]++;
      fakeram_256x128_access_pkg::accessed[record] = 1'b1;
      fakeram_256x128_access_pkg::written[record] = we_in === 1'b1;
    end else begin
      fakeram_256x128_access_pkg::ungated[record] = 1'b1;
    end
  end

endmodule
