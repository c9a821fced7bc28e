// each scan flop keeps the last 32 values of its QN, taken after every rising
// edge of its own clock pin, and prints them with its instance path at the end.
module scan_probe (
  input logic CLK,
  input logic QN
);

  logic [31:0] history;

  always @(negedge CLK) begin
    history <= {history[30:0], QN};
  end

  final begin
    $display("flop %m %h", history);
  end

endmodule

bind SDFHx1_ASAP7_75t_R scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx2_ASAP7_75t_R scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx3_ASAP7_75t_R scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx4_ASAP7_75t_R scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx1_ASAP7_75t_L scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx2_ASAP7_75t_L scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx3_ASAP7_75t_L scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx4_ASAP7_75t_L scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx1_ASAP7_75t_SL scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx2_ASAP7_75t_SL scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx3_ASAP7_75t_SL scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFHx4_ASAP7_75t_SL scan_probe probe (.CLK(CLK), .QN(QN));
bind SDFLx1_ASAP7_75t_R scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx2_ASAP7_75t_R scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx3_ASAP7_75t_R scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx4_ASAP7_75t_R scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx1_ASAP7_75t_L scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx2_ASAP7_75t_L scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx3_ASAP7_75t_L scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx4_ASAP7_75t_L scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx1_ASAP7_75t_SL scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx2_ASAP7_75t_SL scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx3_ASAP7_75t_SL scan_probe probe (.CLK(~CLK), .QN(QN));
bind SDFLx4_ASAP7_75t_SL scan_probe probe (.CLK(~CLK), .QN(QN));

module scan_tb;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [31:0] lfsr [16];
  int cycles;

  // shift mode: both clocks at 10 ns and in phase, resets held, data ports tied
  azolla_wdn dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(1'b0),
    .ring_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tid(1'b0),
    .s_axis_tdata(64'd0),
    .ring_in_valid(1'b0),
    .ring_in_first(1'b0),
    .ring_in_data(32'd0),
    .m_axis_tvalid(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tid(),
    .m_axis_tdata(),
    .ring_out_valid(),
    .ring_out_first(),
    .ring_out_data()
  );

  // one maximal-length LFSR per chain, each from its own seed
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #5ns clk = 1'b1;
      #2.5ns $display("shift %0d %h %h", cycle, scan_in, scan_out);
      #2.5ns clk = 1'b0;
    end
    $display("cycles %0d", cycles);
    $finish;
  end

endmodule
