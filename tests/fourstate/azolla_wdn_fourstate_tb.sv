`timescale 1ps / 1ps

module azolla_wdn_fourstate_tb;

  localparam int CORE_HALF_PS = 357;
  localparam int RING_HALF_PS = 5000;
  localparam int RESET_RING_CYCLES = 6;
  localparam int RUN_CORE_CYCLES = 600;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tid = 1'b0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tid;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(CORE_HALF_PS) clk = ~clk;
  always #(RING_HALF_PS) ring_clk = ~ring_clk;

  azolla_wdn dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // checks after each reset is released
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int ring_responses = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_checks++;
      if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tid, scan_out})) begin
        unknowns++;
        $error("core outputs unknown at %0t ps: tvalid %b tuser %b tlast %b tid %b scan_out %b",
               $time, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tid, scan_out);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_checks++;
      if ($isunknown({ring_out_valid, ring_out_first})) begin
        unknowns++;
        $error("ring outputs unknown at %0t ps: valid %b first %b", $time, ring_out_valid, ring_out_first);
      end
      if (ring_out_valid && ring_out_first && ring_out_data[31]) begin
        ring_responses++;
      end
    end
  end

  // ring flits change on the falling edge
  task automatic ring_flit(input logic first, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endtask

  // pixel beats change on the falling edge, one beat every other cycle
  task automatic beat(input logic user, input logic last, input logic [63:0] data);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // read of ID, node 1
    repeat (4) @(posedge ring_clk);
    ring_flit(1'b1, {1'b0, 3'd2, 8'd1, 8'd0, 12'h000});
    ring_flit(1'b0, 32'h0);
    ring_idle();

    // short frame start
    repeat (40) @(posedge clk);
    beat(1'b1, 1'b0, 64'h0123_4567_89ab_cdef);
    for (int i = 0; i < 8; i++) begin
      beat(1'b0, 1'b0, {4{16'(i * 97)}});
    end

    repeat (RUN_CORE_CYCLES) @(posedge clk);
    $display("core edges checked %0d, ring edges checked %0d, ring responses %0d, unknown outputs %0d",
             core_checks, ring_checks, ring_responses, unknowns);
    if (unknowns == 0 && ring_responses > 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

endmodule
