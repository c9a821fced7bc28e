module wdn_ring_map #(
  parameter int RING_ROWS = 4,
  parameter int SHIFT     = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            accept,
  input  logic [1:0]      accept_index,
  input  logic [11:0]     height,
  output logic [3:0][3:0] base
);

  logic [11:0] height_q;
  logic        load_q;
  logic [3:0]  next_base_q;
  logic [10:0] rows_q;
  logic [3:0]  remainder_q;
  logic [3:0]  steps_q;
  logic        busy_q;
  logic [4:0]  doubled;
  logic [4:0]  advanced;

  // rows per frame mod RING_ROWS, one bit a cycle from the top. Frame starts
  // are at least 32 slots apart, so the reduction has ample time. The height
  // changes in the cycle of the accept, so it is taken from the local copy a
  // cycle later.
  assign doubled = {remainder_q, rows_q[10]};
  assign advanced = {1'b0, next_base_q} + {1'b0, remainder_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      next_base_q <= '0;
      busy_q <= 1'b0;
      steps_q <= '0;
    end else if (accept) begin
      base[accept_index] <= next_base_q;
      busy_q <= 1'b1;
      steps_q <= 4'd12;
    end else if (busy_q && steps_q != 4'd0) begin
      steps_q <= steps_q - 4'd1;
    end else if (busy_q) begin
      next_base_q <= (advanced >= 5'(RING_ROWS)) ? 4'(advanced - 5'(RING_ROWS)) : advanced[3:0];
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    height_q <= height;
    if (load_q) begin
      rows_q <= 11'(height_q >> SHIFT);
      remainder_q <= '0;
    end else begin
      rows_q <= {rows_q[9:0], 1'b0};
      remainder_q <= (doubled >= 5'(RING_ROWS)) ? 4'(doubled - 5'(RING_ROWS)) : doubled[3:0];
    end
  end

  // an unknown reset in the first cycles counts as asserted
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && busy_q))
    else $error("ring map: frame accepted while the previous base is still being computed");

endmodule
