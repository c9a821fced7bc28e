module wdn_stabilizer
  import wdn_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  frame_bus_t      frame_bus,

  input  logic            in_valid,
  input  logic [1:0]      in_tag,
  input  logic [1:0][15:0] in_pixel,

  output logic            out_valid,
  output logic [1:0]      out_tag,
  output logic [1:0][11:0] out_z
);

  localparam int LANES = 2;
  localparam int MULTIPLY_STAGES = 4;
  localparam int SUM_STAGE = 1 + MULTIPLY_STAGES + 1;
  localparam int CLAMP_STAGE = SUM_STAGE + 1;
  localparam int ROOT_BITS = 12;
  localparam int STAGES = CLAMP_STAGE + ROOT_BITS;

  // valid and tag along the pipeline, stage 1 is the input register
  logic [STAGES:1]      valid;
  logic [STAGES:1][1:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[STAGES-1:1], in_tag};
  end

  // input register and gain
  logic [LANES-1:0][15:0] pixel;
  logic [15:0]            gain;

  always_ff @(posedge clk) begin
    pixel <= in_pixel;
    gain <= frame_bus.frames[in_tag].params.stab_a;
  end

  // the offset is looked up one stage ahead of the sum
  logic signed [23:0] offset;

  always_ff @(posedge clk) begin
    offset <= frame_bus.frames[tag[SUM_STAGE-2]].params.stab_b;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [31:0]        product;
    logic signed [25:0] sum;
    logic [23:0]        clamped;

    wdn_multiply_tree #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiply (
      .clk     (clk),
      .a       (gain),
      .b       (pixel[k]),
      .product (product)
    );

    always_ff @(posedge clk) begin
      sum <= $signed({2'b00, product[31:8]}) + 26'(offset);
    end

    always_ff @(posedge clk) begin
      if (sum < 0) begin
        clamped <= '0;
      end else if (sum[25:24] != 2'b00) begin
        clamped <= '1;
      end else begin
        clamped <= sum[23:0];
      end
    end

    // one root bit a stage, restoring
    for (genvar i = 0; i < ROOT_BITS; i++) begin : g_root
      localparam int REMAINDER = i + 2;
      localparam int REST = 2 * (ROOT_BITS - 1 - i);

      logic [i:0]           root_q;
      logic [REMAINDER:0]   trial;
      logic [REMAINDER-1:0] subtrahend;
      logic [REMAINDER:0]   difference;

      if (i == 0) begin : g_first
        assign trial = {1'b0, clamped[23:22]};
        assign subtrahend = 2'b01;
      end else begin : g_next
        assign trial = {g_root[i-1].g_rest.remainder_q, g_root[i-1].g_rest.rest_q[REST+1:REST]};
        assign subtrahend = {g_root[i-1].root_q, 2'b01};
      end

      // a borrow out of the top bit means the root bit is 0
      assign difference = trial - {1'b0, subtrahend};

      if (i == 0) begin : g_root_first
        always_ff @(posedge clk) begin
          root_q <= !difference[REMAINDER];
        end
      end else begin : g_root_next
        always_ff @(posedge clk) begin
          root_q <= {g_root[i-1].root_q, !difference[REMAINDER]};
        end
      end

      // the last stage keeps only its root bit
      if (i < ROOT_BITS - 1) begin : g_rest
        logic [REMAINDER-1:0] remainder_q;
        logic [REST-1:0]      rest_q;

        always_ff @(posedge clk) begin
          remainder_q <= difference[REMAINDER] ? trial[REMAINDER-1:0] : difference[REMAINDER-1:0];
        end

        if (i == 0) begin : g_load
          always_ff @(posedge clk) begin
            rest_q <= clamped[REST-1:0];
          end
        end else begin : g_shift
          always_ff @(posedge clk) begin
            rest_q <= g_root[i-1].g_rest.rest_q[REST-1:0];
          end
        end
      end
    end

    assign out_z[k] = g_root[ROOT_BITS-1].root_q;
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

endmodule
