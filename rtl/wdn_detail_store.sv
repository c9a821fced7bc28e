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

  // streams in this order: raw_wr 0-2, shrunk_wr 3-5, dprev_rd 6-7,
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

  function automatic bit reaches(input int m, input int s);
    int r;
    r = stream_ring(s);
    if (r < 0) return 1'b0;
    return (m >= ring_first_macro(r)) && (m <= ring_last_macro(r));
  endfunction

  function automatic int reach_count(input int m);
    int count;
    count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (reaches(m, s)) count++;
    end
    return count;
  endfunction

  function automatic int reach_stream(input int m, input int index);
    int count;
    count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (reaches(m, s)) begin
        if (count == index) return s;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [STREAMS-1:0][4:0] reach_list(input int m);
    logic [STREAMS-1:0][4:0] list;
    list = '0;
    for (int i = 0; i < reach_count(m); i++) begin
      list[i] = 5'(reach_stream(m, i));
    end
    return list;
  endfunction

  function automatic logic [STREAMS-1:0] write_mask(input int m);
    logic [STREAMS-1:0] mask;
    mask = '0;
    for (int i = 0; i < reach_count(m); i++) begin
      mask[i] = (reach_stream(m, i) < 6);
    end
    return mask;
  endfunction

  // read streams at one coefficient a cycle
  function automatic bit fast_stream(input int s);
    if (s < 6) return 1'b0;
    return (LEVEL == 1) || (s >= 8 && s < 17);
  endfunction

  function automatic logic [STREAMS-1:0] fast_mask(input int m);
    logic [STREAMS-1:0] mask;
    mask = '0;
    for (int i = 0; i < reach_count(m); i++) begin
      mask[i] = fast_stream(reach_stream(m, i));
    end
    return mask;
  endfunction

  function automatic logic [STREAMS-1:0] present_mask();
    logic [STREAMS-1:0] mask;
    for (int s = 0; s < STREAMS; s++) begin
      mask[s] = (stream_ring(s) >= 0);
    end
    return mask;
  endfunction

  function automatic logic [STREAMS-1:0][2:0] ring_table();
    logic [STREAMS-1:0][2:0] table_value;
    for (int s = 0; s < STREAMS; s++) begin
      table_value[s] = 3'((stream_ring(s) < 0) ? 0 : stream_ring(s));
    end
    return table_value;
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

  logic [STREAMS-1:0]          stream_request;
  logic [STREAMS-1:0][10:0]    stream_address;
  logic [STREAMS-1:0][4:0]     stream_macro;
  logic [STREAMS-1:0][127:0]   stream_write_data;
  logic [STREAMS-1:0]          stream_grant;
  logic [STREAMS-1:0]          stream_deliver;
  logic [STREAMS-1:0][127:0]   stream_deliver_data;
  logic [STREAMS-1:0]          stream_ready;
  logic [STREAMS-1:0]          stream_access;
  logic [STREAMS-1:0][3:0]     stream_position;
  logic [STREAMS-1:0][6:0]     stream_word;
  logic [STREAMS-1:0][1:0]     stream_access_frame;
  logic [STREAMS-1:0][10:0]    stream_access_row;

  logic [RINGS-1:0][3:0][3:0]  ring_base;
  logic [RINGS-1:0]            writer_active;
  logic [RINGS-1:0][3:0]       writer_position;
  logic [RINGS-1:0][6:0]       writer_words;

  logic [STREAMS-1:0]          macro_grant [MACROS];
  logic [STREAMS-1:0]          macro_deliver [MACROS];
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

  // frame bases of each ring
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    wdn_ring_map #(
      .RING_ROWS (ring_rows(r)),
      .SHIFT     (LEVEL)
    ) u_map (
      .clk          (clk),
      .rst_n        (rst_n),
      .accept       (frame_bus.accept),
      .accept_index (frame_bus.accept_index),
      .height       (frame_bus.height),
      .base         (ring_base[r])
    );
  end

  // stream ports
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    localparam int R = (stream_ring(s) < 0) ? 0 : stream_ring(s);

    if (stream_ring(s) < 0) begin : g_absent
      assign stream_request[s] = 1'b0;
      assign stream_address[s] = '0;
      assign stream_write_data[s] = '0;
      assign read_value[s] = '0;
      assign stream_ready[s] = 1'b0;
      assign stream_access[s] = 1'b0;
      assign stream_position[s] = '0;
      assign stream_word[s] = '0;
      assign stream_access_frame[s] = '0;
      assign stream_access_row[s] = '0;
    end else if (s < 6) begin : g_write
      wdn_store_write_port #(
        .WIDTH       (ring_width(R)),
        .PER_WORD    (ring_per_word(R)),
        .RING_ROWS   (ring_rows(R)),
        .ROW_WORDS   (ring_row_words(R)),
        .RING_OFFSET (ring_offset(R))
      ) u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_base       (ring_base[R]),
        .start           (stream_start[s]),
        .frame           (stream_frame[s]),
        .row             (stream_row[s]),
        .push            (stream_step[s]),
        .last            (write_last[s]),
        .data            (write_value[s]),
        .request         (stream_request[s]),
        .request_address (stream_address[s]),
        .request_data    (stream_write_data[s]),
        .grant           (stream_grant[s]),
        .active          (writer_active[R]),
        .active_position (writer_position[R]),
        .written_words   (writer_words[R]),
        .access          (stream_access[s]),
        .access_position (stream_position[s]),
        .access_word     (stream_word[s]),
        .access_frame    (stream_access_frame[s]),
        .access_row      (stream_access_row[s])
      );
      assign stream_ready[s] = 1'b0;
    end else begin : g_read
      wdn_store_read_port #(
        .WIDTH       (ring_width(R)),
        .PER_WORD    (ring_per_word(R)),
        .RING_ROWS   (ring_rows(R)),
        .ROW_WORDS   (ring_row_words(R)),
        .RING_OFFSET (ring_offset(R)),
        .LEVEL       (LEVEL)
      ) u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .frame_width     (frame_bus.width),
        .ring_base       (ring_base[R]),
        .start           (stream_start[s]),
        .frame           (stream_frame[s]),
        .row             (stream_row[s]),
        .pop             (stream_step[s]),
        .data            (read_value[s]),
        .request         (stream_request[s]),
        .request_address (stream_address[s]),
        .grant           (stream_grant[s]),
        .deliver         (stream_deliver[s]),
        .deliver_data    (stream_deliver_data[s]),
        .writer_active   (writer_active[R]),
        .writer_position (writer_position[R]),
        .writer_words    (writer_words[R]),
        .ready           (stream_ready[s]),
        .access          (stream_access[s]),
        .access_position (stream_position[s]),
        .access_word     (stream_word[s]),
        .access_frame    (stream_access_frame[s]),
        .access_row      (stream_access_row[s])
      );
      assign stream_write_data[s] = '0;
    end

    assign stream_macro[s] = 5'(ring_first_macro(R)) + 5'(stream_address[s][10:8]);
  end

  // macros and their channel logic
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int PORTS = reach_count(m);
    localparam logic [STREAMS-1:0] WRITE = write_mask(m);
    localparam logic [STREAMS-1:0] FAST = fast_mask(m);
    localparam logic [STREAMS-1:0][4:0] LIST = reach_list(m);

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
      assign bank_request[i] = stream_request[LIST[i]] && (stream_macro[LIST[i]] == 5'(m));
      assign bank_address[i] = stream_address[LIST[i]][7:0];
      assign bank_write_data[i] = stream_write_data[LIST[i]];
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
        macro_grant[m][LIST[i]] = bank_grant[i];
        macro_deliver[m][LIST[i]] = bank_deliver[i];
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

  // grants and read data back to the streams
  always_comb begin
    stream_grant = '0;
    stream_deliver = '0;
    stream_deliver_data = '0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int m = 0; m < MACROS; m++) begin
        stream_grant[s] = stream_grant[s] | macro_grant[m][s];
        stream_deliver[s] = stream_deliver[s] | macro_deliver[m][s];
        stream_deliver_data[s] = stream_deliver_data[s] | (macro_data[m] & {128{macro_deliver[m][s]}});
      end
    end
  end

  wdn_store_checker #(
    .STREAMS (STREAMS),
    .RINGS   (RINGS),
    .PRESENT (present_mask()),
    .WRITE   (STREAMS'(6'h3f)),
    .RING    (ring_table())
  ) u_checker (
    .clk          (clk),
    .rst_n        (rst_n),
    .accept       (frame_bus.accept),
    .accept_index (frame_bus.accept_index),
    .start        (stream_start),
    .ready        (stream_ready),
    .access       (stream_access),
    .position     (stream_position),
    .word         (stream_word),
    .frame        (stream_access_frame),
    .row          (stream_access_row)
  );

endmodule
