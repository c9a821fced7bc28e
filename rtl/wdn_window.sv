module wdn_window #(
  parameter int WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   first,
  input  logic                   last,
  input  logic [2:0][WIDTH-1:0]  column,
  output logic [2*WIDTH-2:0]     centre_square,
  output logic [2*WIDTH+1:0]     sum
);

  localparam int SQUARE = 2 * WIDTH - 1;
  localparam int COLUMN = 2 * WIDTH;
  localparam int TOTAL = 2 * WIDTH + 2;

  logic [2:0][SQUARE-1:0] square;
  logic                   first_q;
  logic                   last_q;
  logic [COLUMN-1:0]      column_sum_q;
  logic [COLUMN-1:0]      column_sum_d1_q;
  logic [COLUMN-1:0]      column_sum_d2_q;
  logic [COLUMN-1:0]      centre;
  logic [COLUMN-1:0]      left;
  logic [COLUMN-1:0]      right;

  for (genvar r = 0; r < 3; r++) begin : g_row
    wdn_square #(
      .WIDTH (WIDTH),
      .SPLIT (WIDTH / 2)
    ) u_square (
      .clk    (clk),
      .value  (column[r]),
      .square (square[r])
    );
  end

  assign centre_square = square[1];

  // the first delay holds the complement, which saves the inverters between the flops
  always_ff @(posedge clk) begin
    column_sum_q <= COLUMN'(square[0]) + COLUMN'(square[1]) + COLUMN'(square[2]);
    column_sum_d1_q <= ~column_sum_q;
    column_sum_d2_q <= ~column_sum_d1_q;
  end

  assign centre = ~column_sum_d1_q;

  // flags of the beat in the centre
  wdn_delay #(
    .WIDTH (2),
    .DEPTH (4)
  ) u_flags (
    .clk (clk),
    .d   ({first, last}),
    .q   ({first_q, last_q})
  );

  // columns -1 and N mirror to 1 and N-2
  assign left = first_q ? column_sum_q : column_sum_d2_q;
  assign right = last_q ? column_sum_d2_q : column_sum_q;

  always_ff @(posedge clk) begin
    sum <= TOTAL'(left) + TOTAL'(centre) + TOTAL'(right);
  end

endmodule
