module wdn_shrink
  import wdn_pkg::*;
#(
  parameter bit SHARED = 0,
  parameter int ORIENT = 0,
  localparam int TARGETS = SHARED ? 6 : 1,
  localparam int PARENTS = SHARED ? 3 : 1,
  localparam int SETS = SHARED ? 3 : 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  frame_bus_t                      frame_bus,

  output logic [TARGETS-1:0][2:0]         win_rd_start,
  output logic [TARGETS-1:0][2:0][1:0]    win_rd_frame,
  output logic [TARGETS-1:0][2:0][10:0]   win_rd_row,
  output logic [TARGETS-1:0][2:0]         win_rd_pop,
  input  logic [TARGETS-1:0][2:0][15:0]   win_rd_data,

  output logic [PARENTS-1:0]              parent_rd_start,
  output logic [PARENTS-1:0][1:0]         parent_rd_frame,
  output logic [PARENTS-1:0][10:0]        parent_rd_row,
  output logic [PARENTS-1:0]              parent_rd_pop,
  input  logic [PARENTS-1:0][15:0]        parent_rd_data,

  output logic [TARGETS-1:0]              shrunk_wr_start,
  output logic [TARGETS-1:0][1:0]         shrunk_wr_frame,
  output logic [TARGETS-1:0][10:0]        shrunk_wr_row,
  output logic [TARGETS-1:0]              shrunk_wr_push,
  output logic [TARGETS-1:0]              shrunk_wr_last,
  output logic [TARGETS-1:0][15:0]        shrunk_wr_data
);

  // the read stream holds column 0 this many cycles after rd_start
  localparam int READ_READY = 32;
  // pipeline tail after the last column is taken: pop register, input register,
  // core, output register, and margin
  localparam int TAIL = 1 + 1 + 38 + 1 + 3;
  // slots since a frame start stay below H + 35, which 12 bits hold for H up to 2048
  localparam int RELATIVE_BITS = 12;

  logic                                 gated_clk;
  logic                                 active_q;
  logic                                 reset_q;
  logic [5:0]                           tail_q;

  logic                                 slot_start_q;
  logic [RELATIVE_BITS-1:0]             slot_index_q;
  logic [FRAMES-1:0]                    entry_valid_q;
  logic [FRAMES-1:0][RELATIVE_BITS-1:0] entry_start_q;

  logic                                 slot_start_d1_q;
  logic [FRAMES-1:0][RELATIVE_BITS-1:0] relative_q;
  logic [FRAMES-1:0]                    relative_valid_q;
  logic [RELATIVE_BITS-1:0]             limit_l1_q;
  logic [RELATIVE_BITS-1:0]             limit_l2_even_q;
  logic [RELATIVE_BITS-1:0]             limit_l2_odd_q;
  logic [RELATIVE_BITS-1:0]             limit_l3_q;

  logic [FRAMES-1:0]                    hit;
  logic [FRAMES-1:0]                    hit_level3;
  logic [FRAMES-1:0][10:0]              hit_row;
  logic [1:0]                           hit_frame;

  logic                                 decode_go_q;
  logic [1:0]                           decode_frame_q;
  logic                                 decode_level3_q;
  logic [10:0]                          decode_row_q;

  logic                                 job_level3_q;
  logic [10:0]                          job_row_q;
  logic [1:0]                           job_frame_q;
  logic [10:0]                          job_rows_q;
  logic [10:0]                          job_columns_q;
  logic                                 job_load_q;
  logic [SETS-1:0][15:0]                noise_var_q;
  logic [7:0]                           strength_q;
  logic [SETS-1:0][15:0]                parent_scale_q;
  frame_t                               job_entry;

  logic                                 read_start_q;
  logic [TARGETS-1:0]                   window_start_q;
  logic [PARENTS-1:0]                   parent_start_q;
  logic [10:0]                          row_above_q;
  logic [10:0]                          row_below_q;
  logic [10:0]                          row_parent_q;
  logic                                 waiting_q;
  logic [4:0]                           wait_q;
  logic                                 taking_q;
  logic [10:0]                          column_q;
  logic [1:0]                           subjob_q;
  logic                                 column_last;
  logic                                 subjob_last;

  logic                                 take_q;
  logic                                 take_first_q;
  logic                                 take_last_q;
  logic [TARGETS-1:0]                   pop_q;
  logic [PARENTS-1:0]                   parent_pop_q;

  logic                                 core_valid_q;
  logic                                 core_first_q;
  logic                                 core_last_q;
  logic                                 core_level3_q;
  logic [1:0]                           core_set_q;
  logic [2:0][15:0]                     core_window_q;
  logic [15:0]                          core_parent_q;

  logic                                 next_valid;
  logic                                 next_first;
  logic                                 next_level3;
  logic [1:0]                           next_set;
  logic                                 out_valid;
  logic                                 out_first;
  logic                                 out_last;
  logic                                 out_level3;
  logic [1:0]                           out_set;
  logic [15:0]                          out_value;
  logic [2:0]                           next_port;
  logic [2:0]                           out_port;
  logic [TARGETS-1:0]                   write_start_q;
  logic [TARGETS-1:0]                   write_push_q;
  logic [TARGETS-1:0]                   write_last_q;
  logic [15:0]                          write_data_q;
  logic [10:0]                          write_row_q;
  logic [1:0]                           write_frame_q;

  // clock gate, open through reset so that the gated flops see it
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  wdn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active_q | reset_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // frame bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start_q <= 1'b0;
      entry_valid_q <= '0;
    end else begin
      slot_start_q <= frame_bus.slot_start;
      for (int f = 0; f < FRAMES; f++) begin
        entry_valid_q[f] <= frame_bus.frames[f].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_index_q <= RELATIVE_BITS'(frame_bus.slot_index);
    for (int f = 0; f < FRAMES; f++) begin
      entry_start_q[f] <= RELATIVE_BITS'(frame_bus.frames[f].start_slot);
    end
  end

  // slots since each frame start, and the last slot of each job kind
  // The frame size only changes while the block is empty, so the limits and
  // the job sizes are taken from the frame bus without a copy of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start_d1_q <= 1'b0;
      relative_valid_q <= '0;
    end else begin
      slot_start_d1_q <= slot_start_q;
      relative_valid_q <= entry_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      relative_q[f] <= slot_index_q - entry_start_q[f];
    end
  end

  if (SHARED) begin : g_shared_limits
    always_ff @(posedge clk) begin
      limit_l2_even_q <= RELATIVE_BITS'(frame_bus.height) + 12'd16;
      limit_l2_odd_q <= RELATIVE_BITS'(frame_bus.height) + 12'd14;
      limit_l3_q <= RELATIVE_BITS'(frame_bus.height) + 12'd23;
    end

    assign limit_l1_q = '1;
  end else begin : g_level_one_limit
    always_ff @(posedge clk) begin
      limit_l1_q <= RELATIVE_BITS'(frame_bus.height) + 12'd7;
    end

    assign limit_l2_even_q = '1;
    assign limit_l2_odd_q = '1;
    assign limit_l3_q = '1;
  end

  // jobs: L1 row k in slot 2k+7, L2 row j in slot 4j+16 (j even) or 4j+14 (j odd), L3 row i in slot 8i+23
  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      logic [RELATIVE_BITS-1:0] r;
      r = relative_q[f];
      hit[f] = 1'b0;
      hit_level3[f] = 1'b0;
      hit_row[f] = '0;
      if (!SHARED) begin
        hit[f] = r[0] && (r >= 12'd7) && (r < limit_l1_q);
        hit_row[f] = 11'((r - 12'd7) >> 1);
      end else if (r[2:0] == 3'd0) begin
        hit[f] = (r >= 12'd16) && (r < limit_l2_even_q);
        hit_row[f] = 11'((r - 12'd16) >> 2);
      end else if (r[2:0] == 3'd2) begin
        hit[f] = (r >= 12'd14) && (r < limit_l2_odd_q);
        hit_row[f] = 11'((r - 12'd14) >> 2);
      end else if (r[2:0] == 3'd7) begin
        hit[f] = (r >= 12'd23) && (r < limit_l3_q);
        hit_level3[f] = 1'b1;
        hit_row[f] = 11'((r - 12'd23) >> 3);
      end
      hit[f] = hit[f] && relative_valid_q[f] && slot_start_d1_q;
    end
  end

  always_comb begin
    hit_frame = '0;
    for (int f = FRAMES - 1; f >= 0; f--) begin
      if (hit[f]) begin
        hit_frame = 2'(f);
      end
    end
  end

  // frames are at least H slots apart, which keeps every job of this unit apart
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_go_q <= 1'b0;
    end else begin
      decode_go_q <= |hit;
    end
  end

  always_ff @(posedge clk) begin
    if (|hit) begin
      decode_frame_q <= hit_frame;
      decode_level3_q <= hit_level3[hit_frame];
      decode_row_q <= hit_row[hit_frame];
    end
  end

  // the previous job must have left the pipeline before its registers change
  assert property (@(posedge clk) disable iff (!rst_n) decode_go_q |-> !active_q);

  // job registers
  assign job_entry = frame_bus.frames[decode_frame_q];

  always_ff @(posedge clk) begin
    if (decode_go_q) begin
      if (!SHARED) begin
        noise_var_q[0] <= job_entry.noise_var[ORIENT];
        strength_q <= job_entry.strength[0];
        parent_scale_q[0] <= job_entry.parent_scale[ORIENT];
      end else begin
        for (int s = 0; s < SETS; s++) begin
          noise_var_q[s] <= decode_level3_q ? job_entry.noise_var[6 + s] : job_entry.noise_var[3 + s];
          parent_scale_q[s] <= job_entry.parent_scale[3 + s];
        end
        strength_q <= decode_level3_q ? job_entry.strength[2] : job_entry.strength[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_load_q <= 1'b0;
    end else begin
      job_load_q <= decode_go_q;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_go_q) begin
      job_level3_q <= SHARED && decode_level3_q;
      job_row_q <= decode_row_q;
      job_frame_q <= decode_frame_q;
      if (!SHARED) begin
        job_rows_q <= 11'(frame_bus.height >> 1);
        job_columns_q <= 11'(frame_bus.width >> 1);
      end else if (decode_level3_q) begin
        job_rows_q <= 11'(frame_bus.height >> 3);
        job_columns_q <= 11'(frame_bus.width >> 3);
      end else begin
        job_rows_q <= 11'(frame_bus.height >> 2);
        job_columns_q <= 11'(frame_bus.width >> 2);
      end
    end
  end

  // read streams, rows -1 and K mirrored to 1 and K-2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start_q <= 1'b0;
      window_start_q <= '0;
      parent_start_q <= '0;
    end else begin
      read_start_q <= job_load_q;
      for (int t = 0; t < TARGETS; t++) begin
        window_start_q[t] <= job_load_q && (job_level3_q == (t >= 3));
      end
      for (int p = 0; p < PARENTS; p++) begin
        parent_start_q[p] <= job_load_q && !job_level3_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load_q) begin
      row_above_q <= (job_row_q == '0) ? 11'd1 : job_row_q - 11'd1;
      row_below_q <= (job_row_q == job_rows_q - 11'd1) ? job_rows_q - 11'd2 : job_row_q + 11'd1;
      row_parent_q <= job_row_q >> 1;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_window_port
    for (genvar w = 0; w < 3; w++) begin : g_row
      assign win_rd_start[t][w] = window_start_q[t];
      assign win_rd_frame[t][w] = job_frame_q;
      assign win_rd_pop[t][w] = pop_q[t];
    end
    assign win_rd_row[t][0] = row_above_q;
    assign win_rd_row[t][1] = job_row_q;
    assign win_rd_row[t][2] = row_below_q;
  end

  for (genvar p = 0; p < PARENTS; p++) begin : g_parent_port
    assign parent_rd_start[p] = parent_start_q[p];
    assign parent_rd_frame[p] = job_frame_q;
    assign parent_rd_row[p] = row_parent_q;
    assign parent_rd_pop[p] = parent_pop_q[p];
  end

  // column counter, one cycle ahead of the pop registers
  assign column_last = (column_q == job_columns_q - 11'd1);
  assign subjob_last = (subjob_q == 2'(SETS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      wait_q <= '0;
      taking_q <= 1'b0;
      column_q <= '0;
      subjob_q <= '0;
    end else if (read_start_q) begin
      waiting_q <= 1'b1;
      wait_q <= 5'(READ_READY - 3);
    end else if (waiting_q) begin
      wait_q <= wait_q - 5'd1;
      if (wait_q == '0) begin
        waiting_q <= 1'b0;
        taking_q <= 1'b1;
        column_q <= '0;
        subjob_q <= '0;
      end
    end else if (taking_q) begin
      if (column_last) begin
        column_q <= '0;
        subjob_q <= subjob_q + 2'd1;
        taking_q <= !subjob_last;
      end else begin
        column_q <= column_q + 11'd1;
      end
    end
  end

  // pops: the last column of a row is taken without a pop, and a parent is popped after every odd column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      pop_q <= '0;
      parent_pop_q <= '0;
    end else begin
      take_q <= taking_q;
      for (int t = 0; t < TARGETS; t++) begin
        pop_q[t] <= taking_q && !column_last && (subjob_q == 2'(t % 3)) && (job_level3_q == (t >= 3));
      end
      for (int p = 0; p < PARENTS; p++) begin
        parent_pop_q[p] <= taking_q && !column_last && column_q[0] && (subjob_q == 2'(p)) && !job_level3_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    take_first_q <= (column_q == '0);
    take_last_q <= column_last;
  end

  // busy until the tail has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      tail_q <= '0;
    end else if (decode_go_q) begin
      active_q <= 1'b1;
      tail_q <= 6'(TAIL);
    end else if (taking_q || waiting_q || read_start_q || job_load_q) begin
      tail_q <= 6'(TAIL);
    end else if (tail_q != '0) begin
      tail_q <= tail_q - 6'd1;
    end else begin
      active_q <= 1'b0;
    end
  end

  // store data registers
  // A level-one unit registers its window rows at the store and feeds the core
  // from there. The shared unit selects the sub-job's ports first and registers
  // only the selected rows, which is one set instead of six.
  if (SHARED) begin : g_select
    logic [1:0]                   take_set_q;
    logic [2:0]                   target;
    logic [2:0][15:0]             selected_window;
    logic [15:0]                  selected_parent;

    always_ff @(posedge clk) begin
      take_set_q <= subjob_q;
    end

    assign target = job_level3_q ? 3'(take_set_q) + 3'd3 : 3'(take_set_q);

    always_comb begin
      selected_window = '0;
      selected_parent = '0;
      for (int t = 0; t < TARGETS; t++) begin
        if (target == 3'(t)) begin
          selected_window = win_rd_data[t];
        end
      end
      for (int p = 0; p < PARENTS; p++) begin
        if (take_set_q == 2'(p)) begin
          selected_parent = parent_rd_data[p];
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        core_valid_q <= 1'b0;
      end else begin
        core_valid_q <= take_q;
      end
    end

    always_ff @(posedge gated_clk) begin
      core_first_q <= take_first_q;
      core_last_q <= take_last_q;
      core_level3_q <= job_level3_q;
      core_set_q <= take_set_q;
      core_window_q <= selected_window;
      core_parent_q <= selected_parent;
    end
  end else begin : g_register
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        core_valid_q <= 1'b0;
      end else begin
        core_valid_q <= take_q;
      end
    end

    always_ff @(posedge gated_clk) begin
      core_first_q <= take_first_q;
      core_last_q <= take_last_q;
      core_window_q <= win_rd_data[0];
      core_parent_q <= parent_rd_data[0];
    end

    assign core_level3_q = 1'b0;
    assign core_set_q = '0;
  end

  // level-one raw coefficients are stored in 14 bits
  wdn_shrink_core #(
    .SETS  (SETS),
    .WIDTH (SHARED ? 16 : 14)
  ) u_core (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .params_load  (job_load_q),
    .noise_var    (noise_var_q),
    .strength     (strength_q),
    .parent_scale (parent_scale_q),
    .in_valid     (core_valid_q),
    .in_first     (core_first_q),
    .in_last      (core_last_q),
    .in_level3    (core_level3_q),
    .in_set       (core_set_q),
    .in_window    (core_window_q),
    .in_parent    (core_parent_q),
    .next_valid   (next_valid),
    .next_first   (next_first),
    .next_level3  (next_level3),
    .next_set     (next_set),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_level3   (out_level3),
    .out_set      (out_set),
    .out_value    (out_value)
  );

  // shrunk row writes, start one cycle ahead of the first push
  assign next_port = next_level3 ? 3'(next_set) + 3'd3 : 3'(next_set);
  assign out_port = out_level3 ? 3'(out_set) + 3'd3 : 3'(out_set);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_start_q <= '0;
      write_push_q <= '0;
      write_last_q <= '0;
    end else begin
      for (int t = 0; t < TARGETS; t++) begin
        write_start_q[t] <= next_valid && next_first && (!SHARED || next_port == 3'(t));
        write_push_q[t] <= out_valid && (!SHARED || out_port == 3'(t));
        write_last_q[t] <= out_valid && out_last && (!SHARED || out_port == 3'(t));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    write_data_q <= out_value;
    if (next_valid && next_first) begin
      write_row_q <= job_row_q;
      write_frame_q <= job_frame_q;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_write_port
    assign shrunk_wr_start[t] = write_start_q[t];
    assign shrunk_wr_frame[t] = write_frame_q;
    assign shrunk_wr_row[t] = write_row_q;
    assign shrunk_wr_push[t] = write_push_q[t];
    assign shrunk_wr_last[t] = write_last_q[t];
    assign shrunk_wr_data[t] = write_data_q;
  end

endmodule
