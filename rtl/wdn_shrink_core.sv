module wdn_shrink_core #(
  parameter int SETS = 1,
  parameter int WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   params_load,
  input  logic [SETS-1:0][15:0]  noise_var,
  input  logic [7:0]             strength,
  input  logic [SETS-1:0][15:0]  parent_scale,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic                   in_level3,
  input  logic [1:0]             in_set,
  input  logic [2:0][15:0]       in_window,
  input  logic [15:0]            in_parent,
  output logic                   next_valid,
  output logic                   next_first,
  output logic                   next_level3,
  output logic [1:0]             next_set,
  output logic                   out_valid,
  output logic                   out_first,
  output logic                   out_last,
  output logic                   out_level3,
  output logic [1:0]             out_set,
  output logic [15:0]            out_value
);

  localparam int SQUARE = 2 * WIDTH - 1;
  localparam int SUM = 2 * WIDTH + 2;
  localparam int TERM = SUM + 8;
  localparam int A_LOW = WIDTH / 2;
  localparam int A_HIGH = WIDTH - A_LOW;

  logic [2:0][WIDTH-1:0]  window;
  logic                   valid_s5;
  logic                   valid_s22;
  logic                   valid_s37;
  logic                   valid_s38;
  logic                   first_s37;
  logic                   first_s38;
  logic [1:0]             set_s5;
  logic [1:0]             set_s22;
  logic [1:0]             set_s37;
  logic [1:0]             set_s38;
  logic [WIDTH-1:0]       y1_s35;
  logic [SETS-1:0][27:0]  window_offset;
  logic [SETS-1:0][38:0]  gain_numerator;
  logic [SETS-1:0]        offset_ready;
  logic [SETS-1:0]        gain_ready;
  logic [15:0]            scale;
  logic [27:0]            selected_offset;
  logic [38:0]            selected_gain;
  logic                   selected_offset_ready;
  logic                   selected_gain_ready;
  logic [31:0]            parent_product;
  logic [34:0]            parent_square;
  logic [SQUARE-1:0]      centre_square;
  logic [SQUARE-1:0]      centre_square_s5;
  logic [15:0]            parent_magnitude_q;
  logic                   parent_negative_q;
  logic [SUM-1:0]         window_sum;
  logic [34:0]            product_term_q;
  logic signed [TERM:0]   window_difference;
  logic [TERM-1:0]        window_term_q;
  logic [5:0]             window_exponent;
  logic [5:0]             product_exponent;
  logic [15:0]            window_mantissa;
  logic [15:0]            product_mantissa;
  logic [5:0]             exponent_q;
  logic [31:0]            mantissa_product;
  logic [4:0]             half_exponent_q;
  logic [4:0]             half_exponent_s22;
  logic                   odd_q;
  logic [31:0]            radicand;
  logic [15:0]            root;
  logic [34:0]            dividend_q;
  logic [11:0]            quotient;
  logic                   saturate;
  logic [11:0]            gain;
  logic signed [A_HIGH:0] y1_high;
  logic signed [A_LOW:0]  y1_low;
  logic signed [6:0]      gain_high;
  logic signed [6:0]      gain_low;
  logic signed [A_HIGH+7:0] high_high_q;
  logic signed [A_HIGH+7:0] high_low_q;
  logic signed [A_LOW+7:0]  low_high_q;
  logic signed [A_LOW+7:0]  low_low_q;
  logic [WIDTH-1:0]       y1_q;
  logic                   cancel_q;
  logic                   cancel_s37;
  logic signed [29:0]     bias;
  logic signed [29:0]     accumulator;
  logic                   unused;
  logic signed [17:0]     accumulator_q;
  logic signed [17:0]     coarse;
  logic signed [17:0]     fine;

  wdn_shrink_params #(
    .SETS (SETS)
  ) u_params (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (params_load),
    .noise_var      (noise_var),
    .strength       (strength),
    .window_offset  (window_offset),
    .gain_numerator (gain_numerator),
    .offset_ready   (offset_ready),
    .gain_ready     (gain_ready)
  );

  // valid, first and register set of every beat
  // The level and the registers hold for a whole job, and the last beat of a
  // row is the one that the next row's first beat or a gap follows.
  wdn_valid_delay #(.DEPTH (5)) u_valid_s5 (.clk (clk), .rst_n (rst_n), .d (in_valid), .q (valid_s5));
  wdn_valid_delay #(.DEPTH (17)) u_valid_s22 (.clk (clk), .rst_n (rst_n), .d (valid_s5), .q (valid_s22));
  wdn_valid_delay #(.DEPTH (15)) u_valid_s37 (.clk (clk), .rst_n (rst_n), .d (valid_s22), .q (valid_s37));
  wdn_valid_delay #(.DEPTH (1)) u_valid_s38 (.clk (clk), .rst_n (rst_n), .d (valid_s37), .q (valid_s38));

  wdn_delay #(.WIDTH (1), .DEPTH (37)) u_first_s37 (.clk (clk), .d (in_first), .q (first_s37));
  wdn_delay #(.WIDTH (1), .DEPTH (1)) u_first_s38 (.clk (clk), .d (first_s37), .q (first_s38));

  if (SETS > 1) begin : g_set
    wdn_delay #(.WIDTH (2), .DEPTH (5)) u_set_s5 (.clk (clk), .d (in_set), .q (set_s5));
    wdn_delay #(.WIDTH (2), .DEPTH (17)) u_set_s22 (.clk (clk), .d (set_s5), .q (set_s22));
    wdn_delay #(.WIDTH (2), .DEPTH (15)) u_set_s37 (.clk (clk), .d (set_s22), .q (set_s37));
    wdn_delay #(.WIDTH (2), .DEPTH (1)) u_set_s38 (.clk (clk), .d (set_s37), .q (set_s38));
  end else begin : g_no_set
    logic unused_set;
    assign unused_set = ^in_set;
    assign set_s5 = '0;
    assign set_s22 = '0;
    assign set_s37 = '0;
    assign set_s38 = '0;
  end

  wdn_delay #(.WIDTH (WIDTH), .DEPTH (35)) u_y1_s35 (.clk (clk), .d (window[1]), .q (y1_s35));

  // the window mirror needs the next column of the same row one cycle behind
  assert property (@(posedge clk) disable iff (!rst_n) in_valid && !in_last |=> in_valid && !in_first);

  assert property (@(posedge clk) disable iff (!rst_n) in_valid && $past(in_valid) |-> $stable(in_level3));

  // registers of the beat's set
  always_comb begin
    selected_offset = '0;
    selected_gain = '0;
    selected_offset_ready = 1'b0;
    selected_gain_ready = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      if (set_s5 == 2'(s)) begin
        selected_offset = window_offset[s];
        selected_offset_ready = offset_ready[s];
      end
      if (set_s22 == 2'(s)) begin
        selected_gain = gain_numerator[s];
        selected_gain_ready = gain_ready[s];
      end
    end
  end

  // 9n and U of a set must be built before its first beat needs them
  assert property (@(posedge clk) disable iff (!rst_n) valid_s5 |-> selected_offset_ready);
  assert property (@(posedge clk) disable iff (!rst_n) valid_s22 |-> selected_gain_ready);

  // window sum of squares, on coefficients that fit WIDTH bits
  for (genvar r = 0; r < 3; r++) begin : g_window
    assign window[r] = in_window[r][WIDTH-1:0];
  end

  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> in_window[0] == 16'($signed(window[0])) && in_window[1] == 16'($signed(window[1])) && in_window[2] == 16'($signed(window[2])));

  wdn_window #(
    .WIDTH (WIDTH)
  ) u_window (
    .clk           (clk),
    .first         (in_first),
    .last          (in_last),
    .column        (window),
    .centre_square (centre_square),
    .sum           (window_sum)
  );

  wdn_delay #(.WIDTH (SQUARE), .DEPTH (3)) u_centre_square (.clk (clk), .d (centre_square), .q (centre_square_s5));

  // scaled parent and P
  // The parent is scaled as a magnitude, which keeps the products unsigned. A negative
  // parent rounds its magnitude up, so that the magnitude is that of the floored y2s.
  always_ff @(posedge clk) begin
    parent_magnitude_q <= in_parent[15] ? 16'(-in_parent) : in_parent;
    parent_negative_q <= in_parent[15];
  end

  // a single set keeps its scale for the whole job
  if (SETS > 1) begin : g_scale
    logic [15:0] scale_q;

    always_ff @(posedge clk) begin
      for (int s = 0; s < SETS; s++) begin
        if (in_set == 2'(s)) begin
          scale_q <= parent_scale[s];
        end
      end
    end

    assign scale = scale_q;
  end else begin : g_fixed_scale
    assign scale = parent_scale[0];
  end

  wdn_multiply #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .A_SIGNED     (0),
    .ADDEND_WIDTH (14)
  ) u_parent_product (
    .clk     (clk),
    .a       (parent_magnitude_q),
    .b       (scale),
    .addend  ({14{parent_negative_q}}),
    .product (parent_product)
  );

  wdn_square #(
    .WIDTH  (18),
    .SPLIT  (9),
    .SIGNED (0)
  ) u_parent_square (
    .clk    (clk),
    .value  ({1'b0, parent_product[30:14]}),
    .square (parent_square)
  );

  always_ff @(posedge clk) begin
    product_term_q <= 35'(centre_square_s5) + (in_level3 ? '0 : parent_square);
  end

  // s9
  assign window_difference = $signed({1'b0, window_sum, 8'd0}) - $signed((TERM + 1)'(selected_offset));

  always_ff @(posedge clk) begin
    window_term_q <= window_difference[TERM] ? '0 : window_difference[TERM-1:0];
  end

  // mantissas
  wdn_normalize #(
    .WIDTH (TERM)
  ) u_window_normalize (
    .clk      (clk),
    .value    (window_term_q),
    .exponent (window_exponent),
    .mantissa (window_mantissa)
  );

  wdn_normalize #(
    .WIDTH (35)
  ) u_product_normalize (
    .clk      (clk),
    .value    (product_term_q),
    .exponent (product_exponent),
    .mantissa (product_mantissa)
  );

  always_ff @(posedge clk) begin
    exponent_q <= window_exponent + product_exponent;
  end

  wdn_multiply #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (0)
  ) u_mantissa_product (
    .clk     (clk),
    .a       (window_mantissa),
    .b       (product_mantissa),
    .addend  ('0),
    .product (mantissa_product)
  );

  always_ff @(posedge clk) begin
    half_exponent_q <= 5'((exponent_q + 6'd1) >> 1);
    odd_q <= exponent_q[0];
  end

  // square root of the even-exponent mantissa product
  // A zero mantissa product (s9 or P zero) gives a zero root, which the divide
  // reports as saturated, so the output is cancelled without a flag of its own.
  assign radicand = odd_q ? (mantissa_product >> 1) : mantissa_product;

  wdn_isqrt u_isqrt (
    .clk      (clk),
    .radicand (radicand),
    .root     (root)
  );

  wdn_delay #(.WIDTH (5), .DEPTH (12)) u_half_exponent (.clk (clk), .d (half_exponent_q), .q (half_exponent_s22));

  // U shifted back by the exponent, then divided by the root
  always_ff @(posedge clk) begin
    dividend_q <= 35'(selected_gain >> 4) >> half_exponent_s22;
  end

  wdn_divide u_divide (
    .clk      (clk),
    .dividend (dividend_q),
    .divisor  (root),
    .quotient (quotient),
    .saturate (saturate)
  );

  // y1 * (4096 - rho) as y1 * ~rho + y1, in digit products
  assign gain = ~quotient;
  assign y1_high = {y1_s35[WIDTH-1], y1_s35[WIDTH-1:A_LOW]};
  assign y1_low = {1'b0, y1_s35[A_LOW-1:0]};
  assign gain_high = {1'b0, gain[11:6]};
  assign gain_low = {1'b0, gain[5:0]};

  always_ff @(posedge clk) begin
    high_high_q <= y1_high * gain_high;
    high_low_q <= y1_high * gain_low;
    low_high_q <= y1_low * gain_high;
    low_low_q <= y1_low * gain_low;
    y1_q <= y1_s35;
    cancel_q <= saturate;
  end

  wdn_delay #(.WIDTH (1), .DEPTH (1)) u_cancel (.clk (clk), .d (cancel_q), .q (cancel_s37));

  // levels 1 and 2 round twice, which folds into one bias of 2048 + 4 * 2048
  assign bias = in_level3 ? 30'sd2048 : 30'sd10240;
  assign accumulator = (30'(high_high_q) <<< (A_LOW + 6)) + (30'(high_low_q) <<< A_LOW) + (30'(low_high_q) <<< 6) + 30'(low_low_q) + 30'($signed(y1_q)) + bias;

  always_ff @(posedge clk) begin
    accumulator_q <= accumulator[29:12];
  end

  assign unused = ^accumulator[11:0];

  assign coarse = accumulator_q;
  assign fine = accumulator_q >>> 2;

  always_ff @(posedge clk) begin
    if (cancel_s37) begin
      out_value <= '0;
    end else if (in_level3) begin
      out_value <= (coarse > 18'sd32767) ? 16'sh7fff : (coarse < -18'sd32768) ? 16'sh8000 : coarse[15:0];
    end else begin
      out_value <= (fine > 18'sd1023) ? 16'sd1023 : (fine < -18'sd1024) ? -16'sd1024 : fine[15:0];
    end
  end

  // outputs
  assign next_valid = valid_s37;
  assign next_first = first_s37;
  assign next_level3 = in_level3;
  assign next_set = set_s37;
  assign out_valid = valid_s38;
  assign out_first = first_s38;
  assign out_last = !valid_s37 || first_s37;
  assign out_level3 = in_level3;
  assign out_set = set_s38;

endmodule
