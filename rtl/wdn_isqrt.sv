module wdn_isqrt (
  input  logic        clk,
  input  logic [31:0] radicand,
  output logic [15:0] root
);

  for (genvar i = 0; i < 16; i++) begin : g_stage
    localparam int REMAINDER = i + 2;
    localparam int REST = 30 - 2 * i;

    logic [REMAINDER:0]   trial;
    logic [REMAINDER-1:0] subtrahend;
    logic [REMAINDER:0]   difference;
    logic [i:0]           root_q;

    if (i == 0) begin : g_first
      assign trial = {1'b0, radicand[31:30]};
      assign subtrahend = 2'b01;
      always_ff @(posedge clk) begin
        root_q <= !difference[REMAINDER];
      end
    end else begin : g_next
      assign trial = {g_stage[i-1].g_carry.remainder_q, g_stage[i-1].g_carry.rest_q[REST+1:REST]};
      assign subtrahend = {g_stage[i-1].root_q, 2'b01};
      always_ff @(posedge clk) begin
        root_q <= {g_stage[i-1].root_q, !difference[REMAINDER]};
      end
    end

    // a borrow out of the top bit means the root bit is 0
    assign difference = trial - {1'b0, subtrahend};

    if (i < 15) begin : g_carry
      logic [REMAINDER-1:0] remainder_q;
      logic [REST-1:0]      rest_q;

      always_ff @(posedge clk) begin
        remainder_q <= difference[REMAINDER] ? trial[REMAINDER-1:0] : difference[REMAINDER-1:0];
      end

      if (i == 0) begin : g_load
        always_ff @(posedge clk) begin
          rest_q <= radicand[REST-1:0];
        end
      end else begin : g_shift
        always_ff @(posedge clk) begin
          rest_q <= g_stage[i-1].g_carry.rest_q[REST-1:0];
        end
      end
    end
  end

  assign root = g_stage[15].root_q;

endmodule
