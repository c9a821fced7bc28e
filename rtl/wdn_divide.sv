module wdn_divide (
  input  logic        clk,
  input  logic [34:0] dividend,
  input  logic [15:0] divisor,
  output logic [11:0] quotient,
  output logic        saturate
);

  // A quotient of 4096 or more saturates, so only 12 bits are developed. The
  // saturation test runs beside the first step, which is only used when the
  // test fails and the partial remainder therefore fits 16 bits. Values that
  // only move down the pipeline are held inverted in even stages, so that each
  // flop takes the inverted output of the one before it.
  for (genvar j = 1; j <= 12; j++) begin : g_stage
    localparam int REST = 12 - j;
    localparam bit INVERT = (j % 2 == 0);

    logic         previous_saturate;
    logic [15:0]  previous_partial;
    logic         previous_bit;
    logic [15:0]  previous_divisor;
    logic [16:0]  trial;
    logic [16:0]  difference;
    logic         saturate_q;
    logic         saturate_value;
    logic [j-1:0] quotient_q;
    logic [j-1:0] quotient_value;

    assign saturate_value = saturate_q ^ INVERT;
    assign quotient_value = quotient_q ^ {j{INVERT}};

    if (j == 1) begin : g_first
      assign previous_saturate = (dividend[34:12] >= {7'd0, divisor});
      assign previous_partial = dividend[27:12];
      assign previous_bit = dividend[11];
      assign previous_divisor = divisor;
      always_ff @(posedge clk) begin
        quotient_q <= !difference[16] ^ INVERT;
      end
    end else begin : g_next
      assign previous_saturate = g_stage[j-1].saturate_value;
      assign previous_partial = g_stage[j-1].g_carry.partial_q;
      assign previous_bit = g_stage[j-1].g_carry.rest_value[REST];
      assign previous_divisor = g_stage[j-1].g_carry.divisor_value;
      always_ff @(posedge clk) begin
        quotient_q <= {g_stage[j-1].quotient_value, !difference[16]} ^ {j{INVERT}};
      end
    end

    // a borrow out of the top bit means the quotient bit is 0
    assign trial = {previous_partial, previous_bit};
    assign difference = trial - {1'b0, previous_divisor};

    always_ff @(posedge clk) begin
      saturate_q <= previous_saturate ^ INVERT;
    end

    if (j < 12) begin : g_carry
      logic [15:0]     partial_q;
      logic [15:0]     divisor_q;
      logic [15:0]     divisor_value;
      logic [REST-1:0] rest_q;
      logic [REST-1:0] rest_value;

      assign divisor_value = divisor_q ^ {16{INVERT}};
      assign rest_value = rest_q ^ {REST{INVERT}};

      always_ff @(posedge clk) begin
        partial_q <= difference[16] ? trial[15:0] : difference[15:0];
        divisor_q <= previous_divisor ^ {16{INVERT}};
      end

      if (j == 1) begin : g_load
        always_ff @(posedge clk) begin
          rest_q <= dividend[REST-1:0] ^ {REST{INVERT}};
        end
      end else begin : g_shift
        always_ff @(posedge clk) begin
          rest_q <= g_stage[j-1].g_carry.rest_value[REST-1:0] ^ {REST{INVERT}};
        end
      end
    end
  end

  assign quotient = g_stage[12].quotient_value;
  assign saturate = g_stage[12].saturate_value;

endmodule
