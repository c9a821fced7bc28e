module wdn_store_write_port #(
  parameter int               WIDTH       = 16,
  parameter int               PER_WORD    = 8,
  parameter int               RING_ROWS   = 4,
  parameter int               ROW_WORDS   = 64,
  parameter int               LANES       = 1,
  parameter logic [2:0][10:0] LANE_OFFSET = '0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0][3:0]        ring_base,
  input  logic [LANES-1:0]       start,
  input  logic [LANES-1:0][1:0]  frame,
  input  logic [LANES-1:0][10:0] row,
  input  logic [LANES-1:0]       push,
  input  logic [LANES-1:0]       last,
  input  logic [LANES-1:0][15:0] data,
  output logic            request,
  output logic [10:0]     request_address,
  output logic [127:0]    request_data,
  output logic [1:0]      lane,
  input  logic            grant,
  output logic            active,
  output logic [3:0]      active_position,
  output logic [6:0]      written_words,
  output logic            access,
  output logic [3:0]      access_position,
  output logic [6:0]      access_word,
  output logic [1:0]      access_frame,
  output logic [10:0]     access_row
);

  localparam int DATA = WIDTH * PER_WORD;
  localparam logic signed [15:0] LARGEST = 16'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [15:0] SMALLEST = -16'sd1 - LARGEST;

  // lane indexes are two bits wide, so every select below is limited to the
  // lanes that exist and a netlist never reads past an array
  function automatic logic [10:0] row_address(input logic [3:0] position, input logic [1:0] index);
    logic [10:0] offset;
    offset = LANE_OFFSET[0];
    for (int l = 1; l < LANES; l++) begin
      if (index == 2'(l)) offset = LANE_OFFSET[l];
    end
    return offset + 11'(int'(position) * ROW_WORDS);
  endfunction

  function automatic logic [1:0] first_lane(input logic [LANES-1:0] lanes);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) return 2'(l);
    end
    return 2'd0;
  endfunction

  logic              any_start;
  logic [1:0]        start_lane;
  logic [1:0]        start_frame;
  logic [10:0]       start_row;
  logic [1:0]        lane_q;
  logic              step;
  logic              step_last;
  logic [15:0]       step_data;
  logic              position_done;
  logic [3:0]        position;
  logic              accept;
  logic              complete;
  logic              pending_free;
  logic              to_pending;
  logic [WIDTH-1:0]  value;
  logic [DATA-1:0]   merged;

  logic [1:0]        frame_q;
  logic [10:0]       row_q;
  logic              row_ready_q;
  logic [3:0]        position_q;
  logic [10:0]       next_address_q;
  logic [6:0]        next_word_q;
  logic              active_q;
  logic [6:0]        written_q;

  logic [DATA-1:0]   pack_q;
  logic [3:0]        pack_count_q;
  logic [DATA-1:0]   pending_q;
  logic              pending_valid_q;
  logic [10:0]       pending_address_q;
  logic [6:0]        pending_word_q;
  logic              pending_last_q;
  logic              final_held_q;

  // stream start, and the port that owns the engine until its next start
  assign any_start = |start;
  assign start_lane = first_lane(start);

  always_comb begin
    start_frame = frame[0];
    start_row = row[0];
    for (int l = 1; l < LANES; l++) begin
      if (start_lane == 2'(l)) begin
        start_frame = frame[l];
        start_row = row[l];
      end
    end
  end

  wdn_ring_position #(
    .RING_ROWS (RING_ROWS)
  ) u_position (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (any_start),
    .base     (ring_base[start_frame]),
    .row      (start_row),
    .done     (position_done),
    .position (position)
  );

  always_ff @(posedge clk) begin
    if (any_start) begin
      frame_q <= start_frame;
      row_q <= start_row;
    end
  end

  if (LANES > 1) begin : g_lanes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_q <= '0;
      end else if (any_start) begin
        lane_q <= start_lane;
      end
    end
  end else begin : g_single
    assign lane_q = '0;
  end

  always_comb begin
    step = push[0];
    step_last = last[0];
    step_data = data[0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_q == 2'(l)) begin
        step = push[l];
        step_last = last[l];
        step_data = data[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || any_start) begin
      row_ready_q <= 1'b0;
    end else if (position_done) begin
      row_ready_q <= 1'b1;
    end
  end

  // saturation to the stored format
  always_comb begin
    if ($signed(step_data) > LARGEST) begin
      value = WIDTH'(LARGEST);
    end else if ($signed(step_data) < SMALLEST) begin
      value = WIDTH'(SMALLEST);
    end else begin
      value = step_data[WIDTH-1:0];
    end
  end

  // packing
  assign complete = step && (pack_count_q == 4'(PER_WORD - 1) || step_last);

  always_comb begin
    merged = (pack_count_q == 4'd0) ? '0 : pack_q;
    for (int i = 0; i < PER_WORD; i++) begin
      if (pack_count_q == 4'(i)) begin
        merged[i*WIDTH +: WIDTH] = value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || any_start) begin
      pack_count_q <= '0;
    end else if (complete) begin
      pack_count_q <= '0;
    end else if (step) begin
      pack_count_q <= pack_count_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      pack_q <= merged;
    end
  end

  // full word waiting for its macro
  assign accept = grant & pending_valid_q;
  assign pending_free = !pending_valid_q || accept;

  // a row whose last word holds only a coefficient or two completes two words
  // in quick succession. The last one then waits in the packing register,
  // which no push can reach before the next row starts.
  assign to_pending = pending_free && (complete || final_held_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      final_held_q <= 1'b0;
    end else begin
      if (to_pending) begin
        pending_valid_q <= 1'b1;
      end else if (accept) begin
        pending_valid_q <= 1'b0;
      end
      if (complete && step_last && !pending_free) begin
        final_held_q <= 1'b1;
      end else if (to_pending) begin
        final_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_pending) begin
      pending_q <= final_held_q ? pack_q : merged;
      pending_address_q <= next_address_q;
      pending_word_q <= next_word_q;
      pending_last_q <= final_held_q || step_last;
    end
  end

  always_ff @(posedge clk) begin
    if (position_done) begin
      position_q <= position;
      next_address_q <= row_address(position, lane_q);
      next_word_q <= '0;
    end else if (to_pending) begin
      next_address_q <= next_address_q + 11'd1;
      next_word_q <= next_word_q + 7'd1;
    end
  end

  assign request = pending_valid_q;
  assign request_address = pending_address_q;
  assign request_data = 128'(pending_q);
  assign lane = lane_q;

  // row in progress, for read streams of the same ring position
  always_ff @(posedge clk) begin
    if (!rst_n || any_start) begin
      active_q <= 1'b0;
      written_q <= '0;
    end else if (position_done) begin
      active_q <= 1'b1;
      written_q <= '0;
    end else if (accept) begin
      active_q <= ~pending_last_q;
      written_q <= pending_word_q + 7'd1;
    end
  end

  assign active = active_q;
  assign active_position = position_q;
  assign written_words = written_q;

  assign access = accept;
  assign access_position = position_q;
  assign access_word = pending_word_q;
  assign access_frame = frame_q;
  assign access_row = row_q;

  // an unknown reset in the first cycles counts as asserted
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(complete && !step_last && !pending_free))
    else $error("store write port: push into a full write buffer");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(step && final_held_q))
    else $error("store write port: push after the last one of the row");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(complete && !row_ready_q))
    else $error("store write port: word complete before its row address is known");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(any_start && (pending_valid_q || final_held_q || pack_count_q != 4'd0)))
    else $error("store write port: new row while the last one is still being written");

  // ports that share the engine take turns
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(start))
    else $error("store write port: two ports of one engine start in the same cycle");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|(push & ~(LANES'(1) << lane_q))))
    else $error("store write port: a port pushes into the engine while another port holds it");

endmodule
