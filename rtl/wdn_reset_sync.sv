module wdn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [2:0] stage;

  // The pin is sampled like data, so assertion and release both reach every
  // flop of the domain on one clock edge as an ordinary timed path.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  assign rst_n_out = stage[2];

endmodule
