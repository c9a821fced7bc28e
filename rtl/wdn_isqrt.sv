module wdn_isqrt #(
  parameter int FIRST = 4
) (
  input  logic        clk,
  input  logic [31:0] radicand,
  output logic [15:0] root
);

  // The first stage resolves FIRST root bits from the top 2 * FIRST radicand
  // bits, where the remainders are short enough for the steps to chain in one
  // cycle. Every later stage resolves one bit.
  //
  // The radicand bits not yet used and the root bits found so far only move
  // down the pipeline. Odd stages hold them inverted, so that every flop takes
  // the inverted output of the one before it without an inverter.
  for (genvar i = FIRST - 1; i < 16; i++) begin : g_stage
    localparam int REMAINDER = i + 2;
    localparam int REST = 30 - 2 * i;
    localparam bit INVERT = (i % 2 == 1);

    logic [REMAINDER:0]   trial;
    logic [REMAINDER:0]   difference;
    logic [i:0]           root_q;
    logic [i:0]           root_value;

    assign root_value = root_q ^ {(i + 1){INVERT}};

    if (i == FIRST - 1) begin : g_first
      logic [REMAINDER-1:0] remainder;
      logic [i:0]           root_bits;

      always_comb begin
        remainder = '0;
        root_bits = '0;
        trial = '0;
        difference = '0;
        for (int k = 0; k < FIRST; k++) begin
          trial = {remainder[REMAINDER-2:0], radicand[31-2*k -: 2]};
          difference = trial - {1'b0, root_bits[i-1:0], 2'b01};
          root_bits = {root_bits[i-1:0], !difference[REMAINDER]};
          remainder = difference[REMAINDER] ? trial[REMAINDER-1:0] : difference[REMAINDER-1:0];
        end
      end

      always_ff @(posedge clk) begin
        root_q <= root_bits ^ {(i + 1){INVERT}};
      end
    end else begin : g_next
      logic [REMAINDER-1:0] subtrahend;

      assign trial = {g_stage[i-1].g_carry.remainder_q, g_stage[i-1].g_carry.rest_value[REST+1:REST]};
      assign subtrahend = {g_stage[i-1].root_value, 2'b01};

      // a borrow out of the top bit means the root bit is 0
      assign difference = trial - {1'b0, subtrahend};

      always_ff @(posedge clk) begin
        root_q <= {g_stage[i-1].root_value, !difference[REMAINDER]} ^ {(i + 1){INVERT}};
      end
    end

    if (i < 15) begin : g_carry
      logic [REMAINDER-1:0] remainder_q;
      logic [REST-1:0]      rest_q;
      logic [REST-1:0]      rest_value;

      assign rest_value = rest_q ^ {REST{INVERT}};

      if (i == FIRST - 1) begin : g_load
        always_ff @(posedge clk) begin
          remainder_q <= g_first.remainder;
          rest_q <= radicand[REST-1:0] ^ {REST{INVERT}};
        end
      end else begin : g_shift
        always_ff @(posedge clk) begin
          remainder_q <= difference[REMAINDER] ? trial[REMAINDER-1:0] : difference[REMAINDER-1:0];
          rest_q <= g_stage[i-1].g_carry.rest_value[REST-1:0] ^ {REST{INVERT}};
        end
      end
    end
  end

  assign root = g_stage[15].root_value;

endmodule
