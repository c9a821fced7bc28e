module wdn_store_read_port #(
  parameter int WIDTH       = 16,
  parameter int PER_WORD    = 8,
  parameter int RING_ROWS   = 4,
  parameter int ROW_WORDS   = 64,
  parameter int RING_OFFSET = 0,
  parameter int LEVEL       = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [11:0]     frame_width,
  input  logic [3:0][3:0] ring_base,
  input  logic            start,
  input  logic [1:0]      frame,
  input  logic [10:0]     row,
  input  logic            pop,
  output logic [15:0]     data,
  output logic            request,
  output logic [10:0]     request_address,
  input  logic            grant,
  input  logic            deliver,
  input  logic [127:0]    deliver_data,
  input  logic            writer_active,
  input  logic [3:0]      writer_position,
  input  logic [6:0]      writer_words,
  output logic            ready,
  output logic            access,
  output logic [3:0]      access_position,
  output logic [6:0]      access_word,
  output logic [1:0]      access_frame,
  output logic [10:0]     access_row
);

  localparam int DATA = WIDTH * PER_WORD;

  function automatic logic [10:0] row_address(input logic [3:0] position);
    return 11'(RING_OFFSET + int'(position) * ROW_WORDS);
  endfunction

  logic              position_done;
  logic [3:0]        position;
  logic              flush;
  logic              accept;
  logic              stray;
  logic              take;
  logic              drop;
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

  logic [DATA-1:0]   current_q;
  logic              current_valid_q;
  logic [3:0]        current_index_q;
  logic [DATA-1:0]   next_q;
  logic              next_valid_q;

  // stream start
  wdn_ring_position #(
    .RING_ROWS (RING_ROWS)
  ) u_position (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .base     (ring_base[frame]),
    .row      (row),
    .done     (position_done),
    .position (position)
  );

  assign flush = start | position_done;

  always_ff @(posedge clk) begin
    if (start) begin
      frame_q <= frame;
      row_q <= row;
    end
  end

  // word requests
  assign accept = grant & request_q;
  assign stray = grant & ~request_q;
  assign take = deliver & (discard_q == 3'd0);
  assign drop = deliver & (discard_q != 3'd0);
  assign consume = pop & current_valid_q & (current_index_q == 4'(PER_WORD - 1));
  assign more_after = accept ? (remaining_q > 12'(PER_WORD)) : more_q;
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
      hazard_q <= writer_active && (writer_position == position_q)
                && (writer_words <= (accept ? word_q + 7'd1 : word_q));
      more_q <= more_after;
      held_q <= held_after;
      inflight_q <= inflight_q + 2'(accept) - 2'(take);
      discard_q <= discard_q + 3'(stray) - 3'(drop);
    end
  end

  always_ff @(posedge clk) begin
    if (position_done) begin
      position_q <= position;
      address_q <= row_address(position);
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

  // current word and the word fetched ahead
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
    if (refill) begin
      current_q <= next_q;
      current_index_q <= '0;
    end else if (take_to_current) begin
      current_q <= deliver_data[DATA-1:0];
      current_index_q <= '0;
    end else if (pop) begin
      current_q <= current_q >> WIDTH;
      current_index_q <= current_index_q + 4'd1;
    end
    if (take_to_next) begin
      next_q <= deliver_data[DATA-1:0];
    end
  end

  assign data = 16'(signed'(current_q[WIDTH-1:0]));
  assign ready = current_valid_q;

  assign access = accept;
  assign access_position = position_q;
  assign access_word = word_q;
  assign access_frame = frame_q;
  assign access_row = row_q;

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !current_valid_q))
    else $error("store read port: pop with no data");
  assert property (@(posedge clk) disable iff (!rst_n) !(take_to_next && next_valid_q && !refill))
    else $error("store read port: word delivered to a full buffer");

endmodule
