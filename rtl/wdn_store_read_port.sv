module wdn_store_read_port #(
  parameter int              WIDTH       = 16,
  parameter int              PER_WORD    = 8,
  parameter int              RING_ROWS   = 4,
  parameter int              ROW_WORDS   = 64,
  parameter int              LANES       = 1,
  parameter logic [2:0][10:0] LANE_OFFSET = '0,
  parameter int              LEVEL       = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [11:0]             frame_width,
  input  logic [3:0][3:0]         ring_base,
  input  logic [LANES-1:0]        start,
  input  logic [LANES-1:0][1:0]   frame,
  input  logic [LANES-1:0][10:0]  row,
  input  logic [LANES-1:0]        pop,
  output logic [LANES-1:0][15:0]  data,
  output logic                    request,
  output logic [10:0]             request_address,
  output logic [1:0]              fetch_lane,
  input  logic                    grant,
  input  logic                    deliver,
  input  logic [127:0]            deliver_data,
  input  logic                    writer_active,
  input  logic [3:0]              writer_position,
  input  logic [6:0]              writer_words,
  output logic                    ready,
  output logic                    access,
  output logic [3:0]              access_position,
  output logic [6:0]              access_word,
  output logic [1:0]              access_frame,
  output logic [10:0]             access_row
);

  localparam int DATA = WIDTH * PER_WORD;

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

  function automatic logic lane_bit(input logic [LANES-1:0] bits, input logic [1:0] index);
    for (int l = 0; l < LANES; l++) begin
      if (index == 2'(l)) return bits[l];
    end
    return 1'b0;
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
  logic              position_done;
  logic [3:0]        position;
  logic              flush;
  logic              accept;
  logic              stray;
  logic              take;
  logic              drop;
  logic              row_fetched;
  logic              next_row;
  logic [1:0]        next_lane;
  logic              owner_pop;
  logic              switch_pop;
  logic [1:0]        pop_lane;
  logic              consume;
  logic              current_free;
  logic              refill;
  logic              take_to_current;
  logic              take_to_next;
  logic              more_after;
  logic [1:0]        held_after;

  logic [1:0]        frame_q;
  logic [10:0]       row_q;
  logic [3:0]        position_q;
  logic              active_q;
  logic              request_q;
  logic              hazard_q;
  logic [10:0]       address_q;
  logic [6:0]        word_q;
  logic [11:0]       remaining_q;
  logic              more_q;
  logic [1:0]        held_q;
  logic [1:0]        inflight_q;
  logic [2:0]        discard_q;
  logic [1:0]        fetch_lane_q;
  logic [LANES-1:0]  fetch_queue_q;
  logic [1:0]        owner_q;
  logic [LANES-1:0]  owner_queue_q;

  logic [DATA-1:0]   current_q;
  logic              current_valid_q;
  logic [3:0]        current_index_q;
  logic [DATA-1:0]   next_q;
  logic              next_valid_q;

  // stream start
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

  assign flush = any_start | position_done;

  always_ff @(posedge clk) begin
    if (any_start) begin
      frame_q <= start_frame;
      row_q <= start_row;
    end
  end

  // lanes started together are fetched one row after the other
  assign next_lane = first_lane(fetch_queue_q);
  assign row_fetched = accept && (remaining_q <= 12'(PER_WORD));
  assign next_row = row_fetched && (|fetch_queue_q);

  if (LANES > 1) begin : g_fetch_lanes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_lane_q <= '0;
        fetch_queue_q <= '0;
      end else if (any_start) begin
        fetch_lane_q <= start_lane;
        fetch_queue_q <= start & ~(LANES'(1) << start_lane);
      end else if (next_row && !position_done) begin
        fetch_lane_q <= next_lane;
        fetch_queue_q <= fetch_queue_q & ~(LANES'(1) << next_lane);
      end
    end
  end else begin : g_fetch_single
    assign fetch_lane_q = '0;
    assign fetch_queue_q = '0;
  end

  // word requests
  assign accept = grant & request_q;
  assign stray = grant & ~request_q;
  assign take = deliver & (discard_q == 3'd0);
  assign drop = deliver & (discard_q != 3'd0);
  assign more_after = accept ? ((remaining_q > 12'(PER_WORD)) || (|fetch_queue_q)) : more_q;
  assign held_after = held_q + 2'(accept) - 2'(consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      request_q <= 1'b0;
      hazard_q <= 1'b1;
      more_q <= 1'b0;
      held_q <= '0;
      inflight_q <= '0;
      discard_q <= '0;
    end else if (flush) begin
      active_q <= position_done;
      request_q <= position_done;
      hazard_q <= 1'b1;
      more_q <= position_done;
      held_q <= '0;
      inflight_q <= '0;
      discard_q <= discard_q + 3'(inflight_q) + 3'(accept) + 3'(stray) - 3'(drop);
    end else begin
      if (request_q && !accept) begin
        request_q <= 1'b1;
      end else begin
        request_q <= active_q && more_after && (held_after != 2'd2);
      end
      // a read of the row that a write port is still filling waits for each
      // word to reach the macro, because a reader may start before the
      // writer has drained. The register is set for the word asked for next.
      // On a change of lane it is set, since the writer shown is still the
      // old lane's.
      hazard_q <= next_row
                || (writer_active && (writer_position == position_q)
                    && (writer_words <= (accept ? word_q + 7'd1 : word_q)));
      more_q <= more_after;
      held_q <= held_after;
      inflight_q <= inflight_q + 2'(accept) - 2'(take);
      discard_q <= discard_q + 3'(stray) - 3'(drop);
    end
  end

  always_ff @(posedge clk) begin
    if (position_done) begin
      position_q <= position;
      address_q <= row_address(position, fetch_lane_q);
      word_q <= '0;
      remaining_q <= 12'(frame_width >> LEVEL);
    end else if (next_row) begin
      address_q <= row_address(position_q, next_lane);
      word_q <= '0;
      remaining_q <= 12'(frame_width >> LEVEL);
    end else if (accept) begin
      address_q <= address_q + 11'd1;
      word_q <= word_q + 7'd1;
      remaining_q <= remaining_q - 12'(PER_WORD);
    end
  end

  assign request = request_q & ~hazard_q;
  assign request_address = address_q;
  assign fetch_lane = fetch_lane_q;

  // the lane shown moves on with the first pop of the next lane, which takes
  // its column 0 from the word fetched ahead
  always_comb begin
    pop_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pop[l]) pop_lane = 2'(l);
    end
  end

  assign owner_pop = lane_bit(pop, owner_q);

  if (LANES > 1) begin : g_owner_lanes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner_q <= '0;
        owner_queue_q <= '0;
      end else if (any_start) begin
        owner_q <= start_lane;
        owner_queue_q <= start & ~(LANES'(1) << start_lane);
      end else if (switch_pop) begin
        owner_q <= pop_lane;
        owner_queue_q <= owner_queue_q & ~(LANES'(1) << pop_lane);
      end
    end
    assign switch_pop = |pop && (pop_lane != owner_q);
  end else begin : g_owner_single
    assign owner_q = '0;
    assign owner_queue_q = '0;
    assign switch_pop = 1'b0;
  end

  // current word and the word fetched ahead
  assign consume = (owner_pop && current_valid_q && (current_index_q == 4'(PER_WORD - 1))) || switch_pop;
  assign current_free = !current_valid_q || consume;
  assign refill = current_free && next_valid_q;
  assign take_to_current = take && current_free && !next_valid_q;
  assign take_to_next = take && !take_to_current;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      current_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      current_valid_q <= (current_valid_q && !consume) || refill || take_to_current;
      next_valid_q <= (next_valid_q && !refill) || take_to_next;
    end
  end

  always_ff @(posedge clk) begin
    if (refill && switch_pop) begin
      current_q <= next_q >> WIDTH;
      current_index_q <= 4'd1;
    end else if (refill) begin
      current_q <= next_q;
      current_index_q <= '0;
    end else if (take_to_current) begin
      current_q <= deliver_data[DATA-1:0];
      current_index_q <= '0;
    end else if (owner_pop) begin
      current_q <= current_q >> WIDTH;
      current_index_q <= current_index_q + 4'd1;
    end
    if (take_to_next) begin
      next_q <= deliver_data[DATA-1:0];
    end
  end

  if (LANES > 1) begin : g_lane_data
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign data[l] = (owner_q == 2'(l)) ? 16'(signed'(current_q[WIDTH-1:0]))
                                          : 16'(signed'(next_q[WIDTH-1:0]));
    end
  end else begin : g_single_data
    assign data[0] = 16'(signed'(current_q[WIDTH-1:0]));
  end

  assign ready = current_valid_q;

  assign access = accept;
  assign access_position = position_q;
  assign access_word = word_q;
  assign access_frame = frame_q;
  assign access_row = row_q;

  // an unknown reset in the first cycles counts as asserted
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(owner_pop && !current_valid_q))
    else $error("store read port: pop with no data");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(switch_pop && !next_valid_q))
    else $error("store read port: next lane popped before its first word arrived");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take_to_next && next_valid_q && !refill))
    else $error("store read port: word delivered to a full buffer");

  // ports that share the engine take turns
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(pop))
    else $error("store read port: two ports of one engine pop in the same cycle");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(switch_pop && !lane_bit(owner_queue_q, pop_lane)))
    else $error("store read port: a port pops the engine while another port holds it");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(any_start && !lane_bit(start, owner_q) && active_q && (more_q || (|owner_queue_q))))
    else $error("store read port: a port starts the engine while another port's row is still read");
  for (genvar l = 0; l < LANES; l++) begin : g_together
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     !(start[l] && ((frame[l] != start_frame) || (row[l] != start_row))))
      else $error("store read port: ports started together name different rows");
  end

endmodule
