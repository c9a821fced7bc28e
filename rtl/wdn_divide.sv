module wdn_divide (
  input  logic        clk,
  input  logic [34:0] dividend,
  input  logic [15:0] divisor,
  output logic [11:0] quotient,
  output logic        saturate
);

  logic        check_saturate_q;
  logic [15:0] check_partial_q;
  logic [11:0] check_rest_q;
  logic [15:0] check_divisor_q;

  // a quotient of 4096 or more saturates, so only 12 bits are developed
  always_ff @(posedge clk) begin
    check_saturate_q <= (dividend[34:12] >= {7'd0, divisor});
    check_partial_q <= dividend[27:12];
    check_rest_q <= dividend[11:0];
    check_divisor_q <= divisor;
  end

  for (genvar j = 1; j <= 12; j++) begin : g_stage
    localparam int REST = 12 - j;

    logic         previous_saturate;
    logic [15:0]  previous_partial;
    logic         previous_bit;
    logic [15:0]  previous_divisor;
    logic [16:0]  trial;
    logic [16:0]  difference;
    logic         saturate_q;
    logic [j-1:0] quotient_q;

    if (j == 1) begin : g_first
      assign previous_saturate = check_saturate_q;
      assign previous_partial = check_partial_q;
      assign previous_bit = check_rest_q[11];
      assign previous_divisor = check_divisor_q;
      always_ff @(posedge clk) begin
        quotient_q <= !difference[16];
      end
    end else begin : g_next
      assign previous_saturate = g_stage[j-1].saturate_q;
      assign previous_partial = g_stage[j-1].g_carry.partial_q;
      assign previous_bit = g_stage[j-1].g_carry.rest_q[REST];
      assign previous_divisor = g_stage[j-1].g_carry.divisor_q;
      always_ff @(posedge clk) begin
        quotient_q <= {g_stage[j-1].quotient_q, !difference[16]};
      end
    end

    // a borrow out of the top bit means the quotient bit is 0
    assign trial = {previous_partial, previous_bit};
    assign difference = trial - {1'b0, previous_divisor};

    always_ff @(posedge clk) begin
      saturate_q <= previous_saturate;
    end

    if (j < 12) begin : g_carry
      logic [15:0]     partial_q;
      logic [15:0]     divisor_q;
      logic [REST-1:0] rest_q;

      always_ff @(posedge clk) begin
        partial_q <= difference[16] ? trial[15:0] : difference[15:0];
        divisor_q <= previous_divisor;
      end

      if (j == 1) begin : g_load
        always_ff @(posedge clk) begin
          rest_q <= check_rest_q[REST-1:0];
        end
      end else begin : g_shift
        always_ff @(posedge clk) begin
          rest_q <= g_stage[j-1].g_carry.rest_q[REST-1:0];
        end
      end
    end
  end

  assign quotient = g_stage[12].quotient_q;
  assign saturate = g_stage[12].saturate_q;

endmodule
