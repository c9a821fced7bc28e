module wdn_lift_row_fwd #(
  parameter int PERIOD = 1,
  parameter int SIDE_BITS = 13
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [SIDE_BITS-1:0]  in_side,
  input  logic signed [17:0]    in_even,
  input  logic signed [17:0]    in_odd,

  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_last,
  output logic [SIDE_BITS-1:0]  out_side,
  output logic signed [17:0]    out_low,
  output logic signed [17:0]    out_high
);

  localparam int FLAGS = SIDE_BITS + 2;

  logic                 held_valid_q;
  logic                 held_first_q;
  logic                 held_last_q;
  logic [SIDE_BITS-1:0] held_side_q;
  logic signed [17:0]   held_even_q;
  logic signed [17:0]   held_odd_q;
  logic [2:0]           held_age_q;
  logic                 flush;
  logic                 emit;
  logic                 mirror;

  logic [4:0]             valid_q;
  logic [4:0][FLAGS-1:0]  flags_q;
  logic signed [17:0]     even_a_q;
  logic signed [17:0]     odd_a_q;
  logic signed [17:0]     next_a_q;
  logic signed [18:0]     sum_b_q;
  logic signed [17:0]     even_b_q;
  logic signed [17:0]     odd_b_q;
  logic signed [17:0]     high_c_q;
  logic signed [17:0]     even_c_q;
  logic signed [17:0]     high_prev_q;
  logic signed [18:0]     update_d_q;
  logic signed [17:0]     high_d_q;
  logic signed [17:0]     even_d_q;
  logic signed [17:0]     low_e_q;
  logic signed [17:0]     high_e_q;

  // hold one pair until the next arrives
  // The last pair of a row is sent one pair time later, mirrored, or with the
  // first pair of the next row if that comes first.
  assign flush = held_valid_q & held_last_q & (held_age_q == 3'(PERIOD - 1));
  assign emit = held_valid_q & (in_valid | flush);
  assign mirror = held_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_age_q <= '0;
    end else if (in_valid) begin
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
    if (in_valid) begin
      held_first_q <= in_first;
      held_last_q <= in_last;
      held_side_q <= in_side;
      held_even_q <= in_even;
      held_odd_q <= in_odd;
    end
  end

  a_cadence : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid & !in_first |-> held_valid_q & !held_last_q)
    else $error("forward row stage got a pair outside a row");

  // stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:0], emit};
    end
  end

  always_ff @(posedge clk) begin
    flags_q <= {flags_q[3:0], {held_first_q, held_last_q, held_side_q}};
  end

  // predict
  always_ff @(posedge clk) begin
    even_a_q <= held_even_q;
    odd_a_q <= held_odd_q;
    next_a_q <= mirror ? held_even_q : in_even;

    sum_b_q <= 19'(even_a_q) + 19'(next_a_q);
    even_b_q <= even_a_q;
    odd_b_q <= odd_a_q;

    high_c_q <= 18'(odd_b_q - (sum_b_q >>> 1));
    even_c_q <= even_b_q;
  end

  // update
  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      high_prev_q <= high_c_q;
    end
  end

  always_ff @(posedge clk) begin
    update_d_q <= 19'(flags_q[2][FLAGS-1] ? high_c_q : high_prev_q) + 19'(high_c_q) + 19'sd2;
    high_d_q <= high_c_q;
    even_d_q <= even_c_q;

    low_e_q <= 18'(even_d_q + (update_d_q >>> 2));
    high_e_q <= high_d_q;
  end

  assign out_valid = valid_q[4];
  assign out_first = flags_q[4][FLAGS-1];
  assign out_last = flags_q[4][FLAGS-2];
  assign out_side = flags_q[4][SIDE_BITS-1:0];
  assign out_low = low_e_q;
  assign out_high = high_e_q;

endmodule
