module wdn_square #(
  parameter int WIDTH = 16,
  parameter int SPLIT = 8,
  parameter bit SIGNED = 1
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-2:0] square
);

  // an unsigned value must stay below 2^(WIDTH-1) to fit the square's width
  localparam int HIGH = WIDTH - SPLIT;

  logic signed [HIGH:0]      high;
  logic        [SPLIT-1:0]   low;
  logic signed [2*HIGH+1:0]  high_high_q;
  logic signed [WIDTH:0]     high_low_q;
  logic        [2*SPLIT-1:0] low_low_q;
  logic signed [2*WIDTH:0]   total;

  assign high = {SIGNED & value[WIDTH-1], value[WIDTH-1:SPLIT]};
  assign low = value[SPLIT-1:0];

  // digit products
  always_ff @(posedge clk) begin
    high_high_q <= high * high;
    high_low_q <= high * $signed({1'b0, low});
    low_low_q <= low * low;
  end

  assign total = ((2*WIDTH+1)'(high_high_q) <<< (2 * SPLIT)) + ((2*WIDTH+1)'(high_low_q) <<< (SPLIT + 1)) + (2*WIDTH+1)'($signed({1'b0, low_low_q}));

  always_ff @(posedge clk) begin
    square <= total[2*WIDTH-2:0];
  end

endmodule
