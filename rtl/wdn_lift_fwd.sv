module wdn_lift_fwd
  import wdn_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  frame_bus_t             frame_bus,

  input  logic                   in_start,
  input  logic [1:0]             in_frame,
  input  logic [10:0]            in_row,
  input  logic                   in_valid,
  input  logic [1:0][17:0]       in_data,

  output logic                   ll_start,
  output logic [1:0]             ll_frame,
  output logic [10:0]            ll_row,
  output logic                   ll_valid,
  output logic                   ll_last,
  output logic [17:0]            ll_data,

  output logic [2:0]             raw_wr_start,
  output logic [2:0][1:0]        raw_wr_frame,
  output logic [2:0][10:0]       raw_wr_row,
  output logic [2:0]             raw_wr_push,
  output logic [2:0]             raw_wr_last,
  output logic [2:0][15:0]       raw_wr_data,

  output logic [1:0]             dprev_rd_start,
  output logic [1:0][1:0]        dprev_rd_frame,
  output logic [1:0][10:0]       dprev_rd_row,
  output logic [1:0]             dprev_rd_pop,
  input  logic [1:0][15:0]       dprev_rd_data,

  output logic [3:0]             rows_rd_start,
  output logic [3:0][1:0]        rows_rd_frame,
  output logic [3:0][10:0]       rows_rd_row,
  output logic [3:0]             rows_rd_pop,
  input  logic [3:0][15:0]       rows_rd_data,

  output logic [1:0]             rows_wr_start,
  output logic [1:0][1:0]        rows_wr_frame,
  output logic [1:0][10:0]       rows_wr_row,
  output logic [1:0]             rows_wr_push,
  output logic [1:0]             rows_wr_last,
  output logic [1:0][15:0]       rows_wr_data
);

  localparam int PERIOD = 1 << (LEVEL - 1);
  localparam logic [15:0] MIRROR_SLOT = 16'((1 << LEVEL) - 2);
  localparam int READ_BEAT = 24;

  if (LEVEL < 1 || LEVEL > 3) begin : g_level_check
    $error("wdn_lift_fwd: LEVEL must be 1, 2 or 3");
  end

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // frame bus copies
  // The sizes and the frame table change only at a frame accept or a slot
  // start, so each is registered here before any arithmetic on it.
  logic [11:0]             width_q;
  logic [11:0]             height_q;
  logic [SLOT_BITS-1:0]    slot_index_q;
  logic [FRAMES-1:0][15:0] entry_start_q;
  logic [FRAMES-1:0]       entry_valid_q;
  logic [10:0]             pair_limit;
  logic [10:0]             last_job;
  logic [15:0]             mirror_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        entry_valid_q[f] <= frame_bus.frames[f].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    width_q <= frame_bus.width;
    height_q <= frame_bus.height;
    slot_index_q <= frame_bus.slot_index;
    for (int f = 0; f < FRAMES; f++) begin
      entry_start_q[f] <= frame_bus.frames[f].start_slot;
    end
    pair_limit <= 11'(width_q >> LEVEL) - 11'd1;
    last_job <= 11'(height_q >> LEVEL) - 11'd1;
    mirror_age <= 16'(height_q) + MIRROR_SLOT;
  end

  // pair framing
  logic                 pair_valid;
  logic                 pair_first;
  logic                 pair_last;
  logic [1:0]           pair_frame;
  logic [10:0]          pair_row;
  logic signed [17:0]   pair_even;
  logic signed [17:0]   pair_odd;

  if (LEVEL == 1) begin : g_pairs_z
    // The stabilizer stream carries no row marks, so rows are counted: a new
    // frame tag restarts the count and the row comes from the slot grid.
    logic              seen_q;
    logic [1:0]        tag_q;
    logic [10:0]       column_q;
    logic              new_frame;
    logic [10:0]       column;
    logic              valid_a_q;
    logic              first_a_q;
    logic              last_a_q;
    logic [1:0]        frame_a_q;
    logic [1:0][17:0]  data_a_q;
    logic [10:0]       slot_a_q;
    logic [10:0]       start_a_q;
    logic [10:0]       row_q;

    assign new_frame = !seen_q | (in_frame != tag_q);
    assign column = new_frame ? 11'd0 : column_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen_q <= 1'b0;
        column_q <= '0;
        valid_a_q <= 1'b0;
      end else begin
        valid_a_q <= in_valid;
        if (in_valid) begin
          seen_q <= 1'b1;
          column_q <= (column == pair_limit) ? 11'd0 : column + 11'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        tag_q <= in_frame;
      end
      first_a_q <= (column == 11'd0);
      last_a_q <= (column == pair_limit);
      frame_a_q <= in_frame;
      data_a_q <= in_data;
      slot_a_q <= frame_bus.slot_index[10:0];
      start_a_q <= entry_start_q[in_frame][10:0];
    end

    always_ff @(posedge clk) begin
      if (valid_a_q & first_a_q) begin
        row_q <= slot_a_q - start_a_q;
      end
    end

    assign pair_valid = valid_a_q;
    assign pair_first = first_a_q;
    assign pair_last = last_a_q;
    assign pair_frame = frame_a_q;
    assign pair_row = first_a_q ? slot_a_q - start_a_q : row_q;
    assign pair_even = data_a_q[0];
    assign pair_odd = data_a_q[1];

    logic unused;
    assign unused = ^{in_start, in_row};
  end else begin : g_pairs_ll
    logic               phase_q;
    logic [10:0]        column_q;
    logic [1:0]         frame_q;
    logic [10:0]        row_q;
    logic signed [17:0] even_q;
    logic               valid_a_q;
    logic               first_a_q;
    logic               last_a_q;
    logic signed [17:0] even_a_q;
    logic signed [17:0] odd_a_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_q <= 1'b0;
        column_q <= '0;
        valid_a_q <= 1'b0;
      end else begin
        valid_a_q <= in_valid & phase_q;
        if (in_start) begin
          phase_q <= 1'b0;
          column_q <= '0;
        end else if (in_valid) begin
          phase_q <= ~phase_q;
          if (phase_q) begin
            column_q <= column_q + 11'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_start) begin
        frame_q <= in_frame;
        row_q <= in_row;
      end
      if (in_valid & !phase_q) begin
        even_q <= in_data[0];
      end
      first_a_q <= (column_q == 11'd0);
      last_a_q <= (column_q == pair_limit);
      even_a_q <= even_q;
      odd_a_q <= in_data[0];
    end

    assign pair_valid = valid_a_q;
    assign pair_first = first_a_q;
    assign pair_last = last_a_q;
    assign pair_frame = frame_q;
    assign pair_row = row_q;
    assign pair_even = even_a_q;
    assign pair_odd = odd_a_q;

    logic unused;
    assign unused = ^in_data[1];
  end

  // horizontal lifting
  logic                 row_valid;
  logic                 row_first;
  logic                 row_last;
  logic [12:0]          row_side;
  logic signed [17:0]   row_low;
  logic signed [17:0]   row_high;
  logic [1:0]           row_frame;
  logic [10:0]          row_index;

  wdn_lift_row_fwd #(
    .PERIOD    (PERIOD),
    .SIDE_BITS (13)
  ) u_row (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pair_valid),
    .in_first  (pair_first),
    .in_last   (pair_last),
    .in_side   ({pair_frame, pair_row}),
    .in_even   (pair_even),
    .in_odd    (pair_odd),
    .out_valid (row_valid),
    .out_first (row_first),
    .out_last  (row_last),
    .out_side  (row_side),
    .out_low   (row_low),
    .out_high  (row_high)
  );

  assign row_frame = row_side[12:11];
  assign row_index = row_side[10:0];

  // row offset in the slot, for the mirrored step
  logic [CYCLE_BITS-1:0] row_cycle_q;
  logic [10:0]           beat_q;
  logic [10:0]           beat;

  assign beat = row_first ? 11'd0 : beat_q;

  always_ff @(posedge clk) begin
    if (row_valid & row_first) begin
      row_cycle_q <= frame_bus.slot_cycle;
    end
    if (row_valid) begin
      beat_q <= beat + 11'd1;
    end
  end

  // row store writes
  assign rows_wr_start = {2{row_valid & row_first}};
  assign rows_wr_frame = {2{row_frame}};
  assign rows_wr_row = {2{row_index}};

  // reads for the next step, once the odd row is well under way
  logic read_now;

  assign read_now = row_valid & row_index[0] & (beat == 11'(READ_BEAT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_rd_start <= '0;
      dprev_rd_start <= '0;
    end else begin
      rows_rd_start <= {4{read_now}};
      dprev_rd_start <= {2{read_now & (row_index >= 11'd3)}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      rows_rd_frame <= {4{row_frame}};
      rows_rd_row <= {row_index, row_index, row_index - 11'd1, row_index - 11'd1};
      dprev_rd_frame <= {2{row_frame}};
      dprev_rd_row <= {2{(row_index >> 1) - 11'd1}};
    end
  end

  // mirrored last step
  // It runs at the offset of the frame's own rows, so a next frame's first
  // row, arriving in the same slot, writes each word after the step read it.
  logic [FRAMES-1:0][15:0] mirror_slot_q;
  logic                    mirror_due_q;
  logic [1:0]              mirror_frame_q;
  logic                    fire_q;
  logic                    phantom_active_q;
  logic [2:0]              phantom_age_q;
  logic [10:0]             phantom_index_q;
  logic                    phantom_valid;
  logic                    phantom_last;

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      mirror_slot_q[f] <= entry_start_q[f] + mirror_age;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_due_q <= 1'b0;
      fire_q <= 1'b0;
    end else begin
      if (frame_bus.slot_cycle == CYCLE_BITS'(1)) begin
        mirror_due_q <= 1'b0;
        for (int f = 0; f < FRAMES; f++) begin
          if (entry_valid_q[f] && (slot_index_q == mirror_slot_q[f])) begin
            mirror_due_q <= 1'b1;
          end
        end
      end else if (fire_q) begin
        mirror_due_q <= 1'b0;
      end
      fire_q <= mirror_due_q & (frame_bus.slot_cycle + CYCLE_BITS'(1) == row_cycle_q);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_bus.slot_cycle == CYCLE_BITS'(1)) begin
      for (int f = 0; f < FRAMES; f++) begin
        if (entry_valid_q[f] && (slot_index_q == mirror_slot_q[f])) begin
          mirror_frame_q <= 2'(f);
        end
      end
    end
  end

  assign phantom_valid = fire_q | (phantom_active_q & (phantom_age_q == 3'(PERIOD - 1)));
  assign phantom_last = phantom_valid & ((fire_q ? 11'd0 : phantom_index_q) == pair_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phantom_active_q <= 1'b0;
      phantom_age_q <= '0;
      phantom_index_q <= '0;
    end else if (phantom_valid) begin
      phantom_active_q <= !phantom_last;
      phantom_age_q <= '0;
      phantom_index_q <= (fire_q ? 11'd0 : phantom_index_q) + 11'd1;
    end else begin
      phantom_age_q <= phantom_age_q + 3'd1;
    end
  end

  a_phantom_alone : assert property (@(posedge clk) disable iff (!rst_n)
    phantom_valid & row_valid |-> (row_index == 11'd0))
    else $error("mirrored step met a row other than a next frame's first");

  a_phantom_lockstep : assert property (@(posedge clk) disable iff (!rst_n)
    row_valid & (phantom_active_q | fire_q) |-> phantom_valid)
    else $error("mirrored step is out of step with the incoming row");

  a_row_offset : assert property (@(posedge clk) disable iff (!rst_n)
    row_valid & row_first |-> frame_bus.slot_cycle > CYCLE_BITS'(2))
    else $error("rows start too early in the slot for the mirrored step");

  // step beats
  logic        row_step;
  logic        step_beat;
  logic        step_first;
  logic        step_last;
  logic [1:0]  step_frame;
  logic [10:0] step_index;
  logic        step_top;

  assign row_step = !row_index[0] & (row_index >= 11'd2);
  assign step_beat = (row_valid & row_step) | phantom_valid;
  assign step_first = phantom_valid ? fire_q : row_first;
  assign step_last = phantom_valid ? phantom_last : row_last;
  assign step_frame = phantom_valid ? mirror_frame_q : row_frame;
  assign step_index = phantom_valid ? last_job : (row_index >> 1) - 11'd1;
  assign step_top = !phantom_valid & (row_index == 11'd2);

  assign rows_rd_pop = {4{step_beat}};
  assign dprev_rd_pop = {2{step_beat & !step_top}};

  // vertical lifting, lane 0 the low columns and lane 1 the high ones
  // Values stay exact along the lifting and are saturated only on their way
  // into a store, so the row that arrives in the stream is used unsaturated.
  localparam int SIDE = 17;
  localparam int STAGES = 5;

  logic [STAGES-1:0]            step_valid_q;
  logic [STAGES-1:0][SIDE-1:0]  side_q;
  logic                         write_valid_q;
  logic                         write_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_q <= '0;
      write_valid_q <= 1'b0;
    end else begin
      step_valid_q <= {step_valid_q[STAGES-2:0], step_beat};
      write_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_q <= {side_q[STAGES-2:0], {step_first, step_last, step_top, phantom_valid, step_frame, step_index}};
    write_last_q <= row_last;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [17:0] even_0_q;
    logic signed [17:0] odd_0_q;
    logic signed [17:0] prev_0_q;
    logic signed [17:0] new_0_q;
    logic signed [18:0] sum_1_q;
    logic signed [17:0] even_1_q;
    logic signed [17:0] odd_1_q;
    logic signed [17:0] prev_1_q;
    logic signed [17:0] high_2_q;
    logic signed [17:0] even_2_q;
    logic signed [17:0] prev_2_q;
    logic signed [18:0] update_3_q;
    logic signed [17:0] high_3_q;
    logic signed [17:0] even_3_q;
    logic signed [17:0] low_4_q;
    logic [15:0]        high_4_q;
    logic signed [17:0] incoming;
    logic [15:0]        write_q;

    assign incoming = (lane == 0) ? row_low : row_high;

    always_ff @(posedge clk) begin
      even_0_q <= 18'($signed(rows_rd_data[lane]));
      odd_0_q <= 18'($signed(rows_rd_data[2 + lane]));
      prev_0_q <= 18'($signed(dprev_rd_data[lane]));
      new_0_q <= phantom_valid ? 18'($signed(rows_rd_data[lane])) : incoming;

      sum_1_q <= 19'(even_0_q) + 19'(new_0_q);
      even_1_q <= even_0_q;
      odd_1_q <= odd_0_q;
      prev_1_q <= prev_0_q;

      high_2_q <= 18'(odd_1_q - (sum_1_q >>> 1));
      even_2_q <= even_1_q;
      prev_2_q <= prev_1_q;

      update_3_q <= 19'(side_q[2][14] ? high_2_q : prev_2_q) + 19'(high_2_q) + 19'sd2;
      high_3_q <= high_2_q;
      even_3_q <= even_2_q;

      low_4_q <= 18'(even_3_q + (update_3_q >>> 2));
      high_4_q <= saturate16(high_3_q);
    end

    always_ff @(posedge clk) begin
      write_q <= saturate16(incoming);
    end

    assign rows_wr_data[lane] = write_q;

    if (lane == 0) begin : g_low
      assign ll_data = (LEVEL == 3) ? 18'($signed(saturate16(low_4_q))) : low_4_q;
      assign raw_wr_data[0] = high_4_q;
    end else begin : g_high
      assign raw_wr_data[1] = saturate16(low_4_q);
      assign raw_wr_data[2] = high_4_q;
    end
  end

  assign rows_wr_push = {2{write_valid_q}};
  assign rows_wr_last = {2{write_valid_q & write_last_q}};

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_start <= 1'b0;
      raw_wr_start <= '0;
    end else begin
      ll_start <= step_valid_q[2] & side_q[2][16];
      raw_wr_start <= {3{step_valid_q[2] & side_q[2][16]}};
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid_q[2] & side_q[2][16]) begin
      ll_frame <= side_q[2][12:11];
      ll_row <= side_q[2][10:0];
      raw_wr_frame <= {3{side_q[2][12:11]}};
      raw_wr_row <= {3{side_q[2][10:0]}};
    end
  end

  assign ll_valid = step_valid_q[4];
  assign ll_last = step_valid_q[4] & side_q[4][15];
  assign raw_wr_push = {3{step_valid_q[4]}};
  assign raw_wr_last = {3{step_valid_q[4] & side_q[4][15]}};

endmodule
