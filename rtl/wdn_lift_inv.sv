module wdn_lift_inv
  import wdn_pkg::*;
#(
  parameter int LEVEL = 1,
  parameter int OUT_CYCLE = 72,
  localparam int STATE_PORTS = (LEVEL == 1) ? 4 : 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  frame_bus_t                    frame_bus,

  output logic [2:0][1:0]               inv_rd_start,
  output logic [2:0][1:0][1:0]          inv_rd_frame,
  output logic [2:0][1:0][10:0]         inv_rd_row,
  output logic [2:0][1:0]               inv_rd_pop,
  input  logic [2:0][1:0][15:0]         inv_rd_data,

  output logic                          ll_rd_start,
  output logic [1:0]                    ll_rd_frame,
  output logic [10:0]                   ll_rd_row,
  output logic                          ll_rd_pop,
  input  logic [15:0]                   ll_rd_data,

  output logic [STATE_PORTS-1:0]        state_rd_start,
  output logic [STATE_PORTS-1:0][1:0]   state_rd_frame,
  output logic [STATE_PORTS-1:0][10:0]  state_rd_row,
  output logic [STATE_PORTS-1:0]        state_rd_pop,
  input  logic [STATE_PORTS-1:0][15:0]  state_rd_data,

  output logic [1:0]                    state_wr_start,
  output logic [1:0][1:0]               state_wr_frame,
  output logic [1:0][10:0]              state_wr_row,
  output logic [1:0]                    state_wr_push,
  output logic [1:0]                    state_wr_last,
  output logic [1:0][15:0]              state_wr_data,

  output logic [1:0]                    out_wr_start,
  output logic [1:0][1:0]               out_wr_frame,
  output logic [1:0][10:0]              out_wr_row,
  output logic [1:0]                    out_wr_push,
  output logic [1:0]                    out_wr_last,
  output logic [1:0][15:0]              out_wr_data,

  output logic                          out_valid,
  output logic [1:0]                    out_frame,
  output logic [1:0][17:0]              out_z
);

  localparam int PERIOD = 1 << (LEVEL - 1);
  localparam int STEP_SHIFT = LEVEL;
  localparam logic [15:0] STEP_SLOT = (LEVEL == 3) ? 16'd24 : (LEVEL == 2) ? 16'd29 : 16'd32;
  localparam logic [15:0] EMIT_SLOT = 16'd33;
  localparam int DETAIL_SHIFT = (LEVEL == 3) ? 0 : 2;
  localparam int ROW_LATENCY = 13;
  localparam int FIRST_BEAT = (LEVEL == 1) ? OUT_CYCLE - ROW_LATENCY : 40;

  if (LEVEL < 1 || LEVEL > 3) begin : g_level_check
    $error("wdn_lift_inv: LEVEL must be 1, 2 or 3");
  end

  if (FIRST_BEAT < 38) begin : g_cycle_check
    $error("wdn_lift_inv: OUT_CYCLE leaves less than 32 cycles for the store reads");
  end

  function automatic logic signed [17:0] saturate14(input logic signed [18:0] value);
    if (value > 19'sd8191) begin
      return 18'sd8191;
    end else if (value < -19'sd8192) begin
      return -18'sd8192;
    end else begin
      return value[17:0];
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
  logic [FRAMES-1:0]       age_valid_q;
  logic [FRAMES-1:0]       offset_valid_q;
  logic [10:0]             column_limit;
  logic [15:0]             last_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      age_valid_q <= '0;
      offset_valid_q <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        entry_valid_q[f] <= frame_bus.frames[f].valid;
      end
      age_valid_q <= entry_valid_q;
      offset_valid_q <= age_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    width_q <= frame_bus.width;
    height_q <= frame_bus.height;
    slot_index_q <= frame_bus.slot_index;
    for (int f = 0; f < FRAMES; f++) begin
      entry_start_q[f] <= frame_bus.frames[f].start_slot;
    end
    column_limit <= 11'(width_q >> LEVEL) - 11'd1;
    last_step <= 16'(height_q >> LEVEL);
  end

  // jobs of this slot
  // A step rebuilds the odd row 2n-1 (upper) and the even row 2n (lower).
  // Step 0 has only the lower row and step K only the upper one, and when
  // frames follow each other without a gap the two come from different frames.
  logic [FRAMES-1:0][15:0] age_q;
  logic [FRAMES-1:0][15:0] step_offset_q;
  logic [FRAMES-1:0][15:0] emit_offset_q;

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      age_q[f] <= slot_index_q - entry_start_q[f];
      step_offset_q[f] <= age_q[f] - STEP_SLOT;
      emit_offset_q[f] <= age_q[f] - EMIT_SLOT;
    end
  end

  // The flags and the frame and row of each job come from the same hits. A
  // finished frame stays in the table for a slot after its last emitted row,
  // and its next even offset must not name a row past the end.
  logic [FRAMES-1:0]       step_hit;
  logic [FRAMES-1:0][15:0] step_number;
  logic [FRAMES-1:0]       emit_hit;

  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      step_number[f] = step_offset_q[f] >> STEP_SHIFT;
      step_hit[f] = offset_valid_q[f] && !step_offset_q[f][15]
                    && (step_offset_q[f][STEP_SHIFT-1:0] == '0)
                    && (step_number[f] <= last_step);
      emit_hit[f] = (LEVEL == 1) && offset_valid_q[f] && !emit_offset_q[f][15]
                    && !emit_offset_q[f][0] && ((emit_offset_q[f] >> 1) < last_step);
    end
  end

  logic        next_upper_q;
  logic        next_lower_q;
  logic        next_emit_q;
  logic [1:0]  next_upper_frame_q;
  logic [1:0]  next_lower_frame_q;
  logic [1:0]  next_emit_frame_q;
  logic [10:0] next_upper_step_q;
  logic [10:0] next_lower_step_q;
  logic [10:0] next_emit_row_q;
  logic        next_top_q;
  logic        next_mirror_q;
  logic        next_parity_q;
  logic        decide;
  logic        issue_q;

  // the offsets above settle in cycle 3 of the slot
  assign decide = (frame_bus.slot_cycle == CYCLE_BITS'(3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_upper_q <= 1'b0;
      next_lower_q <= 1'b0;
      next_emit_q <= 1'b0;
      issue_q <= 1'b0;
      next_top_q <= 1'b0;
      next_mirror_q <= 1'b0;
    end else begin
      issue_q <= decide;
      if (decide) begin
        next_upper_q <= 1'b0;
        next_lower_q <= 1'b0;
        next_emit_q <= 1'b0;
        next_top_q <= 1'b0;
        next_mirror_q <= 1'b0;
        for (int f = 0; f < FRAMES; f++) begin
          if (step_hit[f]) begin
            if (step_number[f] != 16'd0) begin
              next_upper_q <= 1'b1;
              next_mirror_q <= (step_number[f] == last_step);
            end
            if (step_number[f] != last_step) begin
              next_lower_q <= 1'b1;
              next_top_q <= (step_number[f] == 16'd0);
            end
          end
          if (emit_hit[f]) begin
            next_emit_q <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      next_parity_q <= slot_index_q[0];
      for (int f = 0; f < FRAMES; f++) begin
        if (step_hit[f]) begin
          if (step_number[f] != 16'd0) begin
            next_upper_frame_q <= 2'(f);
            next_upper_step_q <= 11'(step_number[f]);
          end
          if (step_number[f] != last_step) begin
            next_lower_frame_q <= 2'(f);
            next_lower_step_q <= 11'(step_number[f]);
          end
        end
        if (emit_hit[f]) begin
          next_emit_frame_q <= 2'(f);
          next_emit_row_q <= 11'(emit_offset_q[f]);
        end
      end
    end
  end

  // store reads
  // The level-one state row is read in every slot and each read runs into the
  // next slot, so even and odd slots use their own pair of ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_rd_start <= '0;
      ll_rd_start <= 1'b0;
      state_rd_start <= '0;
    end else begin
      inv_rd_start[0] <= {issue_q & next_lower_q, issue_q & next_upper_q};
      inv_rd_start[1] <= {1'b0, issue_q & next_lower_q};
      inv_rd_start[2] <= {issue_q & next_lower_q, issue_q & next_upper_q};
      ll_rd_start <= issue_q & next_lower_q;
      state_rd_start <= '0;
      // Written as two bit selects. The sign-off mutant flow writes a
      // variable-base part-select back as a select with a negative base,
      // which Verilator 5.046 evaluates as zero.
      if (LEVEL == 1) begin
        state_rd_start[2 * next_parity_q] <= issue_q & (next_upper_q | next_emit_q);
        state_rd_start[2 * next_parity_q + 1] <= issue_q & (next_upper_q | next_emit_q);
      end else begin
        state_rd_start[1:0] <= {2{issue_q & next_upper_q}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_q) begin
      for (int o = 0; o < 3; o += 2) begin
        inv_rd_frame[o] <= {next_lower_frame_q, next_upper_frame_q};
        inv_rd_row[o] <= {next_lower_step_q, next_upper_step_q - 11'd1};
      end
      inv_rd_frame[1] <= {2'd0, next_lower_frame_q};
      inv_rd_row[1] <= {11'd0, next_lower_step_q};
      ll_rd_frame <= next_lower_frame_q;
      ll_rd_row <= next_lower_step_q;
      for (int p = 0; p < STATE_PORTS; p++) begin
        state_rd_frame[p] <= next_upper_q ? next_upper_frame_q : next_emit_frame_q;
        state_rd_row[p] <= next_upper_q ? 11'((next_upper_step_q - 11'd1) << 1) : next_emit_row_q;
      end
    end
  end

  // column beats
  logic        run_upper_q;
  logic        run_lower_q;
  logic        run_emit_q;
  logic        run_top_q;
  logic        run_mirror_q;
  logic        run_parity_q;
  logic [1:0]  run_out_frame_q;
  logic [1:0]  run_upper_frame_q;
  logic [1:0]  run_lower_frame_q;
  logic [10:0] run_upper_step_q;
  logic [10:0] run_lower_step_q;
  logic        begin_q;
  logic        active_q;
  logic [2:0]  age_beat_q;
  logic [10:0] column_q;
  logic        beat;
  logic        beat_first;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_q <= 1'b0;
    end else begin
      begin_q <= (frame_bus.slot_cycle == CYCLE_BITS'(FIRST_BEAT - 1))
                 & (next_upper_q | next_lower_q | next_emit_q);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_q) begin
      run_upper_q <= next_upper_q;
      run_lower_q <= next_lower_q;
      run_emit_q <= next_emit_q & !(next_upper_q | next_lower_q);
      run_top_q <= next_top_q;
      run_mirror_q <= next_mirror_q;
      run_parity_q <= next_parity_q;
      run_out_frame_q <= next_upper_q ? next_upper_frame_q : next_emit_frame_q;
      run_upper_frame_q <= next_upper_frame_q;
      run_lower_frame_q <= next_lower_frame_q;
      run_upper_step_q <= next_upper_step_q;
      run_lower_step_q <= next_lower_step_q;
    end
  end

  a_one_job : assert property (@(posedge clk) disable iff (!rst_n)
    issue_q |-> !(next_emit_q & (next_upper_q | next_lower_q)))
    else $error("inverse level %0d has a step and an emitted row in one slot", LEVEL);

  assign beat = begin_q | (active_q & (age_beat_q == 3'(PERIOD - 1)));
  assign beat_first = begin_q;
  assign beat_last = beat & ((begin_q ? 11'd0 : column_q) == column_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      age_beat_q <= '0;
      column_q <= '0;
    end else if (beat) begin
      active_q <= !beat_last;
      age_beat_q <= '0;
      column_q <= (begin_q ? 11'd0 : column_q) + 11'd1;
    end else begin
      age_beat_q <= age_beat_q + 3'd1;
    end
  end

  a_beats_done : assert property (@(posedge clk) disable iff (!rst_n)
    begin_q |-> !active_q)
    else $error("inverse level %0d started a row before the last one ended", LEVEL);

  // The running job is copied in the cycle of the first beat, so the first
  // beat takes its flags from the next job.
  logic        step_upper;
  logic        step_lower;
  logic        step_emit;
  logic        step_top;
  logic        step_mirror;
  logic        step_parity;
  logic [1:0]  step_out_frame;

  assign step_upper = begin_q ? next_upper_q : run_upper_q;
  assign step_lower = begin_q ? next_lower_q : run_lower_q;
  assign step_emit = begin_q ? (next_emit_q & !(next_upper_q | next_lower_q)) : run_emit_q;
  assign step_top = begin_q ? next_top_q : run_top_q;
  assign step_mirror = begin_q ? next_mirror_q : run_mirror_q;
  assign step_parity = begin_q ? next_parity_q : run_parity_q;
  assign step_out_frame = begin_q ? (next_upper_q ? next_upper_frame_q : next_emit_frame_q) : run_out_frame_q;

  always_comb begin
    inv_rd_pop = '0;
    inv_rd_pop[0][0] = beat & step_upper;
    inv_rd_pop[2][0] = beat & step_upper;
    inv_rd_pop[0][1] = beat & step_lower;
    inv_rd_pop[2][1] = beat & step_lower;
    inv_rd_pop[1][0] = beat & step_lower;
    ll_rd_pop = beat & step_lower;
    state_rd_pop = '0;
    if (LEVEL == 1) begin
      state_rd_pop[2 * step_parity] = beat & (step_upper | step_emit);
      state_rd_pop[2 * step_parity + 1] = beat & (step_upper | step_emit);
    end else begin
      state_rd_pop[1:0] = {2{beat & step_upper}};
    end
  end

  // vertical synthesis, lane 0 the low columns and lane 1 the high ones
  localparam int STAGES = 6;

  logic [STAGES-1:0]      valid_q;
  logic [STAGES-1:0][8:0] flags_q;
  logic [1:0][17:0]       state_value;
  logic [1:0][17:0]       low_value;

  assign low_value[0] = 18'($signed(ll_rd_data));
  assign low_value[1] = 18'($signed(inv_rd_data[1][0])) <<< DETAIL_SHIFT;

  if (LEVEL == 1) begin : g_state_pick
    assign state_value[0] = 18'($signed(state_rd_data[2 * step_parity]));
    assign state_value[1] = 18'($signed(state_rd_data[2 * step_parity + 1]));
  end else begin : g_state_only
    assign state_value[0] = 18'($signed(state_rd_data[0]));
    assign state_value[1] = 18'($signed(state_rd_data[1]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], beat};
    end
  end

  // flags: frame of the emitted row, first, last, upper, lower, emit, top, mirror
  always_ff @(posedge clk) begin
    flags_q <= {flags_q[STAGES-2:0],
                {step_out_frame, beat_first, beat_last, step_upper, step_lower, step_emit, step_top, step_mirror}};
  end

  logic [1:0][17:0] upper_5;
  logic [1:0][17:0] lower_5;
  logic [1:0][17:0] state_5;
  logic [1:0][15:0] lower_3;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [17:0] low_0_q;
    logic signed [17:0] above_0_q;
    logic signed [17:0] below_0_q;
    logic signed [17:0] state_0_q;
    logic signed [18:0] update_1_q;
    logic signed [17:0] low_1_q;
    logic signed [17:0] above_1_q;
    logic signed [17:0] state_1_q;
    logic signed [18:0] even_2_q;
    logic signed [17:0] above_2_q;
    logic signed [17:0] state_2_q;
    logic signed [17:0] even_3_q;
    logic signed [17:0] above_3_q;
    logic signed [17:0] state_3_q;
    logic signed [18:0] sum_4_q;
    logic signed [17:0] above_4_q;
    logic signed [17:0] even_4_q;
    logic signed [17:0] state_4_q;
    logic signed [17:0] odd_5_q;
    logic signed [17:0] even_5_q;
    logic signed [17:0] state_5_q;

    always_ff @(posedge clk) begin
      low_0_q <= low_value[lane];
      above_0_q <= 18'($signed(inv_rd_data[2 * lane][0])) <<< DETAIL_SHIFT;
      below_0_q <= 18'($signed(inv_rd_data[2 * lane][1])) <<< DETAIL_SHIFT;
      state_0_q <= state_value[lane];

      update_1_q <= 19'(flags_q[0][1] ? below_0_q : above_0_q) + 19'(below_0_q) + 19'sd2;
      low_1_q <= low_0_q;
      above_1_q <= above_0_q;
      state_1_q <= state_0_q;

      even_2_q <= 19'(low_1_q) - (update_1_q >>> 2);
      above_2_q <= above_1_q;
      state_2_q <= state_1_q;

      even_3_q <= saturate14(even_2_q);
      above_3_q <= above_2_q;
      state_3_q <= state_2_q;

      sum_4_q <= 19'(state_3_q) + 19'(flags_q[3][0] ? state_3_q : even_3_q);
      above_4_q <= above_3_q;
      even_4_q <= even_3_q;
      state_4_q <= state_3_q;

      odd_5_q <= 18'(above_4_q + (sum_4_q >>> 1));
      even_5_q <= even_4_q;
      state_5_q <= state_4_q;
    end

    assign upper_5[lane] = odd_5_q;
    assign lower_5[lane] = even_5_q;
    assign state_5[lane] = state_5_q;
    assign lower_3[lane] = 16'(even_3_q);
  end

  // state row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_wr_start <= '0;
    end else begin
      state_wr_start <= {2{valid_q[1] & flags_q[1][6] & flags_q[1][3]}};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[1] & flags_q[1][6] & flags_q[1][3]) begin
      state_wr_frame <= {2{run_lower_frame_q}};
      state_wr_row <= {2{11'(run_lower_step_q << 1)}};
    end
  end

  assign state_wr_push = {2{valid_q[3] & flags_q[3][3]}};
  assign state_wr_last = {2{valid_q[3] & flags_q[3][3] & flags_q[3][5]}};
  assign state_wr_data = lower_3;

  // horizontal synthesis
  if (LEVEL == 1) begin : g_emit
    logic               pick_valid_q;
    logic [14:0]        pick_side_q;
    logic [1:0][17:0]   pick_q;
    logic               row_valid;
    logic               row_first;
    logic               row_last;
    logic [12:0]        row_side;
    logic [1:0][17:0]   row_pair;
    logic               unused;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_valid_q <= 1'b0;
      end else begin
        pick_valid_q <= valid_q[5] & (flags_q[5][4] | flags_q[5][2]);
      end
    end

    always_ff @(posedge clk) begin
      pick_side_q <= {flags_q[5][6:5], flags_q[5][8:7], 11'd0};
      pick_q <= flags_q[5][2] ? state_5 : upper_5;
    end

    wdn_lift_row_inv #(
      .PERIOD    (PERIOD),
      .SIDE_BITS (13)
    ) u_row (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (pick_valid_q),
      .in_first  (pick_side_q[14]),
      .in_last   (pick_side_q[13]),
      .in_side   (pick_side_q[12:0]),
      .in_low    (pick_q[0]),
      .in_high   (pick_q[1]),
      .out_valid (row_valid),
      .out_first (row_first),
      .out_last  (row_last),
      .out_side  (row_side),
      .out_even  (row_pair[0]),
      .out_odd   (row_pair[1])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= row_valid;
      end
    end

    always_ff @(posedge clk) begin
      out_frame <= row_side[12:11];
      out_z <= row_pair;
    end

    assign unused = ^{lower_5, row_first, row_last, row_side[10:0], run_upper_step_q, run_upper_frame_q};

    assign out_wr_start = '0;
    assign out_wr_frame = '0;
    assign out_wr_row = '0;
    assign out_wr_push = '0;
    assign out_wr_last = '0;
    assign out_wr_data = '0;
  end else begin : g_rows
    logic [1:0]          row_valid;
    logic [1:0]          row_first;
    logic [1:0]          row_last;
    logic [1:0][12:0]    row_side;
    logic [1:0][1:0][17:0] row_pair;
    logic [1:0][1:0][17:0] feed;
    logic [1:0]          feed_valid;
    logic [1:0][12:0]    feed_side;

    assign feed[0] = upper_5;
    assign feed[1] = lower_5;
    assign feed_valid[0] = valid_q[5] & flags_q[5][4];
    assign feed_valid[1] = valid_q[5] & flags_q[5][3];
    assign feed_side[0] = {run_upper_frame_q, 11'(run_upper_step_q << 1) - 11'd1};
    assign feed_side[1] = {run_lower_frame_q, 11'(run_lower_step_q << 1)};

    for (genvar r = 0; r < 2; r++) begin : g_row
      wdn_lift_row_inv #(
        .PERIOD    (PERIOD),
        .SIDE_BITS (13)
      ) u_row (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (feed_valid[r]),
        .in_first  (flags_q[5][6]),
        .in_last   (flags_q[5][5]),
        .in_side   (feed_side[r]),
        .in_low    (feed[r][0]),
        .in_high   (feed[r][1]),
        .out_valid (row_valid[r]),
        .out_first (row_first[r]),
        .out_last  (row_last[r]),
        .out_side  (row_side[r]),
        .out_even  (row_pair[r][0]),
        .out_odd   (row_pair[r][1])
      );

      // each pair goes to the ring as two pushes
      logic               pair_valid_q;
      logic               pair_first_q;
      logic               pair_last_q;
      logic [12:0]        pair_side_q;
      logic signed [17:0] pair_even_q;
      logic signed [17:0] pair_odd_q;
      logic               second_q;
      logic               second_last_q;
      logic signed [17:0] odd_q;
      logic signed [17:0] value;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pair_valid_q <= 1'b0;
          out_wr_push[r] <= 1'b0;
          second_q <= 1'b0;
        end else begin
          pair_valid_q <= row_valid[r];
          out_wr_push[r] <= pair_valid_q | second_q;
          second_q <= pair_valid_q;
        end
      end

      always_ff @(posedge clk) begin
        pair_first_q <= row_first[r];
        pair_last_q <= row_last[r];
        pair_side_q <= row_side[r];
        pair_even_q <= row_pair[r][0];
        pair_odd_q <= row_pair[r][1];
      end

      assign out_wr_start[r] = pair_valid_q & pair_first_q;
      assign out_wr_frame[r] = pair_side_q[12:11];
      assign out_wr_row[r] = pair_side_q[10:0];
      assign value = pair_valid_q ? pair_even_q : odd_q;

      always_ff @(posedge clk) begin
        if (pair_valid_q) begin
          odd_q <= pair_odd_q;
          second_last_q <= pair_last_q;
        end
        out_wr_data[r] <= 16'(saturate14(19'(value)));
        out_wr_last[r] <= second_q & second_last_q;
      end

      a_pair_spacing : assert property (@(posedge clk) disable iff (!rst_n)
        pair_valid_q |-> !second_q)
        else $error("inverse level %0d row pairs come faster than one in two cycles", LEVEL);
    end

    logic unused;
    assign unused = ^{state_5, run_emit_q, run_out_frame_q, flags_q[5][8:7]};

    assign out_valid = 1'b0;
    assign out_frame = '0;
    assign out_z = '0;
  end

endmodule
