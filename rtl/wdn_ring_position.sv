module wdn_ring_position #(
  parameter int RING_ROWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  base,
  input  logic [10:0] row,
  output logic        done,
  output logic [3:0]  position
);

  logic [11:0] digits_q;
  logic [3:0]  remainder_q;
  logic [3:0]  base_q;
  logic [2:0]  steps_q;
  logic        busy_q;
  logic [5:0]  scaled;
  logic [3:0]  reduced;
  logic [4:0]  sum;

  // row mod RING_ROWS, two bits a cycle from the top. As 4r + d stays below
  // 4 * RING_ROWS, one of three subtractions brings it back into range.
  assign scaled = {remainder_q, digits_q[11:10]};

  always_comb begin
    if (scaled >= 6'(3 * RING_ROWS)) begin
      reduced = 4'(scaled - 6'(3 * RING_ROWS));
    end else if (scaled >= 6'(2 * RING_ROWS)) begin
      reduced = 4'(scaled - 6'(2 * RING_ROWS));
    end else if (scaled >= 6'(RING_ROWS)) begin
      reduced = 4'(scaled - 6'(RING_ROWS));
    end else begin
      reduced = scaled[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      steps_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      steps_q <= 3'd6;
    end else if (busy_q) begin
      busy_q <= (steps_q != 3'd0);
      steps_q <= steps_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      digits_q <= {1'b0, row};
      remainder_q <= '0;
      base_q <= base;
    end else begin
      digits_q <= {digits_q[9:0], 2'b00};
      remainder_q <= reduced;
    end
  end

  assign done = busy_q && (steps_q == 3'd0);
  assign sum = {1'b0, remainder_q} + {1'b0, base_q};
  assign position = (sum >= 5'(RING_ROWS)) ? 4'(sum - 5'(RING_ROWS)) : sum[3:0];

endmodule
