module wdn_lift_row_inv #(
  parameter int PERIOD = 1,
  parameter int SIDE_BITS = 13
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [SIDE_BITS-1:0]  in_side,
  input  logic signed [17:0]    in_low,
  input  logic signed [17:0]    in_high,

  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_last,
  output logic [SIDE_BITS-1:0]  out_side,
  output logic signed [17:0]    out_even,
  output logic signed [17:0]    out_odd
);

  localparam int FLAGS = SIDE_BITS + 2;

  logic                 valid_a_q;
  logic [FLAGS-1:0]     flags_a_q;
  logic signed [18:0]   update_a_q;
  logic signed [17:0]   low_a_q;
  logic signed [17:0]   high_a_q;
  logic signed [17:0]   high_prev_q;

  logic                 valid_b_q;
  logic [FLAGS-1:0]     flags_b_q;
  logic signed [17:0]   even_b_q;
  logic signed [17:0]   high_b_q;

  logic                 held_valid_q;
  logic                 held_first_q;
  logic                 held_last_q;
  logic [SIDE_BITS-1:0] held_side_q;
  logic signed [17:0]   held_even_q;
  logic signed [17:0]   held_high_q;
  logic [2:0]           held_age_q;
  logic                 flush;
  logic                 emit;

  logic [1:0]             valid_q;
  logic [1:0][FLAGS-1:0]  flags_q;
  logic signed [18:0]     sum_c_q;
  logic signed [17:0]     even_c_q;
  logic signed [17:0]     high_c_q;
  logic signed [17:0]     even_d_q;
  logic signed [17:0]     odd_d_q;

  // undo update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a_q <= 1'b0;
      valid_b_q <= 1'b0;
    end else begin
      valid_a_q <= in_valid;
      valid_b_q <= valid_a_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      high_prev_q <= in_high;
    end
  end

  always_ff @(posedge clk) begin
    flags_a_q <= {in_first, in_last, in_side};
    update_a_q <= 19'(in_first ? in_high : high_prev_q) + 19'(in_high) + 19'sd2;
    low_a_q <= in_low;
    high_a_q <= in_high;

    flags_b_q <= flags_a_q;
    even_b_q <= 18'(low_a_q - (update_a_q >>> 2));
    high_b_q <= high_a_q;
  end

  // hold one column until the next arrives
  // The last column of a row is sent one column time later, mirrored, or with
  // the first column of the next row if that comes first.
  assign flush = held_valid_q & held_last_q & (held_age_q == 3'(PERIOD - 1));
  assign emit = held_valid_q & (valid_b_q | flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_age_q <= '0;
    end else if (valid_b_q) begin
      held_valid_q <= 1'b1;
      held_age_q <= '0;
    end else begin
      if (flush) begin
        held_valid_q <= 1'b0;
      end
      held_age_q <= held_age_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_b_q) begin
      held_first_q <= flags_b_q[FLAGS-1];
      held_last_q <= flags_b_q[FLAGS-2];
      held_side_q <= flags_b_q[SIDE_BITS-1:0];
      held_even_q <= even_b_q;
      held_high_q <= high_b_q;
    end
  end

  a_cadence : assert property (@(posedge clk) disable iff (!rst_n)
    valid_b_q & !flags_b_q[FLAGS-1] |-> held_valid_q & !held_last_q)
    else $error("inverse row stage got a column outside a row");

  // predict back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], emit};
    end
  end

  always_ff @(posedge clk) begin
    flags_q <= {flags_q[0], {held_first_q, held_last_q, held_side_q}};

    sum_c_q <= 19'(held_even_q) + 19'(held_last_q ? held_even_q : even_b_q);
    even_c_q <= held_even_q;
    high_c_q <= held_high_q;

    even_d_q <= even_c_q;
    odd_d_q <= 18'(high_c_q + (sum_c_q >>> 1));
  end

  assign out_valid = valid_q[1];
  assign out_first = flags_q[1][FLAGS-1];
  assign out_last = flags_q[1][FLAGS-2];
  assign out_side = flags_q[1][SIDE_BITS-1:0];
  assign out_even = even_d_q;
  assign out_odd = odd_d_q;

endmodule
