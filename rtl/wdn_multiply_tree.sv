module wdn_multiply_tree #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // b is cut into two-bit digits. The first stage forms a times each digit
  // and every later stage adds neighbouring rows, so no stage has more than
  // one carry-propagate add.
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int LEVELS = $clog2(DIGITS);
  localparam int B_PADDED = 2 * DIGITS;

  logic [B_PADDED-1:0] b_padded;
  assign b_padded = B_PADDED'(b);

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;
    localparam int ROWS = (DIGITS + SPAN - 1) / SPAN;

    for (genvar j = 0; j < ROWS; j++) begin : g_row
      localparam int COVERED = (DIGITS - j * SPAN < SPAN) ? DIGITS - j * SPAN : SPAN;
      localparam int WIDTH = A_WIDTH + 2 * COVERED;

      logic [WIDTH-1:0] sum_q;

      if (l == 0) begin : g_digit
        logic [1:0] digit;
        assign digit = b_padded[2*j+1:2*j];

        always_ff @(posedge clk) begin
          sum_q <= WIDTH'(digit[0] ? a : '0) + (WIDTH'(digit[1] ? a : '0) << 1);
        end
      end else if (2 * j + 1 < (DIGITS + SPAN / 2 - 1) / (SPAN / 2)) begin : g_add
        localparam int SHIFT = SPAN;

        always_ff @(posedge clk) begin
          sum_q <= WIDTH'(g_level[l-1].g_row[2*j].sum_q) + (WIDTH'(g_level[l-1].g_row[2*j+1].sum_q) << SHIFT);
        end
      end else begin : g_pass
        always_ff @(posedge clk) begin
          sum_q <= WIDTH'(g_level[l-1].g_row[2*j].sum_q);
        end
      end
    end
  end

  assign product = g_level[LEVELS].g_row[0].sum_q[A_WIDTH+B_WIDTH-1:0];

endmodule
