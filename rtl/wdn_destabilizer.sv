module wdn_destabilizer
  import wdn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  frame_bus_t             frame_bus,

  input  logic                   in_valid,
  input  logic [1:0]             in_tag,
  input  logic [1:0][17:0]       in_z,

  output logic                   out_valid,
  output logic [1:0]             out_tag,
  output logic [1:0][15:0]       out_pixel
);

  localparam int LANES = 2;
  localparam int SQUARE_STAGES = 4;
  localparam int PRODUCT_STAGES = 5;
  localparam int SQUARE_DONE = 2 + SQUARE_STAGES;
  localparam int PRODUCT_DONE = SQUARE_DONE + PRODUCT_STAGES;
  localparam int STAGES = PRODUCT_DONE + 2;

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

  // gain and offset are looked up in the stage before their use
  logic [23:0]        gain;
  logic signed [31:0] offset;

  always_ff @(posedge clk) begin
    gain <= frame_bus.frames[tag[SQUARE_DONE-1]].params.destab_c;
    offset <= frame_bus.frames[tag[PRODUCT_DONE-1]].params.destab_d;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [17:0] z;
    logic [11:0]        clipped;
    logic [23:0]        square;
    logic [47:0]        product;
    logic signed [33:0] sum;

    always_ff @(posedge clk) begin
      z <= in_z[k];
    end

    always_ff @(posedge clk) begin
      if (z < 0) begin
        clipped <= '0;
      end else if (z[16:12] != 5'd0) begin
        clipped <= '1;
      end else begin
        clipped <= z[11:0];
      end
    end

    wdn_multiply_tree #(
      .A_WIDTH (12),
      .B_WIDTH (12)
    ) u_square (
      .clk     (clk),
      .a       (clipped),
      .b       (clipped),
      .product (square)
    );

    wdn_multiply_tree #(
      .A_WIDTH (24),
      .B_WIDTH (24)
    ) u_multiply (
      .clk     (clk),
      .a       (gain),
      .b       (square),
      .product (product)
    );

    always_ff @(posedge clk) begin
      sum <= $signed({2'b00, product[47:16]}) + 34'(offset);
    end

    always_ff @(posedge clk) begin
      if (sum < 0) begin
        out_pixel[k] <= '0;
      end else if (sum[33:16] != 18'd0) begin
        out_pixel[k] <= '1;
      end else begin
        out_pixel[k] <= sum[15:0];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

endmodule
