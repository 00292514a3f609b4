// Field positions, codes and sizes shared by the top and the partition.
package ctu_pkg;

  // UPDATE FIELDS
  localparam int UPD_W = 208;
  localparam int KEY_LSB = 0;
  localparam int KEY_W = 104;
  localparam int ARR_LSB = 104;
  localparam int ARR_W = 15;
  localparam int SEQ_LSB = 119;
  localparam int ACK_LSB = 151;
  localparam int WIN_LSB = 183;
  localparam int WIN_W = 16;
  localparam int FLAGS_LSB = 199;
  localparam int DIR_BIT = 207;

  // TCP FLAG BITS
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;
  localparam int FLAG_ECE = 6;
  localparam int FLAG_CWR = 7;
  localparam logic [3:0] NO_SCALE = 4'd15;

  // VERDICT FIELDS
  localparam int VRD_W = 40;
  localparam int VRD_ARR_LSB = 0;
  localparam int VRD_SIG_LSB = 15;
  localparam int VRD_OUT_LSB = 31;
  localparam int VRD_STATE_LSB = 35;
  localparam int VRD_DRAINED_BIT = 39;

  // OUTCOMES
  typedef enum logic [3:0] {
    OUT_APPLIED = 4'd0,
    OUT_OUT_OF_WINDOW = 4'd1,
    OUT_CREATED = 4'd2,
    OUT_NO_FLOW = 4'd3,
    OUT_TABLE_FULL = 4'd4,
    OUT_STALE = 4'd5,
    OUT_RETRY = 4'd6
  } outcome_t;

  // TCP STATES
  typedef enum logic [3:0] {
    ST_NONE = 4'd0,
    ST_SYN_SENT = 4'd1,
    ST_SYN_RECV = 4'd2,
    ST_ESTABLISHED = 4'd3,
    ST_FIN_WAIT_0 = 4'd4,
    ST_FIN_WAIT_1 = 4'd5,
    ST_CLOSING = 4'd6,
    ST_CLOSED = 4'd7
  } tcp_state_t;

  // TABLE SIZES
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int PARK_SLOTS = 256;
  localparam int PARK_WINDOW = 64;
  localparam int ENGINES = 8;

  // PARTITION PORT CREDITS
  localparam int IN_QUEUE_DEPTH = 4;
  localparam int VRD_CREDITS_PER_ENGINE = 2;

  // RING FRAME
  localparam int RING_W = 48;
  localparam logic [1:0] RING_OP_READ = 2'd0;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_RESPONSE = 2'd2;
  localparam logic [1:0] RING_OP_ERROR = 2'd3;
  localparam logic [31:0] RING_ERR_RESET = 32'd1;
  localparam logic [31:0] RING_ERR_FULL = 32'd2;
  localparam logic [31:0] RING_ERR_REFUSED = 32'd3;
  localparam logic [31:0] RING_ERR_ADDRESS = 32'd4;

  // MACRO NUMBERS IN THE BIST MASK
  localparam int MACROS = 14;

endpackage
