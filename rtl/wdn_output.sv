module wdn_output
  import wdn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  frame_bus_t       frame_bus,
  input  logic             pixel_valid,
  input  logic [1:0]       pixel_frame,
  input  logic [1:0][15:0] pixel_pair,
  output logic             m_axis_tvalid,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tid,
  output logic             frame_done,
  output logic [1:0]       frame_done_tag
);

  // The frame bus runs one cycle behind the input pins. Loading the pins at
  // the end of slot cycle 94 + 2b therefore puts beat b on the port 96 + 2b
  // cycles into the slot, counted from the edge that sampled the first input
  // beat.
  localparam logic [CYCLE_BITS-1:0] FIRST_BEAT_CYCLE = 11'd94;
  localparam logic [SLOT_BITS-1:0] OUTPUT_SLOT = 16'd33;

  logic [31:0]                fifo_data [16];
  logic [1:0]                 fifo_tag [16];
  logic [15:0]                fifo_load;
  logic [3:0]                 write_pointer;
  logic [2:0]                 read_pointer;
  logic [4:0]                 fifo_count;

  logic [3:0]                 search_stage;
  logic [15:0]                slot_index;
  logic [FRAMES-1:0][15:0]    start_slot;
  logic [FRAMES-1:0]          frame_valid;
  logic [11:0]                width;
  logic [11:0]                height;
  logic [FRAMES-1:0][15:0]    row_age;
  logic [FRAMES-1:0]          row_due;
  logic [FRAMES-1:0]          row_first;
  logic [FRAMES-1:0]          row_final;
  logic [15:0]                age_end;
  logic [15:0]                age_final;

  logic                       next_valid;
  logic [1:0]                 next_tag;
  logic                       next_first;
  logic                       next_final;
  logic                       next_plane;

  logic                       row_active;
  logic [1:0]                 row_tag;
  logic                       row_final_line;
  logic                       row_plane;
  logic [8:0]                 column;
  logic [9:0]                 column_limit;
  logic                       column_last;

  logic                       first_beat_cycle;
  logic                       row_begin;
  logic                       beat_now;
  logic                       beat_last;
  logic [2:0]                 beat_entry;
  logic                       pop;

  // pair buffer
  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign fifo_load[i] = pixel_valid & (write_pointer == 4'(i));

    logic [31:0] data_q;
    logic [1:0]  tag_q;

    always_ff @(posedge clk) begin
      if (fifo_load[i]) begin
        data_q <= pixel_pair;
        tag_q <= pixel_frame;
      end
    end

    assign fifo_data[i] = data_q;
    assign fifo_tag[i] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (pixel_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {4'd0, pixel_valid} - {3'd0, pop, 1'b0};
    end
  end

  // row due in this slot
  // The search takes four register stages after the slot starts, which is
  // well before the row's first beat at cycle 94.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_stage <= '0;
    end else begin
      search_stage <= {search_stage[2:0], frame_bus.slot_start};
    end
  end

  always_ff @(posedge clk) begin
    slot_index <= frame_bus.slot_index;
    height <= frame_bus.height;
    age_end <= {4'd0, height} + OUTPUT_SLOT;
    age_final <= {4'd0, height} + OUTPUT_SLOT - 16'd1;
    for (int f = 0; f < FRAMES; f++) begin
      start_slot[f] <= frame_bus.frames[f].start_slot;
      frame_valid[f] <= frame_bus.frames[f].valid;
      row_age[f] <= slot_index - start_slot[f];
      row_due[f] <= frame_valid[f] & (row_age[f] >= OUTPUT_SLOT) & (row_age[f] < age_end);
      row_first[f] <= (row_age[f] == OUTPUT_SLOT);
      row_final[f] <= (row_age[f] == age_final);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (search_stage[3]) begin
      next_valid <= |row_due;
    end else if (row_begin) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_stage[3]) begin
      next_tag <= '0;
      next_first <= 1'b0;
      next_final <= 1'b0;
      next_plane <= 1'b0;
      for (int f = 0; f < FRAMES; f++) begin
        if (row_due[f]) begin
          next_tag <= 2'(f);
          next_first <= row_first[f];
          next_final <= row_final[f];
          next_plane <= frame_bus.frames[f].plane;
        end
      end
    end
  end

  // beat timing
  always_ff @(posedge clk) begin
    first_beat_cycle <= (frame_bus.slot_cycle == FIRST_BEAT_CYCLE - 11'd1);
    width <= frame_bus.width;
    column_limit <= width[11:2] - 10'd2;
  end

  assign row_begin = first_beat_cycle & next_valid;
  assign beat_now = row_begin | (row_active & (frame_bus.slot_cycle[0] == FIRST_BEAT_CYCLE[0]));
  assign beat_last = ~row_begin & column_last;
  assign beat_entry = read_pointer;
  assign pop = beat_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_tag <= '0;
      row_final_line <= 1'b0;
      row_plane <= 1'b0;
      column <= '0;
      column_last <= 1'b0;
    end else if (row_begin) begin
      row_active <= 1'b1;
      row_tag <= next_tag;
      row_final_line <= next_final;
      row_plane <= next_plane;
      column <= 9'd1;
      column_last <= 1'b0;
    end else if (beat_now) begin
      if (column_last) begin
        row_active <= 1'b0;
      end
      column <= column + 9'd1;
      column_last <= ({1'b0, column} == column_limit);
    end
  end

  // pin registers
  // A core reset clears every one of them on the same edge, so the stream
  // stops on a beat boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tid <= 1'b0;
      frame_done <= 1'b0;
      frame_done_tag <= '0;
    end else begin
      m_axis_tvalid <= beat_now;
      if (beat_now) begin
        m_axis_tdata <= {fifo_data[{beat_entry, 1'b1}], fifo_data[{beat_entry, 1'b0}]};
        m_axis_tuser <= row_begin & next_first;
        m_axis_tlast <= beat_last;
        m_axis_tid <= row_begin ? next_plane : row_plane;
      end
      frame_done <= beat_now & beat_last & row_final_line;
      frame_done_tag <= row_tag;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) beat_now |-> fifo_count >= 5'd2);
  assert property (@(posedge clk) disable iff (!rst_n) pixel_valid |-> (fifo_count < 5'd16) || pop);
  assert property (@(posedge clk) disable iff (!rst_n) beat_now |-> fifo_tag[{beat_entry, 1'b0}] == (row_begin ? next_tag : row_tag));
  assert property (@(posedge clk) disable iff (!rst_n) row_begin |-> !row_active);

endmodule
