module wdn_store_arbiter #(
  parameter int               PORTS = 2,
  parameter logic [PORTS-1:0] WRITE = '0,
  parameter logic [PORTS-1:0] FAST  = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] write_request;
  logic [PORTS-1:0] fast_request;
  logic [PORTS-1:0] slow_request;
  logic [PORTS-1:0] write_pick;
  logic [PORTS-1:0] fast_pick;
  logic [PORTS-1:0] slow_pick;
  logic [PORTS-1:0] write_above_q;
  logic [PORTS-1:0] fast_above_q;
  logic [PORTS-1:0] slow_above_q;

  function automatic logic [PORTS-1:0] first_set(input logic [PORTS-1:0] candidates);
    logic [PORTS-1:0] result;
    logic             found;
    result = '0;
    found = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      result[i] = candidates[i] & ~found;
      found = found | candidates[i];
    end
    return result;
  endfunction

  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] candidates,
                                                   input logic [PORTS-1:0] above);
    logic [PORTS-1:0] upper;
    upper = candidates & above;
    return (|upper) ? first_set(upper) : first_set(candidates);
  endfunction

  function automatic logic [PORTS-1:0] bits_above(input logic [PORTS-1:0] one_hot);
    logic [PORTS-1:0] result;
    logic             seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      result[i] = seen;
      seen = seen | one_hot[i];
    end
    return result;
  endfunction

  // writes go first, then reads at one coefficient a cycle, then slower reads.
  // A write buffer and a fast read stream each cover a wait of about one word
  // time less the pipeline, while a slower stream can wait twice as long.
  assign write_request = request & WRITE;
  assign fast_request = request & ~WRITE & FAST;
  assign slow_request = request & ~WRITE & ~FAST;
  assign write_pick = round_robin(write_request, write_above_q);
  assign fast_pick = round_robin(fast_request, fast_above_q);
  assign slow_pick = round_robin(slow_request, slow_above_q);

  always_comb begin
    if (|write_request) begin
      grant = write_pick;
    end else if (|fast_request) begin
      grant = fast_pick;
    end else begin
      grant = slow_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_above_q <= '0;
      fast_above_q <= '0;
      slow_above_q <= '0;
    end else if (|write_request) begin
      write_above_q <= bits_above(write_pick);
    end else if (|fast_request) begin
      fast_above_q <= bits_above(fast_pick);
    end else if (|slow_request) begin
      slow_above_q <= bits_above(slow_pick);
    end
  end

endmodule
