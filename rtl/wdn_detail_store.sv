module wdn_detail_store
  import wdn_pkg::*;
#(
  parameter int LEVEL         = 1,
  parameter bit READ_REGISTER = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  frame_bus_t                  frame_bus,

  input  logic [2:0]                  raw_wr_start,
  input  logic [2:0][1:0]             raw_wr_frame,
  input  logic [2:0][10:0]            raw_wr_row,
  input  logic [2:0]                  raw_wr_push,
  input  logic [2:0]                  raw_wr_last,
  input  logic [2:0][15:0]            raw_wr_data,

  input  logic [1:0]                  dprev_rd_start,
  input  logic [1:0][1:0]             dprev_rd_frame,
  input  logic [1:0][10:0]            dprev_rd_row,
  input  logic [1:0]                  dprev_rd_pop,
  output logic [1:0][15:0]            dprev_rd_data,

  input  logic [2:0][2:0]             win_rd_start,
  input  logic [2:0][2:0][1:0]        win_rd_frame,
  input  logic [2:0][2:0][10:0]       win_rd_row,
  input  logic [2:0][2:0]             win_rd_pop,
  output logic [2:0][2:0][15:0]       win_rd_data,

  input  logic [2:0]                  parent_rd_start,
  input  logic [2:0][1:0]             parent_rd_frame,
  input  logic [2:0][10:0]            parent_rd_row,
  input  logic [2:0]                  parent_rd_pop,
  output logic [2:0][15:0]            parent_rd_data,

  input  logic [2:0]                  shrunk_wr_start,
  input  logic [2:0][1:0]             shrunk_wr_frame,
  input  logic [2:0][10:0]            shrunk_wr_row,
  input  logic [2:0]                  shrunk_wr_push,
  input  logic [2:0]                  shrunk_wr_last,
  input  logic [2:0][15:0]            shrunk_wr_data,

  input  logic [2:0][1:0]             inv_rd_start,
  input  logic [2:0][1:0][1:0]        inv_rd_frame,
  input  logic [2:0][1:0][10:0]       inv_rd_row,
  input  logic [2:0][1:0]             inv_rd_pop,
  output logic [2:0][1:0][15:0]       inv_rd_data
);

  // port streams in this order: raw_wr 0-2, shrunk_wr 3-5, dprev_rd 6-7,
  // win_rd 8-16, parent_rd 17-19, inv_rd 20-25. Rings are raw LH, HL, HH
  // (0-2) and shrunk LH, HL, HH (3-5).
  localparam int STREAMS = 26;
  localparam int RINGS = 6;
  localparam int MACROS = (LEVEL == 1) ? 21 : (LEVEL == 2) ? 6 : 2;

  function automatic int stream_ring(input int s);
    if (s < 3) return s;
    if (s < 6) return s;
    if (s == 6) return 0;
    if (s == 7) return 2;
    if (s < 17) return (s - 8) / 3;
    if (s < 20) return (LEVEL == 1) ? -1 : s - 17;
    if (s == 23) return -1;
    return 3 + (s - 20) / 2;
  endfunction

  function automatic int ring_rows(input int r);
    if (LEVEL == 1) return (r < 3) ? 4 : 14;
    if (LEVEL == 2) return (r < 3) ? 4 : 5;
    return (r < 3) ? 3 : 2;
  endfunction

  function automatic int ring_row_words(input int r);
    if (LEVEL == 1) return (r < 3) ? 114 : 94;
    if (LEVEL == 2) return (r < 3) ? 64 : 47;
    return 32;
  endfunction

  function automatic int ring_width(input int r);
    if (LEVEL == 1) return (r < 3) ? 14 : 11;
    if (LEVEL == 2) return (r < 3) ? 16 : 11;
    return 16;
  endfunction

  function automatic int ring_per_word(input int r);
    if (LEVEL == 1) return (r < 3) ? 9 : 11;
    if (LEVEL == 2) return (r < 3) ? 8 : 11;
    return 8;
  endfunction

  // level 3 keeps each orientation's window reads and its shrunk writes on
  // different macros. S7 holds raw LH, raw HH and shrunk HL, and S8 holds raw
  // HL, shrunk LH and shrunk HH.
  function automatic int ring_first_macro(input int r);
    if (LEVEL == 1) return 7 * (r % 3);
    if (LEVEL == 2) return (r < 3) ? 2 * r : 2 * (r - 3) + 1;
    return (r == 0 || r == 2 || r == 4) ? 0 : 1;
  endfunction

  function automatic int ring_offset(input int r);
    if (LEVEL == 1) return (r < 3) ? 0 : 456;
    if (LEVEL == 2) return 0;
    case (r)
      2: return 96;
      3: return 96;
      4: return 192;
      5: return 160;
      default: return 0;
    endcase
  endfunction

  function automatic int ring_last_macro(input int r);
    return ring_first_macro(r) + (ring_offset(r) + ring_rows(r) * ring_row_words(r) - 1) / 256;
  endfunction


  // engines, writes first. From level 2 on the shared shrinkage unit serves
  // one orientation at a time, so its window ports share three engines (one
  // for each window row), its parent ports at level 3 share one, and its
  // shrunk writes alternate between two, because the write tail of one
  // sub-job overlaps the start of the next.
  function automatic int group_key(input int s);
    if (stream_ring(s) < 0) return -1;
    if (LEVEL > 1 && s >= 3 && s < 6) return 100 + ((s == 4) ? 1 : 0);
    if (LEVEL > 1 && s >= 8 && s < 17) return 200 + (s - 8) % 3;
    if (LEVEL == 3 && s >= 17 && s < 20) return 300;
    return s;
  endfunction

  // engine and lane of every port, numbered in port order
  function automatic logic [STREAMS-1:0][15:0] engine_table();
    logic [STREAMS-1:0][15:0] table_value;
    int first;
    int lane;
    int count;
    count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      table_value[s] = 16'hffff;
      first = -1;
      lane = 0;
      if (group_key(s) < 0) continue;
      for (int t = 0; t < s; t++) begin
        if (group_key(t) == group_key(s)) begin
          if (first < 0) first = t;
          lane++;
        end
      end
      if (first < 0) begin
        table_value[s] = {8'd0, 8'(count)};
        count++;
      end else begin
        table_value[s] = {8'(lane), table_value[first][7:0]};
      end
    end
    return table_value;
  endfunction

  localparam logic [STREAMS-1:0][15:0] ENGINE_TABLE = engine_table();

  function automatic int engine_of(input int s);
    return (ENGINE_TABLE[s] == 16'hffff) ? -1 : int'(ENGINE_TABLE[s][7:0]);
  endfunction

  function automatic int lane_of(input int s);
    return int'(ENGINE_TABLE[s][15:8]);
  endfunction

  function automatic int engine_count();
    int count;
    count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (engine_of(s) >= count) count = engine_of(s) + 1;
    end
    return count;
  endfunction

  function automatic int engine_lanes(input int e);
    int count;
    count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (engine_of(s) == e) count++;
    end
    return count;
  endfunction

  function automatic int engine_stream(input int e, input int lane);
    for (int s = 0; s < STREAMS; s++) begin
      if (engine_of(s) == e && lane_of(s) == lane) return s;
    end
    return 0;
  endfunction

  localparam int ENGINES = engine_count();

  function automatic int lane_ring(input int e, input int lane);
    return stream_ring(engine_stream(e, (lane < engine_lanes(e)) ? lane : 0));
  endfunction

  function automatic logic [2:0][10:0] lane_offsets(input int e);
    logic [2:0][10:0] offsets;
    for (int l = 0; l < 3; l++) begin
      offsets[l] = 11'(ring_offset(lane_ring(e, l)));
    end
    return offsets;
  endfunction

  function automatic bit reaches(input int m, input int e);
    bit found;
    found = 1'b0;
    for (int l = 0; l < engine_lanes(e); l++) begin
      if (m >= ring_first_macro(lane_ring(e, l)) && m <= ring_last_macro(lane_ring(e, l))) found = 1'b1;
    end
    return found;
  endfunction

  function automatic int reach_count(input int m);
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (reaches(m, e)) count++;
    end
    return count;
  endfunction

  function automatic int reach_engine(input int m, input int index);
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (reaches(m, e)) begin
        if (count == index) return e;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [ENGINES-1:0][4:0] reach_list(input int m);
    logic [ENGINES-1:0][4:0] list;
    list = '0;
    for (int i = 0; i < reach_count(m); i++) begin
      list[i] = 5'(reach_engine(m, i));
    end
    return list;
  endfunction

  function automatic bit write_engine(input int e);
    return engine_stream(e, 0) < 6;
  endfunction

  function automatic logic [ENGINES-1:0] write_mask(input int m);
    logic [ENGINES-1:0] mask;
    mask = '0;
    for (int i = 0; i < reach_count(m); i++) begin
      mask[i] = write_engine(reach_engine(m, i));
    end
    return mask;
  endfunction

  // read streams at one coefficient a cycle
  function automatic bit fast_stream(input int s);
    if (s < 6) return 1'b0;
    return (LEVEL == 1) || (s >= 8 && s < 17);
  endfunction

  function automatic logic [ENGINES-1:0] fast_mask(input int m);
    logic [ENGINES-1:0] mask;
    mask = '0;
    for (int i = 0; i < reach_count(m); i++) begin
      mask[i] = fast_stream(engine_stream(reach_engine(m, i), 0));
    end
    return mask;
  endfunction

  function automatic logic [ENGINES-1:0] engine_write_mask();
    logic [ENGINES-1:0] mask;
    for (int e = 0; e < ENGINES; e++) begin
      mask[e] = write_engine(e);
    end
    return mask;
  endfunction

  if (LEVEL < 1 || LEVEL > 3) begin : g_level_check
    $error("wdn_detail_store: LEVEL must be 1, 2 or 3");
  end

  logic [STREAMS-1:0]          stream_start;
  logic [STREAMS-1:0][1:0]     stream_frame;
  logic [STREAMS-1:0][10:0]    stream_row;
  logic [STREAMS-1:0]          stream_step;
  logic [5:0]                  write_last;
  logic [5:0][15:0]            write_value;
  logic [STREAMS-1:6][15:0]    read_value;

  // per port views of the engines, for the testbench
  logic [STREAMS-1:0]          stream_request;
  logic [STREAMS-1:0]          stream_grant;
  logic [STREAMS-1:0]          stream_ready;

  logic [ENGINES-1:0]          engine_start;
  logic [ENGINES-1:0]          engine_request;
  logic [ENGINES-1:0][10:0]    engine_address;
  logic [ENGINES-1:0][1:0]     engine_lane;
  logic [ENGINES-1:0][4:0]     engine_macro;
  logic [ENGINES-1:0][127:0]   engine_write_data;
  logic [ENGINES-1:0]          engine_grant;
  logic [ENGINES-1:0]          engine_deliver;
  logic [ENGINES-1:0][127:0]   engine_deliver_data;
  logic [ENGINES-1:0]          engine_ready;
  logic [ENGINES-1:0]          engine_active;
  logic [ENGINES-1:0][3:0]     engine_active_position;
  logic [ENGINES-1:0][6:0]     engine_written_words;
  logic [ENGINES-1:0]          engine_access;
  logic [ENGINES-1:0][2:0]     engine_ring;
  logic [ENGINES-1:0][3:0]     engine_position;
  logic [ENGINES-1:0][6:0]     engine_word;
  logic [ENGINES-1:0][1:0]     engine_access_frame;
  logic [ENGINES-1:0][10:0]    engine_access_row;

  logic [1:0][3:0][3:0]        map_base;
  logic [RINGS-1:0][3:0][3:0]  ring_base;
  logic [RINGS-1:0]            writer_active;
  logic [RINGS-1:0][3:0]       writer_position;
  logic [RINGS-1:0][6:0]       writer_words;

  logic [ENGINES-1:0]          macro_grant [MACROS];
  logic [ENGINES-1:0]          macro_deliver [MACROS];
  logic [127:0]                macro_data [MACROS];

  // port signals to streams
  assign stream_start = {inv_rd_start, parent_rd_start, win_rd_start, dprev_rd_start,
                         shrunk_wr_start, raw_wr_start};
  assign stream_frame = {inv_rd_frame, parent_rd_frame, win_rd_frame, dprev_rd_frame,
                         shrunk_wr_frame, raw_wr_frame};
  assign stream_row = {inv_rd_row, parent_rd_row, win_rd_row, dprev_rd_row,
                       shrunk_wr_row, raw_wr_row};
  assign stream_step = {inv_rd_pop, parent_rd_pop, win_rd_pop, dprev_rd_pop,
                        shrunk_wr_push, raw_wr_push};
  assign write_last = {shrunk_wr_last, raw_wr_last};
  assign write_value = {shrunk_wr_data, raw_wr_data};

  assign dprev_rd_data = read_value[7:6];
  assign win_rd_data = read_value[16:8];
  assign parent_rd_data = read_value[19:17];
  assign inv_rd_data = read_value[25:20];

  // the frame width, registered here as the read ports sit far from the sequencer
  logic [11:0] width_q;

  always_ff @(posedge clk) begin
    width_q <= frame_bus.width;
  end

  // frame bases, one map for the raw rings and one for the shrunk rings,
  // which have the same row counts within each group
  for (genvar g = 0; g < 2; g++) begin : g_map
    wdn_ring_map #(
      .RING_ROWS (ring_rows(3 * g)),
      .SHIFT     (LEVEL)
    ) u_map (
      .clk          (clk),
      .rst_n        (rst_n),
      .accept       (frame_bus.accept),
      .accept_index (frame_bus.accept_index),
      .height       (frame_bus.height),
      .base         (map_base[g])
    );
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    assign ring_base[r] = map_base[r / 3];
  end

  // the writer of each ring, for reads of the row being written
  for (genvar r = 0; r < RINGS; r++) begin : g_writer
    localparam int E = engine_of(r);
    localparam int L = lane_of(r);

    assign writer_active[r] = engine_active[E] && (engine_lane[E] == 2'(L));
    assign writer_position[r] = engine_active_position[E];
    assign writer_words[r] = engine_written_words[E];
  end

  // stream engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int LANES = engine_lanes(e);
    localparam int R = lane_ring(e, 0);
    localparam logic [2:0][10:0] OFFSETS = lane_offsets(e);
    localparam logic [2:0][2:0] RING_OF_LANE = {3'(lane_ring(e, 2)), 3'(lane_ring(e, 1)), 3'(lane_ring(e, 0))};

    logic [LANES-1:0]        lane_start;
    logic [LANES-1:0][1:0]   lane_frame;
    logic [LANES-1:0][10:0]  lane_row;
    logic [LANES-1:0]        lane_step;
    logic [2:0]              ring_now;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_start[l] = stream_start[engine_stream(e, l)];
      assign lane_frame[l] = stream_frame[engine_stream(e, l)];
      assign lane_row[l] = stream_row[engine_stream(e, l)];
      assign lane_step[l] = stream_step[engine_stream(e, l)];
    end

    logic                    now_writer_active;
    logic [3:0]              now_writer_position;
    logic [6:0]              now_writer_words;

    assign engine_start[e] = |lane_start;
    assign engine_ring[e] = ring_now;

    // the lane and ring selects cover only the lanes and rings that exist
    always_comb begin
      ring_now = RING_OF_LANE[0];
      for (int l = 1; l < LANES; l++) begin
        if (engine_lane[e] == 2'(l)) ring_now = RING_OF_LANE[l];
      end
      now_writer_active = 1'b0;
      now_writer_position = '0;
      now_writer_words = '0;
      for (int r = 0; r < RINGS; r++) begin
        if (ring_now == 3'(r)) begin
          now_writer_active = writer_active[r];
          now_writer_position = writer_position[r];
          now_writer_words = writer_words[r];
        end
      end
    end

    if (write_engine(e)) begin : g_write
      logic [LANES-1:0]        lane_last;
      logic [LANES-1:0][15:0]  lane_value;

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign lane_last[l] = write_last[engine_stream(e, l)];
        assign lane_value[l] = write_value[engine_stream(e, l)];
      end

      wdn_store_write_port #(
        .WIDTH       (ring_width(R)),
        .PER_WORD    (ring_per_word(R)),
        .RING_ROWS   (ring_rows(R)),
        .ROW_WORDS   (ring_row_words(R)),
        .LANES       (LANES),
        .LANE_OFFSET (OFFSETS)
      ) u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_base       (ring_base[R]),
        .start           (lane_start),
        .frame           (lane_frame),
        .row             (lane_row),
        .push            (lane_step),
        .last            (lane_last),
        .data            (lane_value),
        .request         (engine_request[e]),
        .request_address (engine_address[e]),
        .request_data    (engine_write_data[e]),
        .lane            (engine_lane[e]),
        .grant           (engine_grant[e]),
        .active          (engine_active[e]),
        .active_position (engine_active_position[e]),
        .written_words   (engine_written_words[e]),
        .access          (engine_access[e]),
        .access_position (engine_position[e]),
        .access_word     (engine_word[e]),
        .access_frame    (engine_access_frame[e]),
        .access_row      (engine_access_row[e])
      );
      assign engine_ready[e] = 1'b0;
    end else begin : g_read
      logic [LANES-1:0][15:0] lane_data;

      wdn_store_read_port #(
        .WIDTH       (ring_width(R)),
        .PER_WORD    (ring_per_word(R)),
        .RING_ROWS   (ring_rows(R)),
        .ROW_WORDS   (ring_row_words(R)),
        .LANES       (LANES),
        .LANE_OFFSET (OFFSETS),
        .LEVEL       (LEVEL)
      ) u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .frame_width     (width_q),
        .ring_base       (ring_base[R]),
        .start           (lane_start),
        .frame           (lane_frame),
        .row             (lane_row),
        .pop             (lane_step),
        .data            (lane_data),
        .request         (engine_request[e]),
        .request_address (engine_address[e]),
        .fetch_lane      (engine_lane[e]),
        .grant           (engine_grant[e]),
        .deliver         (engine_deliver[e]),
        .deliver_data    (engine_deliver_data[e]),
        .writer_active   (now_writer_active),
        .writer_position (now_writer_position),
        .writer_words    (now_writer_words),
        .ready           (engine_ready[e]),
        .access          (engine_access[e]),
        .access_position (engine_position[e]),
        .access_word     (engine_word[e]),
        .access_frame    (engine_access_frame[e]),
        .access_row      (engine_access_row[e])
      );

      for (genvar l = 0; l < LANES; l++) begin : g_data
        assign read_value[engine_stream(e, l)] = lane_data[l];
      end

      assign engine_write_data[e] = '0;
      assign engine_active[e] = 1'b0;
      assign engine_active_position[e] = '0;
      assign engine_written_words[e] = '0;
    end

    // every ring of an engine has the same format, and its first macro and
    // offset follow the lane
    always_comb begin
      engine_macro[e] = 5'(ring_first_macro(R)) + 5'(engine_address[e][10:8]);
      for (int l = 1; l < LANES; l++) begin
        if (engine_lane[e] == 2'(l)) begin
          engine_macro[e] = 5'(ring_first_macro(lane_ring(e, l))) + 5'(engine_address[e][10:8]);
        end
      end
    end
  end

  // ports that no engine serves
  for (genvar s = 6; s < STREAMS; s++) begin : g_absent
    if (stream_ring(s) < 0) begin : g_tie
      assign read_value[s] = '0;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_view
    if (stream_ring(s) < 0) begin : g_none
      assign stream_request[s] = 1'b0;
      assign stream_grant[s] = 1'b0;
      assign stream_ready[s] = 1'b0;
    end else begin : g_some
      assign stream_request[s] = engine_request[engine_of(s)];
      assign stream_grant[s] = engine_grant[engine_of(s)];
      assign stream_ready[s] = engine_ready[engine_of(s)];
    end
  end

  // macros and their channel logic
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int PORTS = reach_count(m);
    localparam logic [ENGINES-1:0] WRITE = write_mask(m);
    localparam logic [ENGINES-1:0] FAST = fast_mask(m);
    localparam logic [ENGINES-1:0][4:0] LIST = reach_list(m);

    logic [PORTS-1:0]        bank_request;
    logic [PORTS-1:0][7:0]   bank_address;
    logic [PORTS-1:0][127:0] bank_write_data;
    logic [PORTS-1:0]        bank_grant;
    logic [PORTS-1:0]        bank_deliver;
    logic                    ce;
    logic                    we;
    logic [7:0]              addr;
    logic [127:0]            wdata;
    logic [127:0]            rdata;

    for (genvar i = 0; i < PORTS; i++) begin : g_port
      localparam int E = int'(LIST[i]);

      assign bank_request[i] = engine_request[E] && (engine_macro[E] == 5'(m));
      assign bank_address[i] = engine_address[E][7:0];
      assign bank_write_data[i] = engine_write_data[E];
    end

    wdn_store_bank #(
      .PORTS         (PORTS),
      .WRITE         (WRITE[PORTS-1:0]),
      .FAST          (FAST[PORTS-1:0]),
      .READ_REGISTER (READ_REGISTER)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .request      (bank_request),
      .address      (bank_address),
      .write_data   (bank_write_data),
      .grant        (bank_grant),
      .sram_ce      (ce),
      .sram_we      (we),
      .sram_addr    (addr),
      .sram_wdata   (wdata),
      .sram_rdata   (rdata),
      .deliver      (bank_deliver),
      .deliver_data (macro_data[m])
    );

    always_comb begin
      macro_grant[m] = '0;
      macro_deliver[m] = '0;
      for (int i = 0; i < PORTS; i++) begin
        macro_grant[m][int'(LIST[i])] = bank_grant[i];
        macro_deliver[m][int'(LIST[i])] = bank_deliver[i];
      end
    end

    if (LEVEL == 1) begin : g_north
      case (m)
        0: begin : g_n2 wdn_sram u_n2 (.*); end
        1: begin : g_n3 wdn_sram u_n3 (.*); end
        2: begin : g_n4 wdn_sram u_n4 (.*); end
        3: begin : g_n5 wdn_sram u_n5 (.*); end
        4: begin : g_n6 wdn_sram u_n6 (.*); end
        5: begin : g_n7 wdn_sram u_n7 (.*); end
        6: begin : g_n8 wdn_sram u_n8 (.*); end
        7: begin : g_n9 wdn_sram u_n9 (.*); end
        8: begin : g_n10 wdn_sram u_n10 (.*); end
        9: begin : g_n11 wdn_sram u_n11 (.*); end
        10: begin : g_n12 wdn_sram u_n12 (.*); end
        11: begin : g_n13 wdn_sram u_n13 (.*); end
        12: begin : g_n14 wdn_sram u_n14 (.*); end
        13: begin : g_n15 wdn_sram u_n15 (.*); end
        14: begin : g_n16 wdn_sram u_n16 (.*); end
        15: begin : g_n17 wdn_sram u_n17 (.*); end
        16: begin : g_n18 wdn_sram u_n18 (.*); end
        17: begin : g_n19 wdn_sram u_n19 (.*); end
        18: begin : g_n20 wdn_sram u_n20 (.*); end
        19: begin : g_n21 wdn_sram u_n21 (.*); end
        default: begin : g_n22 wdn_sram u_n22 (.*); end
      endcase
    end else if (LEVEL == 2) begin : g_south
      case (m)
        0: begin : g_s0 wdn_sram u_s0 (.*); end
        1: begin : g_s1 wdn_sram u_s1 (.*); end
        2: begin : g_s2 wdn_sram u_s2 (.*); end
        3: begin : g_s3 wdn_sram u_s3 (.*); end
        4: begin : g_s4 wdn_sram u_s4 (.*); end
        default: begin : g_s5 wdn_sram u_s5 (.*); end
      endcase
    end else begin : g_south
      case (m)
        0: begin : g_s7 wdn_sram u_s7 (.*); end
        default: begin : g_s8 wdn_sram u_s8 (.*); end
      endcase
    end
  end

  // grants and read data back to the engines
  always_comb begin
    engine_grant = '0;
    engine_deliver = '0;
    engine_deliver_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int m = 0; m < MACROS; m++) begin
        engine_grant[e] = engine_grant[e] | macro_grant[m][e];
        engine_deliver[e] = engine_deliver[e] | macro_deliver[m][e];
        engine_deliver_data[e] = engine_deliver_data[e] | (macro_data[m] & {128{macro_deliver[m][e]}});
      end
    end
  end

  wdn_store_checker #(
    .STREAMS (ENGINES),
    .RINGS   (RINGS),
    .WRITE   (engine_write_mask())
  ) u_checker (
    .clk          (clk),
    .rst_n        (rst_n),
    .accept       (frame_bus.accept),
    .accept_index (frame_bus.accept_index),
    .start        (engine_start),
    .ready        (engine_ready),
    .access       (engine_access),
    .ring         (engine_ring),
    .position     (engine_position),
    .word         (engine_word),
    .frame        (engine_access_frame),
    .row          (engine_access_row)
  );

endmodule
