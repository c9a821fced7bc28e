module wdn_lift_lines (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            n01_rd_start,
  input  logic [3:0][1:0]       n01_rd_frame,
  input  logic [3:0][10:0]      n01_rd_row,
  input  logic [3:0]            n01_rd_pop,
  output logic [3:0][15:0]      n01_rd_data,
  input  logic [1:0]            n01_wr_start,
  input  logic [1:0][1:0]       n01_wr_frame,
  input  logic [1:0][10:0]      n01_wr_row,
  input  logic [1:0]            n01_wr_push,
  input  logic [1:0]            n01_wr_last,
  input  logic [1:0][15:0]      n01_wr_data,

  input  logic [3:0]            n23_rd_start,
  input  logic [3:0][1:0]       n23_rd_frame,
  input  logic [3:0][10:0]      n23_rd_row,
  input  logic [3:0]            n23_rd_pop,
  output logic [3:0][15:0]      n23_rd_data,
  input  logic [1:0]            n23_wr_start,
  input  logic [1:0][1:0]       n23_wr_frame,
  input  logic [1:0][10:0]      n23_wr_row,
  input  logic [1:0]            n23_wr_push,
  input  logic [1:0]            n23_wr_last,
  input  logic [1:0][15:0]      n23_wr_data,

  input  logic [3:0]            s6_fwd_rd_start,
  input  logic [3:0][1:0]       s6_fwd_rd_frame,
  input  logic [3:0][10:0]      s6_fwd_rd_row,
  input  logic [3:0]            s6_fwd_rd_pop,
  output logic [3:0][15:0]      s6_fwd_rd_data,
  input  logic [1:0]            s6_fwd_wr_start,
  input  logic [1:0][1:0]       s6_fwd_wr_frame,
  input  logic [1:0][10:0]      s6_fwd_wr_row,
  input  logic [1:0]            s6_fwd_wr_push,
  input  logic [1:0]            s6_fwd_wr_last,
  input  logic [1:0][15:0]      s6_fwd_wr_data,

  input  logic                  ll3_ring_rd_start,
  input  logic [1:0]            ll3_ring_rd_frame,
  input  logic [10:0]           ll3_ring_rd_row,
  input  logic                  ll3_ring_rd_pop,
  output logic [15:0]           ll3_ring_rd_data,
  input  logic                  ll3_ring_wr_start,
  input  logic [1:0]            ll3_ring_wr_frame,
  input  logic [10:0]           ll3_ring_wr_row,
  input  logic                  ll3_ring_wr_push,
  input  logic                  ll3_ring_wr_last,
  input  logic [15:0]           ll3_ring_wr_data,

  input  logic [1:0]            state3_rd_start,
  input  logic [1:0][1:0]       state3_rd_frame,
  input  logic [1:0][10:0]      state3_rd_row,
  input  logic [1:0]            state3_rd_pop,
  output logic [1:0][15:0]      state3_rd_data,
  input  logic [1:0]            state3_wr_start,
  input  logic [1:0][1:0]       state3_wr_frame,
  input  logic [1:0][10:0]      state3_wr_row,
  input  logic [1:0]            state3_wr_push,
  input  logic [1:0]            state3_wr_last,
  input  logic [1:0][15:0]      state3_wr_data,

  input  logic                  ll2_ring_rd_start,
  input  logic [1:0]            ll2_ring_rd_frame,
  input  logic [10:0]           ll2_ring_rd_row,
  input  logic                  ll2_ring_rd_pop,
  output logic [15:0]           ll2_ring_rd_data,
  input  logic [1:0]            ll2_ring_wr_start,
  input  logic [1:0][1:0]       ll2_ring_wr_frame,
  input  logic [1:0][10:0]      ll2_ring_wr_row,
  input  logic [1:0]            ll2_ring_wr_push,
  input  logic [1:0]            ll2_ring_wr_last,
  input  logic [1:0][15:0]      ll2_ring_wr_data,

  input  logic [1:0]            state2_rd_start,
  input  logic [1:0][1:0]       state2_rd_frame,
  input  logic [1:0][10:0]      state2_rd_row,
  input  logic [1:0]            state2_rd_pop,
  output logic [1:0][15:0]      state2_rd_data,
  input  logic [1:0]            state2_wr_start,
  input  logic [1:0][1:0]       state2_wr_frame,
  input  logic [1:0][10:0]      state2_wr_row,
  input  logic [1:0]            state2_wr_push,
  input  logic [1:0]            state2_wr_last,
  input  logic [1:0][15:0]      state2_wr_data,

  input  logic                  ll1_ring_rd_start,
  input  logic [1:0]            ll1_ring_rd_frame,
  input  logic [10:0]           ll1_ring_rd_row,
  input  logic                  ll1_ring_rd_pop,
  output logic [15:0]           ll1_ring_rd_data,
  input  logic [1:0]            ll1_ring_wr_start,
  input  logic [1:0][1:0]       ll1_ring_wr_frame,
  input  logic [1:0][10:0]      ll1_ring_wr_row,
  input  logic [1:0]            ll1_ring_wr_push,
  input  logic [1:0]            ll1_ring_wr_last,
  input  logic [1:0][15:0]      ll1_ring_wr_data,

  input  logic [3:0]            state1_rd_start,
  input  logic [3:0][1:0]       state1_rd_frame,
  input  logic [3:0][10:0]      state1_rd_row,
  input  logic [3:0]            state1_rd_pop,
  output logic [3:0][15:0]      state1_rd_data,
  input  logic [1:0]            state1_wr_start,
  input  logic [1:0][1:0]       state1_wr_frame,
  input  logic [1:0][10:0]      state1_wr_row,
  input  logic [1:0]            state1_wr_push,
  input  logic [1:0]            state1_wr_last,
  input  logic [1:0][15:0]      state1_wr_data
);

  // lanes 0 and 1 of a pair carry the L and H halves of one row
  // An unknown reset in the first cycles counts as asserted, and a row number
  // is compared only with its start, because the row registers are not reset.
  for (genvar k = 0; k < 2; k++) begin : g_pair_check
    a_n01 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ({n01_rd_start[2 * k], n01_rd_pop[2 * k]} == {n01_rd_start[2 * k + 1], n01_rd_pop[2 * k + 1]})
      && (!n01_rd_start[2 * k] || (n01_rd_row[2 * k] == n01_rd_row[2 * k + 1])))
      else $error("level-one row read lanes %0d and %0d are out of step", 2 * k, 2 * k + 1);

    a_n23 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ({n23_rd_start[2 * k], n23_rd_pop[2 * k]} == {n23_rd_start[2 * k + 1], n23_rd_pop[2 * k + 1]})
      && (!n23_rd_start[2 * k] || (n23_rd_row[2 * k] == n23_rd_row[2 * k + 1])))
      else $error("level-two row read lanes %0d and %0d are out of step", 2 * k, 2 * k + 1);

    a_s6 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ({s6_fwd_rd_start[2 * k], s6_fwd_rd_pop[2 * k]} == {s6_fwd_rd_start[2 * k + 1], s6_fwd_rd_pop[2 * k + 1]})
      && (!s6_fwd_rd_start[2 * k] || (s6_fwd_rd_row[2 * k] == s6_fwd_rd_row[2 * k + 1])))
      else $error("level-three row read lanes %0d and %0d are out of step", 2 * k, 2 * k + 1);

    a_state1 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ({state1_rd_start[2 * k], state1_rd_pop[2 * k]} == {state1_rd_start[2 * k + 1], state1_rd_pop[2 * k + 1]})
      && (!state1_rd_start[2 * k] || (state1_rd_row[2 * k] == state1_rd_row[2 * k + 1])))
      else $error("level-one state read lanes %0d and %0d are out of step", 2 * k, 2 * k + 1);
  end

  a_state2 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ({state2_rd_start[0], state2_rd_pop[0]} == {state2_rd_start[1], state2_rd_pop[1]})
    && (!state2_rd_start[0] || (state2_rd_row[0] == state2_rd_row[1])))
    else $error("level-two state read lanes are out of step");

  a_state3 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ({state3_rd_start[0], state3_rd_pop[0]} == {state3_rd_start[1], state3_rd_pop[1]})
    && (!state3_rd_start[0] || (state3_rd_row[0] == state3_rd_row[1])))
    else $error("level-three state read lanes are out of step");

  a_writes : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ({n01_wr_start[0], n01_wr_push[0], n01_wr_last[0]} == {n01_wr_start[1], n01_wr_push[1], n01_wr_last[1]})
    && ({n23_wr_start[0], n23_wr_push[0], n23_wr_last[0]} == {n23_wr_start[1], n23_wr_push[1], n23_wr_last[1]})
    && ({s6_fwd_wr_start[0], s6_fwd_wr_push[0], s6_fwd_wr_last[0]}
        == {s6_fwd_wr_start[1], s6_fwd_wr_push[1], s6_fwd_wr_last[1]})
    && ({state1_wr_start[0], state1_wr_push[0], state1_wr_last[0]}
        == {state1_wr_start[1], state1_wr_push[1], state1_wr_last[1]})
    && ({state2_wr_start[0], state2_wr_push[0], state2_wr_last[0]}
        == {state2_wr_start[1], state2_wr_push[1], state2_wr_last[1]})
    && ({state3_wr_start[0], state3_wr_push[0], state3_wr_last[0]}
        == {state3_wr_start[1], state3_wr_push[1], state3_wr_last[1]}))
    else $error("paired row write lanes are out of step");

  // the second lane of a pair only carries its data
  logic [1:0][15:0] ll1_ring_rd_pair;
  logic [1:0][15:0] ll2_ring_rd_pair;
  logic [1:0][15:0] ll3_ring_rd_pair;
  logic             unused;

  assign unused = ^{n01_rd_frame[1], n01_rd_frame[3], n01_wr_frame[1], n01_wr_row[1],
                    n23_rd_frame[1], n23_rd_frame[3], n23_wr_frame[1], n23_wr_row[1],
                    s6_fwd_rd_frame[1], s6_fwd_rd_frame[3], s6_fwd_wr_frame[1], s6_fwd_wr_row[1],
                    state1_rd_frame[1], state1_rd_frame[3], state1_wr_frame[1], state1_wr_row[1],
                    state2_rd_frame[1], state2_wr_frame[1], state2_wr_row[1],
                    state3_rd_frame[1], state3_wr_frame[1], state3_wr_row[1],
                    ll1_ring_rd_pair[1], ll2_ring_rd_pair[1], ll3_ring_rd_pair[1]};

  // N0 even and N1 odd level-one rows
  for (genvar m = 0; m < 2; m++) begin : g_rows1
    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_addr;
    logic [127:0] sram_wdata;
    logic [127:0] sram_rdata;
    logic         write_start;

    assign write_start = n01_wr_start[0] & (n01_wr_row[0][0] == 1'(m));

    wdn_line_store #(
      .RD_PAIR   (1'b1),
      .RD_PERIOD (3'd1),
      .WR_PAIR   (1'b1)
    ) u_store (
      .clk        (clk),
      .rst_n      (rst_n),
      .rd_start   (n01_rd_start[2 * m]),
      .rd_frame   (n01_rd_frame[2 * m]),
      .rd_row     (n01_rd_row[2 * m]),
      .rd_pop     (n01_rd_pop[2 * m]),
      .rd_data    (n01_rd_data[2 * m +: 2]),
      .wr_start   (write_start),
      .wr_frame   (n01_wr_frame[0]),
      .wr_row     (n01_wr_row[0]),
      .wr_push    (n01_wr_push[0]),
      .wr_last    (n01_wr_last[0]),
      .wr_data    (n01_wr_data),
      .sram_ce    (sram_ce),
      .sram_we    (sram_we),
      .sram_addr  (sram_addr),
      .sram_wdata (sram_wdata),
      .sram_rdata (sram_rdata)
    );

    if (m == 0) begin : g_even
      wdn_sram u_n0 (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
      );
    end else begin : g_odd
      wdn_sram u_n1 (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
      );
    end
  end

  // N23: level-two rows, even at 0 and odd at 128
  logic         n23_ce;
  logic         n23_we;
  logic [7:0]   n23_addr;
  logic [127:0] n23_wdata;
  logic [127:0] n23_rdata;

  wdn_line_store #(
    .NUM_RD    (2),
    .RD_STRIDE ({2{8'd128}}),
    .RD_PAIR   (2'b11),
    .RD_PERIOD ({2{3'd2}}),
    .WR_STRIDE (8'd128),
    .WR_PAIR   (1'b1)
  ) u_store_n23 (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_start   ({n23_rd_start[2], n23_rd_start[0]}),
    .rd_frame   ({n23_rd_frame[2], n23_rd_frame[0]}),
    .rd_row     ({n23_rd_row[2], n23_rd_row[0]}),
    .rd_pop     ({n23_rd_pop[2], n23_rd_pop[0]}),
    .rd_data    (n23_rd_data),
    .wr_start   (n23_wr_start[0]),
    .wr_frame   (n23_wr_frame[0]),
    .wr_row     (n23_wr_row[0]),
    .wr_push    (n23_wr_push[0]),
    .wr_last    (n23_wr_last[0]),
    .wr_data    (n23_wr_data),
    .sram_ce    (n23_ce),
    .sram_we    (n23_we),
    .sram_addr  (n23_addr),
    .sram_wdata (n23_wdata),
    .sram_rdata (n23_rdata)
  );

  wdn_sram u_n23 (
    .clk   (clk),
    .ce    (n23_ce),
    .we    (n23_we),
    .addr  (n23_addr),
    .wdata (n23_wdata),
    .rdata (n23_rdata)
  );

  // S6: level-3 rows 0-127, LL3 ring 128-191, level-3 inverse state 192-255
  logic         s6_ce;
  logic         s6_we;
  logic [7:0]   s6_addr;
  logic [127:0] s6_wdata;
  logic [127:0] s6_rdata;

  wdn_line_store #(
    .NUM_RD      (4),
    .NUM_WR      (3),
    .NUM_REGIONS (3),
    .RD_BASE     ({8'd192, 8'd128, 8'd0, 8'd0}),
    .RD_STRIDE   ({8'd0, 8'd32, 8'd64, 8'd64}),
    .RD_NARROW   (4'b1000),
    .RD_PAIR     (4'b1011),
    .RD_PERIOD   ({4{3'd4}}),
    .RD_REGION   ({2'd2, 2'd1, 2'd0, 2'd0}),
    .WR_BASE     ({8'd192, 8'd128, 8'd0}),
    .WR_STRIDE   ({8'd0, 8'd32, 8'd64}),
    .WR_NARROW   (3'b100),
    .WR_PAIR     (3'b101),
    .WR_REGION   ({2'd2, 2'd1, 2'd0})
  ) u_store_s6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_start   ({state3_rd_start[0], ll3_ring_rd_start, s6_fwd_rd_start[2], s6_fwd_rd_start[0]}),
    .rd_frame   ({state3_rd_frame[0], ll3_ring_rd_frame, s6_fwd_rd_frame[2], s6_fwd_rd_frame[0]}),
    .rd_row     ({state3_rd_row[0], ll3_ring_rd_row, s6_fwd_rd_row[2], s6_fwd_rd_row[0]}),
    .rd_pop     ({state3_rd_pop[0], ll3_ring_rd_pop, s6_fwd_rd_pop[2], s6_fwd_rd_pop[0]}),
    .rd_data    ({state3_rd_data, ll3_ring_rd_pair, s6_fwd_rd_data}),
    .wr_start   ({state3_wr_start[0], ll3_ring_wr_start, s6_fwd_wr_start[0]}),
    .wr_frame   ({state3_wr_frame[0], ll3_ring_wr_frame, s6_fwd_wr_frame[0]}),
    .wr_row     ({state3_wr_row[0], ll3_ring_wr_row, s6_fwd_wr_row[0]}),
    .wr_push    ({state3_wr_push[0], ll3_ring_wr_push, s6_fwd_wr_push[0]}),
    .wr_last    ({state3_wr_last[0], ll3_ring_wr_last, s6_fwd_wr_last[0]}),
    .wr_data    ({state3_wr_data, 16'd0, ll3_ring_wr_data, s6_fwd_wr_data}),
    .sram_ce    (s6_ce),
    .sram_we    (s6_we),
    .sram_addr  (s6_addr),
    .sram_wdata (s6_wdata),
    .sram_rdata (s6_rdata)
  );

  assign ll3_ring_rd_data = ll3_ring_rd_pair[0];

  wdn_sram u_s6 (
    .clk   (clk),
    .ce    (s6_ce),
    .we    (s6_we),
    .addr  (s6_addr),
    .wdata (s6_wdata),
    .rdata (s6_rdata)
  );

  // S11: level-2 inverse state 0-127, rebuilt LL2 ring 128-255
  logic         s11_ce;
  logic         s11_we;
  logic [7:0]   s11_addr;
  logic [127:0] s11_wdata;
  logic [127:0] s11_rdata;

  wdn_line_store #(
    .NUM_RD      (2),
    .NUM_WR      (3),
    .NUM_REGIONS (2),
    .RD_BASE     ({8'd0, 8'd128}),
    .RD_STRIDE   ({8'd0, 8'd64}),
    .RD_NARROW   (2'b11),
    .RD_PAIR     (2'b10),
    .RD_PERIOD   ({2{3'd2}}),
    .RD_REGION   ({2'd1, 2'd0}),
    .WR_BASE     ({8'd0, 8'd128, 8'd128}),
    .WR_STRIDE   ({8'd0, 8'd64, 8'd64}),
    .WR_NARROW   (3'b111),
    .WR_PAIR     (3'b100),
    .WR_DELAY    (3'b010),
    .WR_REGION   ({2'd1, 2'd0, 2'd0})
  ) u_store_s11 (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_start   ({state2_rd_start[0], ll2_ring_rd_start}),
    .rd_frame   ({state2_rd_frame[0], ll2_ring_rd_frame}),
    .rd_row     ({state2_rd_row[0], ll2_ring_rd_row}),
    .rd_pop     ({state2_rd_pop[0], ll2_ring_rd_pop}),
    .rd_data    ({state2_rd_data, ll2_ring_rd_pair}),
    .wr_start   ({state2_wr_start[0], ll2_ring_wr_start}),
    .wr_frame   ({state2_wr_frame[0], ll2_ring_wr_frame}),
    .wr_row     ({state2_wr_row[0], ll2_ring_wr_row}),
    .wr_push    ({state2_wr_push[0], ll2_ring_wr_push}),
    .wr_last    ({state2_wr_last[0], ll2_ring_wr_last}),
    .wr_data    ({state2_wr_data, 16'd0, ll2_ring_wr_data[1], 16'd0, ll2_ring_wr_data[0]}),
    .sram_ce    (s11_ce),
    .sram_we    (s11_we),
    .sram_addr  (s11_addr),
    .sram_wdata (s11_wdata),
    .sram_rdata (s11_rdata)
  );

  assign ll2_ring_rd_data = ll2_ring_rd_pair[0];

  wdn_sram u_s11 (
    .clk   (clk),
    .ce    (s11_ce),
    .we    (s11_we),
    .addr  (s11_addr),
    .wdata (s11_wdata),
    .rdata (s11_rdata)
  );

  // S10: rebuilt LL1 ring 0-255
  logic         s10_ce;
  logic         s10_we;
  logic [7:0]   s10_addr;
  logic [127:0] s10_wdata;
  logic [127:0] s10_rdata;

  wdn_line_store #(
    .NUM_WR    (2),
    .RD_STRIDE (8'd128),
    .RD_NARROW (1'b1),
    .RD_PERIOD (3'd1),
    .WR_STRIDE ({2{8'd128}}),
    .WR_NARROW (2'b11),
    .WR_DELAY  (2'b10)
  ) u_store_s10 (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_start   (ll1_ring_rd_start),
    .rd_frame   (ll1_ring_rd_frame),
    .rd_row     (ll1_ring_rd_row),
    .rd_pop     (ll1_ring_rd_pop),
    .rd_data    (ll1_ring_rd_pair),
    .wr_start   (ll1_ring_wr_start),
    .wr_frame   (ll1_ring_wr_frame),
    .wr_row     (ll1_ring_wr_row),
    .wr_push    (ll1_ring_wr_push),
    .wr_last    (ll1_ring_wr_last),
    .wr_data    ({16'd0, ll1_ring_wr_data[1], 16'd0, ll1_ring_wr_data[0]}),
    .sram_ce    (s10_ce),
    .sram_we    (s10_we),
    .sram_addr  (s10_addr),
    .sram_wdata (s10_wdata),
    .sram_rdata (s10_rdata)
  );

  assign ll1_ring_rd_data = ll1_ring_rd_pair[0];

  wdn_sram u_s10 (
    .clk   (clk),
    .ce    (s10_ce),
    .we    (s10_we),
    .addr  (s10_addr),
    .wdata (s10_wdata),
    .rdata (s10_rdata)
  );

  // S9: level-1 inverse state 0-255, read on two port pairs by slot parity
  logic         s9_ce;
  logic         s9_we;
  logic [7:0]   s9_addr;
  logic [127:0] s9_wdata;
  logic [127:0] s9_rdata;

  wdn_line_store #(
    .NUM_RD    (2),
    .RD_NARROW (2'b11),
    .RD_PAIR   (2'b11),
    .RD_PERIOD ({2{3'd1}}),
    .WR_NARROW (1'b1),
    .WR_PAIR   (1'b1)
  ) u_store_s9 (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_start   ({state1_rd_start[2], state1_rd_start[0]}),
    .rd_frame   ({state1_rd_frame[2], state1_rd_frame[0]}),
    .rd_row     ({state1_rd_row[2], state1_rd_row[0]}),
    .rd_pop     ({state1_rd_pop[2], state1_rd_pop[0]}),
    .rd_data    (state1_rd_data),
    .wr_start   (state1_wr_start[0]),
    .wr_frame   (state1_wr_frame[0]),
    .wr_row     (state1_wr_row[0]),
    .wr_push    (state1_wr_push[0]),
    .wr_last    (state1_wr_last[0]),
    .wr_data    (state1_wr_data),
    .sram_ce    (s9_ce),
    .sram_we    (s9_we),
    .sram_addr  (s9_addr),
    .sram_wdata (s9_wdata),
    .sram_rdata (s9_rdata)
  );

  wdn_sram u_s9 (
    .clk   (clk),
    .ce    (s9_ce),
    .we    (s9_we),
    .addr  (s9_addr),
    .wdata (s9_wdata),
    .rdata (s9_rdata)
  );

endmodule
