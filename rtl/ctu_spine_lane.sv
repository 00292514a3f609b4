// One spine lane from its source row to every row, registered at each row it crosses.
module ctu_spine_lane #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 8,  // low bits that are flags and take the reset
  parameter int ROWS = 4,
  parameter int SOURCE_ROW = 0
) (
  input  logic                       clk,
  input  logic [ROWS-1:0]            row_rst_n,
  input  logic [WIDTH-1:0]           source,
  output logic [ROWS-1:0][WIDTH-1:0] tap
);

  // A row's tap is what a register at that row may capture. The source row
  // and its neighbors see the source itself, and each further row sees the
  // stage held at the row before it, so no wire spans more than one row.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int DISTANCE = row > SOURCE_ROW ? row - SOURCE_ROW : SOURCE_ROW - row;
    localparam int PREVIOUS = row > SOURCE_ROW ? row - 1 : row + 1;
    localparam bit BEYOND = row > SOURCE_ROW ? row + 1 < ROWS : row > 0;

    if (DISTANCE >= 1 && BEYOND) begin : g_stage
      logic [WIDTH-1:0] stage;

      always_ff @(posedge clk) begin
        stage <= tap[row];
        if (!row_rst_n[row]) begin
          stage[RESET_WIDTH-1:0] <= '0;
        end
      end
    end else begin : g_pass
      logic unused_reset;

      assign unused_reset = row_rst_n[row];
    end

    if (DISTANCE <= 1) begin : g_near
      assign tap[row] = source;
    end else begin : g_far
      assign tap[row] = g_row[PREVIOUS].g_stage.stage;
    end
  end

endmodule
