module wdn_sequencer
  import wdn_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  config_t    core_config,
  input  logic       core_config_valid,
  input  logic       frame_start,
  input  logic       frame_plane,
  input  logic       input_error,
  input  logic       frame_done,
  input  logic [1:0] frame_done_tag,
  output frame_bus_t frame_bus,
  output status_t    core_status
);

  logic                             slot_start;
  logic [SLOT_BITS-1:0]             slot_index;
  logic [CYCLE_BITS-1:0]            slot_cycle;
  logic [CYCLE_BITS-1:0]            slot_end_cycle;
  logic                             slot_end;
  logic [11:0]                      width;
  logic [11:0]                      height;
  logic [11:0]                      slots_since;
  logic                             distance_ok;
  logic                             accept;
  logic [1:0]                       accept_index;
  logic [1:0]                       next_index;

  logic [FRAMES-1:0]                entry_valid;
  logic [FRAMES-1:0]                entry_load;
  logic [SLOT_BITS-1:0]             entry_start_slot [FRAMES];
  logic                             entry_plane [FRAMES];
  plane_params_t                    entry_params [FRAMES];
  logic [8:0][15:0]                 entry_noise_var [FRAMES];
  logic [2:0][7:0]                  entry_strength [FRAMES];
  logic [5:0][15:0]                 entry_parent_scale [FRAMES];

  logic                             size_ok;
  logic                             same_size;
  logic                             config_ok;
  logic                             empty;
  logic                             accept_now;
  logic                             restart;
  plane_params_t                    start_params;

  logic [1:0][15:0]                 frames_in;
  logic [1:0][15:0]                 frames_out;
  logic [15:0]                      start_errors;
  logic [15:0]                      input_errors;
  logic                             accept_event;
  logic                             accept_plane;
  logic                             drop_event;
  logic                             done_event;
  logic                             done_plane;

  // frame start rules
  assign size_ok = (core_config.shared.width[5:0] == 6'd0)
                 & (core_config.shared.width >= 12'd1024)
                 & (core_config.shared.width <= 12'd2048)
                 & (core_config.shared.height[3:0] == 4'd0)
                 & (core_config.shared.height >= 12'd32)
                 & (core_config.shared.height <= 12'd2048);
  assign same_size = (core_config.shared.width == width) & (core_config.shared.height == height);
  assign config_ok = core_config_valid & core_config.shared.enable & size_ok;

  assign empty = ~|entry_valid;

  assign accept_now = frame_start & config_ok & (empty | (slot_end & distance_ok & same_size));
  assign restart = slot_end | (accept_now & empty);

  // slot timer
  // A start into an empty block restarts the grid, so the new frame's slot 0
  // begins in the next cycle, as it does for a start on the grid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_index <= '0;
      slot_cycle <= '0;
      slot_end <= 1'b0;
    end else if (restart) begin
      slot_start <= 1'b1;
      slot_index <= slot_index + 1'b1;
      slot_cycle <= '0;
      slot_end <= 1'b0;
    end else begin
      slot_start <= 1'b0;
      slot_cycle <= slot_cycle + 1'b1;
      slot_end <= (slot_cycle == slot_end_cycle);
    end
  end

  // size of the frames in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= 12'd2048;
      height <= 12'd2048;
      slot_end_cycle <= 11'd1022;
    end else if (accept_now & empty) begin
      width <= core_config.shared.width;
      height <= core_config.shared.height;
      slot_end_cycle <= core_config.shared.width[11:1] - 11'd2;
    end
  end

  // slots from the last accepted start to the next slot boundary
  // The count includes the frame's own slot 0, so at the end of slot r it
  // holds r + 1, the distance that a start in the next cycle would have.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_since <= '1;
      distance_ok <= 1'b0;
    end else begin
      if (accept_now) begin
        slots_since <= '0;
      end else if (slot_start & (slots_since != 12'hfff)) begin
        slots_since <= slots_since + 12'd1;
      end
      distance_ok <= (slots_since >= height);
    end
  end

  // frame table
  // The next free entry follows every start candidate, so that a decision
  // reaches only the valid bit and the timer. The entry after the newest
  // frame is always free, because a frame leaves within H + 34 slots and at
  // least 4·H slots pass before its entry comes round again.
  assign start_params = core_config.plane[frame_plane];

  for (genvar f = 0; f < FRAMES; f++) begin : g_entry
    assign entry_load[f] = !entry_valid[f] && (next_index == 2'(f));

    logic [SLOT_BITS-1:0] start_slot_q;
    logic                 plane_q;
    plane_params_t        params_q;
    logic [8:0][15:0]     noise_var_q;
    logic [2:0][7:0]      strength_q;
    logic [5:0][15:0]     parent_scale_q;

    always_ff @(posedge clk) begin
      if (entry_load[f]) begin
        start_slot_q <= slot_index + 1'b1;
        plane_q <= frame_plane;
        params_q <= start_params;
        noise_var_q <= core_config.shared.noise_var;
        strength_q <= core_config.shared.strength;
        parent_scale_q <= core_config.shared.parent_scale;
      end
    end

    assign entry_start_slot[f] = start_slot_q;
    assign entry_plane[f] = plane_q;
    assign entry_params[f] = params_q;
    assign entry_noise_var[f] = noise_var_q;
    assign entry_strength[f] = strength_q;
    assign entry_parent_scale[f] = parent_scale_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      next_index <= '0;
      accept <= 1'b0;
      accept_index <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if (accept_now && (next_index == 2'(f))) begin
          entry_valid[f] <= 1'b1;
        end else if (frame_done && (frame_done_tag == 2'(f))) begin
          entry_valid[f] <= 1'b0;
        end
      end
      if (accept_now) begin
        next_index <= next_index + 2'd1;
        accept_index <= next_index;
      end
      accept <= accept_now;
    end
  end

  // status counters
  // Events are registered first to keep the decision logic off the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_event <= 1'b0;
      drop_event <= 1'b0;
      done_event <= 1'b0;
    end else begin
      accept_event <= accept_now;
      drop_event <= frame_start & ~accept_now;
      done_event <= frame_done;
    end
  end

  always_ff @(posedge clk) begin
    accept_plane <= frame_plane;
    done_plane <= entry_plane[frame_done_tag];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_in <= '0;
      frames_out <= '0;
      start_errors <= '0;
      input_errors <= '0;
    end else begin
      if (accept_event) begin
        frames_in[accept_plane] <= frames_in[accept_plane] + 16'd1;
      end
      if (done_event) begin
        frames_out[done_plane] <= frames_out[done_plane] + 16'd1;
      end
      if (drop_event) begin
        start_errors <= start_errors + 16'd1;
      end
      if (input_error) begin
        input_errors <= input_errors + 16'd1;
      end
    end
  end

  assign core_status.frames_in = frames_in;
  assign core_status.frames_out = frames_out;
  assign core_status.start_errors = start_errors;
  assign core_status.input_errors = input_errors;

  // frame bus
  // one procedure drives every field, so that no tool splits the bus
  // between continuous and procedural drivers
  always_comb begin
    frame_bus.slot_start = slot_start;
    frame_bus.slot_index = slot_index;
    frame_bus.slot_cycle = slot_cycle;
    frame_bus.width = width;
    frame_bus.height = height;
    frame_bus.accept = accept;
    frame_bus.accept_index = accept_index;
    for (int f = 0; f < FRAMES; f++) begin
      frame_bus.frames[f].valid = entry_valid[f];
      frame_bus.frames[f].start_slot = entry_start_slot[f];
      frame_bus.frames[f].plane = entry_plane[f];
      frame_bus.frames[f].params = entry_params[f];
      frame_bus.frames[f].noise_var = entry_noise_var[f];
      frame_bus.frames[f].strength = entry_strength[f];
      frame_bus.frames[f].parent_scale = entry_parent_scale[f];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) accept_now |-> !entry_valid[next_index]);
  assert property (@(posedge clk) disable iff (!rst_n) frame_done |-> entry_valid[frame_done_tag]);

endmodule
