module wdn_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1,
  parameter int ADDEND_WIDTH = 1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  input  logic [ADDEND_WIDTH-1:0]    addend,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int A_LOW = A_WIDTH / 2;
  localparam int B_LOW = B_WIDTH / 2;
  localparam int A_HIGH = A_WIDTH - A_LOW;
  localparam int B_HIGH = B_WIDTH - B_LOW;
  localparam int TOTAL = A_WIDTH + B_WIDTH + 1;

  logic signed [A_HIGH:0]           a_high;
  logic signed [A_LOW:0]            a_low;
  logic signed [B_HIGH:0]           b_high;
  logic signed [B_LOW:0]            b_low;
  logic signed [A_HIGH+B_HIGH+1:0]  high_high_q;
  logic signed [A_HIGH+B_LOW+1:0]   high_low_q;
  logic signed [A_LOW+B_HIGH+1:0]   low_high_q;
  logic signed [A_LOW+B_LOW+1:0]    low_low_q;
  logic [ADDEND_WIDTH-1:0]          addend_q;
  logic signed [TOTAL-1:0]          total;

  // only the top digit of a carries the sign
  assign a_high = {A_SIGNED & a[A_WIDTH-1], a[A_WIDTH-1:A_LOW]};
  assign a_low = {1'b0, a[A_LOW-1:0]};
  assign b_high = {1'b0, b[B_WIDTH-1:B_LOW]};
  assign b_low = {1'b0, b[B_LOW-1:0]};

  // digit products
  always_ff @(posedge clk) begin
    high_high_q <= a_high * b_high;
    high_low_q <= a_high * b_low;
    low_high_q <= a_low * b_high;
    low_low_q <= a_low * b_low;
    addend_q <= addend;
  end

  assign total = (TOTAL'(high_high_q) <<< (A_LOW + B_LOW)) + (TOTAL'(high_low_q) <<< A_LOW) + (TOTAL'(low_high_q) <<< B_LOW) + TOTAL'(low_low_q) + TOTAL'($signed({1'b0, addend_q}));

  always_ff @(posedge clk) begin
    product <= total[A_WIDTH+B_WIDTH-1:0];
  end

endmodule
