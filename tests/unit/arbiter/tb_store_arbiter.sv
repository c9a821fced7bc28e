module tb_store_arbiter;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int PORTS = 6;
  parameter int WRITE_MASK = 'b000011;
  parameter int FAST_MASK = 'b111100;
  parameter int CYCLES = 20000;

  localparam logic [PORTS-1:0] WRITE = PORTS'(WRITE_MASK);
  localparam logic [PORTS-1:0] FAST = PORTS'(FAST_MASK) & ~WRITE;
  localparam logic [PORTS-1:0] SLOW = ~WRITE & ~FAST;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.357 clk = ~clk;

  logic [PORTS-1:0] request = '0;
  logic [PORTS-1:0] grant;

  wdn_store_arbiter #(
    .PORTS (PORTS),
    .WRITE (WRITE),
    .FAST  (FAST)
  ) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  // writes first, then reads at one coefficient a cycle, then slower reads,
  // each class round robin from the last port it granted
  int last [3];
  int errors = 0;
  int checked = 0;
  int turns = 0;

  function automatic int pick(input logic [PORTS-1:0] candidates, input int after);
    for (int i = after + 1; i < PORTS; i++) begin
      if (candidates[i]) return i;
    end
    for (int i = 0; i < PORTS; i++) begin
      if (candidates[i]) return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) last[c] = -1;
    end else begin
      logic [PORTS-1:0] classes [3];
      logic [PORTS-1:0] expected;
      int winner;
      int level;
      classes[0] = request & WRITE;
      classes[1] = request & FAST;
      classes[2] = request & SLOW;
      expected = '0;
      level = -1;
      for (int c = 2; c >= 0; c--) begin
        if (classes[c] != '0) level = c;
      end
      if (level >= 0) begin
        winner = pick(classes[level], last[level]);
        expected[winner] = 1'b1;
        if ($countones(classes[level]) > 1 && last[level] >= 0) turns++;
        last[level] = winner;
      end
      if (grant !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: requests %b granted %b, expected %b", checked, request, grant, expected);
        end
      end
      checked++;
    end
  end

  // random requests of rising density, and now and then every port of one
  // class held for a stretch
  initial begin
    int density;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      density = (cycle / 500) % 4;
      for (int i = 0; i < PORTS; i++) begin
        request[i] = ($urandom_range(3) < density);
      end
      if ((cycle / 250) % 8 == 7) begin
        request = (cycle % 3 == 0) ? WRITE : (cycle % 3 == 1) ? FAST : SLOW;
      end
    end
    @(negedge clk);
    request = '0;
    repeat (2) @(negedge clk);
    $display("arbiter of %0d ports (writes %b, fast reads %b): %0d cycles checked, %0d contended turns, %0d errors",
             PORTS, WRITE, FAST, checked, turns, errors);
    if (errors == 0 && checked > CYCLES / 2 && turns > 100) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "watchdog");
  end

endmodule
