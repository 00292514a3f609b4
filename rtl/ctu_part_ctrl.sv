// Partition control: admission phase, clearing sweep and the BIST sequence.
module ctu_part_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // ADMISSION
  output logic             admit_cycle,
  output logic             allow_queue,
  output logic             allow_drain,

  // CLEARING SWEEP
  output logic             sweep_write,
  output logic [7:0]       sweep_set,
  output logic             sweep_done,
  output logic             grant_all,

  // PARKED-UPDATE TIMER
  input  logic [23:0]      timeout_period,
  output logic [23:0]      timer_count,

  // BIST SEQUENCE
  input  logic             bist_start,
  input  logic [255:0]     occupancy,
  input  logic             entry_free,
  input  logic             pipeline_idle,
  output logic             flush_request,
  output logic [7:0]       flush_index,
  output logic             march_start,
  input  logic             march_running,
  output logic             bist_active
);

  typedef enum logic [2:0] {
    SWEEP,
    RUN,
    FLUSH,
    FLUSH_WAIT,
    MARCH_START,
    MARCH
  } control_state_t;

  control_state_t state;
  logic           phase;
  logic [7:0]     pointer;
  logic           after_reset;    // the sweep in progress follows a core reset
  logic           march_seen;
  logic           scan_step;

  // ADMISSION PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign admit_cycle = !phase;
  // An accepted BIST start stops admission at once, in the cycle before the
  // flush begins.
  assign allow_queue = state == RUN && !bist_start;
  assign allow_drain = state == RUN || state == FLUSH || state == FLUSH_WAIT;

  // FLUSH SCAN
  // Requests are made in odd cycles so that the parked store is read in the
  // following even cycle, like a drain.
  assign flush_request = state == FLUSH && occupancy[pointer] && phase && entry_free;
  assign flush_index   = pointer;
  assign scan_step     = state == FLUSH && (!occupancy[pointer] || flush_request);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SWEEP;
      pointer     <= '0;
      after_reset <= 1'b1;
      march_seen  <= 1'b0;
    end else begin
      unique case (state)
        SWEEP: begin
          pointer <= pointer + 8'd1;
          if (pointer == 8'hff) begin
            state       <= RUN;
            after_reset <= 1'b0;
          end
        end
        RUN: begin
          if (bist_start) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (scan_step) begin
            pointer <= pointer + 8'd1;
            if (pointer == 8'hff) begin
              state <= FLUSH_WAIT;
            end
          end
        end
        FLUSH_WAIT: begin
          if (pipeline_idle) begin
            state <= MARCH_START;
          end
        end
        MARCH_START: begin
          march_seen <= 1'b0;
          state      <= MARCH;
        end
        MARCH: begin
          if (march_running) begin
            march_seen <= 1'b1;
          end else if (march_seen) begin
            state <= SWEEP;
          end
        end
      endcase
    end
  end

  assign march_start = state == MARCH_START;
  assign bist_active = state == FLUSH || state == FLUSH_WAIT || state == MARCH_START || state == MARCH;

  // PARKED-UPDATE TIMER
  // A tick is the cycle with the count at 0. Counting up against the period
  // lets a shorter period take effect at once.
  always_ff @(posedge clk) begin
    if (!rst_n || timer_count >= timeout_period - 24'd1) begin
      timer_count <= '0;
    end else begin
      timer_count <= timer_count + 24'd1;
    end
  end

  // CLEARING SWEEP
  assign sweep_write = state == SWEEP;
  assign sweep_set   = pointer;
  assign sweep_done  = state != SWEEP;
  assign grant_all   = state == SWEEP && pointer == 8'hff && after_reset;

endmodule
