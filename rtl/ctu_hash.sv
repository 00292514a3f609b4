// CRC-32C of the flow key, or of a slice of it, written as one parity tree per hash bit.
module ctu_hash
  import ctu_pkg::*;
#(
  parameter int KEY_FIRST = 0,       // key bit that the slice starts at
  parameter int KEY_COUNT = KEY_W,
  parameter int HASH_LSB = 0,
  parameter int HASH_MSB = 31
) (
  input  logic [31:0]             seed,
  input  logic [KEY_COUNT-1:0]    key,
  output logic [HASH_MSB:HASH_LSB] hash
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;  // reflected

  // BIT-SERIAL REFERENCE
  function automatic logic [31:0] crc_bits(logic [31:0] start, logic [KEY_W-1:0] data);
    logic [31:0] crc;
    crc = start;
    for (int i = 0; i < KEY_W; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? POLYNOMIAL : 32'h0);
    end
    return crc;
  endfunction

  // MASKS
  // The CRC is linear in seed and key together, so each hash bit is the
  // parity of a fixed subset of their bits. The subsets are found at
  // elaboration by running the bit-serial form on one set input at a time.
  localparam int INPUTS = 32 + KEY_COUNT;  // seed first, then the key slice

  function automatic logic [31:0][INPUTS-1:0] input_masks();
    logic [31:0][INPUTS-1:0] masks;
    logic [31:0] column;
    for (int j = 0; j < INPUTS; j++) begin
      if (j < 32) begin
        column = crc_bits(32'h1 << j, '0);
      end else begin
        column = crc_bits(32'h0, KEY_W'(1) << (KEY_FIRST + j - 32));
      end
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][INPUTS-1:0] MASK = input_masks();

  // PARITY TREES
  always_comb begin
    for (int i = HASH_LSB; i <= HASH_MSB; i++) begin
      hash[i] = ^({key, seed} & MASK[i]);
    end
  end

endmodule
