module wdn_input
  import wdn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             s_axis_tvalid,
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tid,
  input  frame_bus_t       frame_bus,
  output logic             frame_start,
  output logic             frame_plane,
  output logic             input_error,
  output logic             pixel_valid,
  output logic [1:0]       pixel_frame,
  output logic [1:0][15:0] pixel_pair
);

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        beat_plane;

  logic        active;
  logic        beat_due;
  logic [8:0]  column;
  logic [8:0]  column_next;
  logic        column_last;
  logic [10:0] line;
  logic [10:0] line_next;
  logic        line_last;
  logic        zeroing;
  logic [1:0]  frame_tag;
  logic [11:0] width;
  logic [11:0] height;
  logic [9:0]  column_limit;
  logic [11:0] line_limit;

  logic        held_beat;
  logic        held_start;
  logic        held_zero;
  logic        held_last;
  logic [63:0] held_data;

  logic        upper_due;
  logic        upper_zero;

  logic        beat_error;
  logic        gap_error;
  logic        first_error;
  logic        error_now;
  logic        frame_end;
  logic        forward;
  logic        forward_zero;
  logic [1:0]  forward_tag;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_user <= 1'b0;
      beat_last <= 1'b0;
      beat_plane <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
      beat_user <= s_axis_tuser;
      beat_last <= s_axis_tlast;
      beat_plane <= s_axis_tid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
  end

  // frame start candidates
  // The accept pulse of the frame bus answers the candidate of the previous
  // cycle, so it also marks the gap cycle after an accepted first beat.
  assign frame_start = beat_valid & beat_user & ~active & ~frame_bus.accept;
  assign frame_plane = beat_plane;

  // checks inside a frame
  assign beat_error = active & beat_due & (~beat_valid | beat_user | (beat_last ^ column_last));
  assign gap_error = ((active & ~beat_due) | frame_bus.accept) & beat_valid;
  assign first_error = frame_bus.accept & held_start & held_last;
  assign error_now = (beat_error | gap_error | first_error) & ~zeroing;
  assign frame_end = active & beat_due & column_last & line_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_error <= 1'b0;
    end else begin
      input_error <= error_now;
    end
  end

  // line limits of the frames in flight
  // The size crosses the block on the frame bus, so it is registered here
  // before any arithmetic. The limits then trail a new size by two cycles,
  // which is before a frame's first line end can use them.
  always_ff @(posedge clk) begin
    width <= frame_bus.width;
    height <= frame_bus.height;
    column_limit <= width[11:2] - 10'd2;
    line_limit <= height - 12'd2;
  end

  // The counters move at most every other cycle, so their increments are
  // prepared a cycle ahead. Beat 1 follows the accept by one cycle only, so
  // its increment is set there.
  always_ff @(posedge clk) begin
    if (frame_bus.accept) begin
      column_next <= 9'd2;
    end else begin
      column_next <= column + 9'd1;
    end
    line_next <= line + 11'd1;
  end

  // beat cadence and position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat_due <= 1'b0;
      zeroing <= 1'b0;
      column <= '0;
      column_last <= 1'b0;
      line <= '0;
      line_last <= 1'b0;
      frame_tag <= '0;
    end else if (frame_bus.accept) begin
      active <= 1'b1;
      beat_due <= 1'b1;
      zeroing <= error_now;
      column <= 9'd1;
      column_last <= 1'b0;
      line <= '0;
      line_last <= 1'b0;
      frame_tag <= frame_bus.accept_index;
    end else if (active) begin
      beat_due <= ~beat_due;

      if (beat_due) begin
        if (column_last) begin
          column <= '0;
          column_last <= 1'b0;
          line <= line_next;
          line_last <= ({1'b0, line} == line_limit);
        end else begin
          column <= column_next;
          column_last <= ({1'b0, column} == column_limit);
        end
      end

      if (frame_end) begin
        active <= 1'b0;
        zeroing <= 1'b0;
      end else if (error_now) begin
        zeroing <= 1'b1;
      end
    end
  end

  // beat held while the sequencer decides on a first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_beat <= 1'b0;
      held_start <= 1'b0;
      held_zero <= 1'b0;
      held_last <= 1'b0;
    end else begin
      held_beat <= active & beat_due;
      held_start <= frame_start;
      held_zero <= zeroing | beat_error;
      held_last <= beat_last;
    end
  end

  // A first beat right after the last beat of a frame is never accepted,
  // because that frame is still in flight, so it is not held over the upper
  // pair that is still waiting.
  always_ff @(posedge clk) begin
    if ((active & beat_due) | (frame_start & ~forward)) begin
      held_data <= beat_data;
    end
  end

  // two pixel pairs a beat
  // A wrong TLAST on the first beat is only known once the frame is accepted,
  // so that beat is zeroed here rather than at the hold register.
  assign forward = held_beat | (held_start & frame_bus.accept);
  assign forward_zero = held_beat ? held_zero : held_last;
  assign forward_tag = held_beat ? frame_tag : frame_bus.accept_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_frame <= '0;
      pixel_pair <= '0;
      upper_due <= 1'b0;
      upper_zero <= 1'b0;
    end else if (forward) begin
      pixel_valid <= 1'b1;
      pixel_frame <= forward_tag;
      pixel_pair <= forward_zero ? '0 : held_data[31:0];
      upper_due <= 1'b1;
      upper_zero <= forward_zero;
    end else if (upper_due) begin
      pixel_valid <= 1'b1;
      pixel_pair <= upper_zero ? '0 : held_data[63:32];
      upper_due <= 1'b0;
    end else begin
      pixel_valid <= 1'b0;
    end
  end

  // the held beat must survive until its upper pair has gone
  assert property (@(posedge clk) disable iff (!rst_n) forward |-> !(active & beat_due));
  assert property (@(posedge clk) disable iff (!rst_n) (frame_start & forward) |=> !frame_bus.accept);

endmodule
