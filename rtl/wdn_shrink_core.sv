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

  typedef struct packed {
    logic        first;
    logic        last;
    logic        level3;
    logic [1:0]  set;
  } sideband_t;

  sideband_t              sideband_s0;
  sideband_t              sideband_s4;
  sideband_t              sideband_s5;
  sideband_t              sideband_s25;
  sideband_t              sideband_s41;
  sideband_t              sideband_s42;
  sideband_t              sideband_s43;
  logic [WIDTH-1:0]       y1_s39;
  logic [WIDTH-1:0]       y1_s41;
  logic [2:0][WIDTH-1:0]  window;
  logic                   valid_s3;
  logic                   valid_s4;
  logic                   valid_s42;
  logic                   valid_s43;
  logic [SETS-1:0][27:0]  window_offset;
  logic [SETS-1:0][38:0]  gain_numerator;
  logic [SETS-1:0]        offset_ready;
  logic [SETS-1:0]        gain_ready;
  logic [15:0]            selected_scale;
  logic [27:0]            selected_offset;
  logic [38:0]            selected_gain;
  logic                   selected_offset_ready;
  logic                   selected_gain_ready;
  logic                   valid_s5;
  logic                   valid_s25;
  logic [31:0]            parent_product;
  logic [34:0]            parent_square;
  logic [30:0]            centre_square;
  logic [30:0]            centre_square_s5;
  logic [15:0]            parent_magnitude_q;
  logic                   parent_negative_q;
  logic [15:0]            scale_q;
  logic [33:0]            window_sum;
  logic [34:0]            product_term_q;
  logic signed [42:0]     window_difference;
  logic [41:0]            window_term_q;
  logic [5:0]             window_exponent;
  logic [5:0]             product_exponent;
  logic [15:0]            window_mantissa;
  logic [15:0]            product_mantissa;
  logic                   window_zero;
  logic                   product_zero;
  logic [5:0]             exponent_q;
  logic                   kill_q;
  logic                   kill_s39;
  logic [31:0]            mantissa_product;
  logic [4:0]             half_exponent_q;
  logic [4:0]             half_exponent_s25;
  logic                   odd_q;
  logic [31:0]            radicand;
  logic [15:0]            root;
  logic [34:0]            dividend_q;
  logic [11:0]            quotient;
  logic                   saturate;
  logic                   cancel_q;
  logic                   cancel_s42;
  logic [WIDTH+11:0]      gain_product;
  logic signed [29:0]     bias;
  logic signed [29:0]     accumulator_q;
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

  // sideband and valid
  assign sideband_s0 = '{first: in_first, last: in_last, level3: in_level3, set: in_set};

  wdn_delay #(.WIDTH ($bits(sideband_t)), .DEPTH (4)) u_sideband_s4 (.clk (clk), .d (sideband_s0), .q (sideband_s4));
  wdn_delay #(.WIDTH ($bits(sideband_t)), .DEPTH (1)) u_sideband_s5 (.clk (clk), .d (sideband_s4), .q (sideband_s5));
  wdn_delay #(.WIDTH ($bits(sideband_t)), .DEPTH (20)) u_sideband_s25 (.clk (clk), .d (sideband_s5), .q (sideband_s25));
  wdn_delay #(.WIDTH ($bits(sideband_t)), .DEPTH (16)) u_sideband_s41 (.clk (clk), .d (sideband_s25), .q (sideband_s41));
  wdn_delay #(.WIDTH ($bits(sideband_t)), .DEPTH (1)) u_sideband_s42 (.clk (clk), .d (sideband_s41), .q (sideband_s42));
  wdn_delay #(.WIDTH ($bits(sideband_t)), .DEPTH (1)) u_sideband_s43 (.clk (clk), .d (sideband_s42), .q (sideband_s43));

  wdn_delay #(.WIDTH (WIDTH), .DEPTH (39)) u_y1_s39 (.clk (clk), .d (window[1]), .q (y1_s39));
  wdn_delay #(.WIDTH (WIDTH), .DEPTH (2)) u_y1_s41 (.clk (clk), .d (y1_s39), .q (y1_s41));

  wdn_valid_delay #(.DEPTH (3)) u_valid_s3 (.clk (clk), .rst_n (rst_n), .d (in_valid), .q (valid_s3));
  wdn_valid_delay #(.DEPTH (1)) u_valid_s4 (.clk (clk), .rst_n (rst_n), .d (valid_s3), .q (valid_s4));
  wdn_valid_delay #(.DEPTH (1)) u_valid_s5 (.clk (clk), .rst_n (rst_n), .d (valid_s4), .q (valid_s5));
  wdn_valid_delay #(.DEPTH (20)) u_valid_s25 (.clk (clk), .rst_n (rst_n), .d (valid_s5), .q (valid_s25));
  wdn_valid_delay #(.DEPTH (17)) u_valid_s42 (.clk (clk), .rst_n (rst_n), .d (valid_s25), .q (valid_s42));
  wdn_valid_delay #(.DEPTH (1)) u_valid_s43 (.clk (clk), .rst_n (rst_n), .d (valid_s42), .q (valid_s43));

  // the window mirror needs the next column of the same row one cycle behind
  assert property (@(posedge clk) disable iff (!rst_n) valid_s4 && !sideband_s4.last |-> valid_s3);

  // registers of the beat's set
  always_comb begin
    selected_scale = '0;
    selected_offset = '0;
    selected_gain = '0;
    selected_offset_ready = 1'b0;
    selected_gain_ready = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      if (in_set == 2'(s)) begin
        selected_scale = parent_scale[s];
      end
      if (sideband_s5.set == 2'(s)) begin
        selected_offset = window_offset[s];
        selected_offset_ready = offset_ready[s];
      end
      if (sideband_s25.set == 2'(s)) begin
        selected_gain = gain_numerator[s];
        selected_gain_ready = gain_ready[s];
      end
    end
  end

  // 9n and U of a set must be built before its first beat needs them
  assert property (@(posedge clk) disable iff (!rst_n) valid_s5 |-> selected_offset_ready);
  assert property (@(posedge clk) disable iff (!rst_n) valid_s25 |-> selected_gain_ready);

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

  wdn_delay #(.WIDTH (31), .DEPTH (3)) u_centre_square (.clk (clk), .d (centre_square), .q (centre_square_s5));

  // scaled parent and P
  // The parent is scaled as a magnitude, which keeps the products unsigned. A negative
  // parent rounds its magnitude up, so that the magnitude is that of the floored y2s.
  always_ff @(posedge clk) begin
    parent_magnitude_q <= in_parent[15] ? 16'(-in_parent) : in_parent;
    parent_negative_q <= in_parent[15];
    scale_q <= selected_scale;
  end

  wdn_multiply #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .A_SIGNED     (0),
    .ADDEND_WIDTH (14)
  ) u_parent_product (
    .clk     (clk),
    .a       (parent_magnitude_q),
    .b       (scale_q),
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
    product_term_q <= 35'(centre_square_s5) + (sideband_s5.level3 ? '0 : parent_square);
  end

  // s9
  assign window_difference = $signed({1'b0, window_sum, 8'd0}) - $signed({15'd0, selected_offset});

  always_ff @(posedge clk) begin
    window_term_q <= window_difference[42] ? '0 : window_difference[41:0];
  end

  // mantissas
  wdn_normalize #(
    .WIDTH (42)
  ) u_window_normalize (
    .clk      (clk),
    .value    (window_term_q),
    .exponent (window_exponent),
    .mantissa (window_mantissa),
    .zero     (window_zero)
  );

  wdn_normalize #(
    .WIDTH (35)
  ) u_product_normalize (
    .clk      (clk),
    .value    (product_term_q),
    .exponent (product_exponent),
    .mantissa (product_mantissa),
    .zero     (product_zero)
  );

  always_ff @(posedge clk) begin
    exponent_q <= window_exponent + product_exponent;
    kill_q <= window_zero | product_zero;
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
  assign radicand = odd_q ? (mantissa_product >> 1) : mantissa_product;

  wdn_isqrt u_isqrt (
    .clk      (clk),
    .radicand (radicand),
    .root     (root)
  );

  wdn_delay #(.WIDTH (5), .DEPTH (15)) u_half_exponent (.clk (clk), .d (half_exponent_q), .q (half_exponent_s25));

  // U shifted back by the exponent, then divided by the root
  always_ff @(posedge clk) begin
    dividend_q <= 35'(selected_gain >> 4) >> half_exponent_s25;
  end

  wdn_divide u_divide (
    .clk      (clk),
    .dividend (dividend_q),
    .divisor  (root),
    .quotient (quotient),
    .saturate (saturate)
  );

  wdn_delay #(.WIDTH (1), .DEPTH (30)) u_kill (.clk (clk), .d (kill_q), .q (kill_s39));

  // y1 * (4096 - rho) as y1 * ~rho + y1
  wdn_multiply #(
    .A_WIDTH  (WIDTH),
    .B_WIDTH  (12),
    .A_SIGNED (1)
  ) u_gain_product (
    .clk     (clk),
    .a       (y1_s39),
    .b       (~quotient),
    .addend  ('0),
    .product (gain_product)
  );

  always_ff @(posedge clk) begin
    cancel_q <= kill_s39 | saturate;
  end

  wdn_delay #(.WIDTH (1), .DEPTH (2)) u_cancel (.clk (clk), .d (cancel_q), .q (cancel_s42));

  // levels 1 and 2 round twice, which folds into one bias of 2048 + 4 * 2048
  assign bias = sideband_s41.level3 ? 30'sd2048 : 30'sd10240;

  always_ff @(posedge clk) begin
    accumulator_q <= 30'($signed(gain_product)) + 30'($signed(y1_s41)) + bias;
  end

  assign coarse = accumulator_q[29:12];
  assign fine = 18'(accumulator_q >>> 14);

  always_ff @(posedge clk) begin
    if (cancel_s42) begin
      out_value <= '0;
    end else if (sideband_s42.level3) begin
      out_value <= (coarse > 18'sd32767) ? 16'sh7fff : (coarse < -18'sd32768) ? 16'sh8000 : coarse[15:0];
    end else begin
      out_value <= (fine > 18'sd1023) ? 16'sd1023 : (fine < -18'sd1024) ? -16'sd1024 : fine[15:0];
    end
  end

  // outputs
  assign next_valid = valid_s42;
  assign next_first = sideband_s42.first;
  assign next_level3 = sideband_s42.level3;
  assign next_set = sideband_s42.set;
  assign out_valid = valid_s43;
  assign out_first = sideband_s43.first;
  assign out_last = sideband_s43.last;
  assign out_level3 = sideband_s43.level3;
  assign out_set = sideband_s43.set;

endmodule
