module wdn_valid_delay #(
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // stage i holds the flag inverted when i is even, as in wdn_delay
  localparam logic [DEPTH-1:0] INVERT = DEPTH'({(DEPTH + 1) / 2{2'b01}});

  logic [DEPTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= INVERT;
    end else begin
      stage_q[0] <= ~d;
      for (int i = 1; i < DEPTH; i++) begin
        stage_q[i] <= ~stage_q[i-1];
      end
    end
  end

  assign q = stage_q[DEPTH-1] ^ INVERT[DEPTH-1];

endmodule
