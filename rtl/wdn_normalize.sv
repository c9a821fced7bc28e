module wdn_normalize #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [5:0]       exponent,
  output logic [15:0]      mantissa
);

  logic [5:0]       length;
  logic [5:0]       shift_q;
  logic [WIDTH-1:0] value_n_q;

  always_comb begin
    length = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  // exponent, with the value kept inverted for the shift
  always_ff @(posedge clk) begin
    shift_q <= (length > 6'd16) ? length - 6'd16 : '0;
    value_n_q <= ~value;
  end

  // mantissa
  always_ff @(posedge clk) begin
    mantissa <= 16'(~value_n_q >> shift_q);
    exponent <= shift_q;
  end

endmodule
