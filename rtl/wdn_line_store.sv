module wdn_line_store #(
  parameter int NUM_RD = 1,
  parameter int NUM_WR = 1,
  parameter int NUM_REGIONS = 1,
  parameter logic [NUM_RD-1:0][7:0] RD_BASE = '0,
  parameter logic [NUM_RD-1:0][7:0] RD_STRIDE = '0,
  parameter logic [NUM_RD-1:0]      RD_NARROW = '0,
  parameter logic [NUM_RD-1:0]      RD_PAIR = '0,
  parameter logic [NUM_RD-1:0][2:0] RD_PERIOD = '0,
  parameter logic [NUM_RD-1:0][1:0] RD_REGION = '0,
  parameter logic [NUM_WR-1:0][7:0] WR_BASE = '0,
  parameter logic [NUM_WR-1:0][7:0] WR_STRIDE = '0,
  parameter logic [NUM_WR-1:0]      WR_NARROW = '0,
  parameter logic [NUM_WR-1:0]      WR_PAIR = '0,
  parameter logic [NUM_WR-1:0]      WR_DELAY = '0,
  parameter logic [NUM_WR-1:0][1:0] WR_REGION = '0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NUM_RD-1:0]             rd_start,
  input  logic [NUM_RD-1:0][1:0]        rd_frame,
  input  logic [NUM_RD-1:0][10:0]       rd_row,
  input  logic [NUM_RD-1:0]             rd_pop,
  output logic [NUM_RD-1:0][1:0][15:0]  rd_data,

  input  logic [NUM_WR-1:0]             wr_start,
  input  logic [NUM_WR-1:0][1:0]        wr_frame,
  input  logic [NUM_WR-1:0][10:0]       wr_row,
  input  logic [NUM_WR-1:0]             wr_push,
  input  logic [NUM_WR-1:0]             wr_last,
  input  logic [NUM_WR-1:0][1:0][15:0]  wr_data,

  output logic                          sram_ce,
  output logic                          sram_we,
  output logic [7:0]                    sram_addr,
  output logic [127:0]                  sram_wdata,
  input  logic [127:0]                  sram_rdata
);

  logic [NUM_RD-1:0]            rd_urgent;
  logic [NUM_RD-1:0]            rd_first;
  logic [NUM_RD-1:0]            rd_grant;
  logic [NUM_RD-1:0][7:0]       rd_addr;
  logic [NUM_WR-1:0]            wr_request;
  logic [NUM_WR-1:0]            wr_grant;
  logic [NUM_WR-1:0][7:0]       wr_addr;
  logic [NUM_WR-1:0][127:0]     wr_word;
  logic [NUM_WR-1:0]            write_select_q;

  // read streams
  // each stream holds one word and asks for the next a fixed number of pops
  // ahead, so that it lands in the cycle after the last pop; a consumer that
  // pops every RD_PERIOD cycles leaves that many cycles for the access
  for (genvar i = 0; i < NUM_RD; i++) begin : g_rd
    localparam int WIDTH = RD_NARROW[i] ? 14 : 16;
    localparam int LANES = RD_PAIR[i] ? 2 : 1;
    localparam int STEP = LANES * WIDTH;
    localparam int PER_WORD = RD_PAIR[i] ? 4 : 8;
    localparam int PERIOD = int'(RD_PERIOD[i]);
    localparam int LEAD = (PERIOD == 1) ? PER_WORD - 3 : (PERIOD == 2) ? PER_WORD - 2 : PER_WORD - 1;

    logic [PER_WORD*STEP-1:0] head_q;
    logic                     head_valid_q;
    logic                     stale_q;
    logic [3:0]               index_q;
    logic                     first_q;
    logic                     due_q;
    logic [1:0]               sent_q;
    logic [7:0]               addr_q;
    logic                     arrive;
    logic                     pop_last;
    logic                     ask;

    if (PERIOD != 1 && PERIOD != 2 && PERIOD != 4) begin : g_period_check
      $error("wdn_line_store: read period must be 1, 2 or 4");
    end

    assign arrive = sent_q[1];
    assign pop_last = rd_pop[i] & (index_q == 4'(PER_WORD - 1));
    assign ask = rd_pop[i] & (index_q == 4'(LEAD));

    assign rd_urgent[i] = ask | due_q;
    assign rd_first[i] = first_q;
    assign rd_addr[i] = addr_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_q <= 1'b0;
        due_q <= 1'b0;
        sent_q <= '0;
        head_valid_q <= 1'b0;
        stale_q <= 1'b0;
        index_q <= '0;
      end else if (rd_start[i]) begin
        first_q <= 1'b1;
        due_q <= 1'b0;
        sent_q <= '0;
        head_valid_q <= 1'b0;
        stale_q <= 1'b0;
        index_q <= '0;
      end else begin
        if (arrive & head_valid_q & !pop_last) begin
          stale_q <= 1'b1;
        end
        if (rd_grant[i]) begin
          first_q <= 1'b0;
        end
        due_q <= rd_urgent[i] & !rd_grant[i];
        sent_q <= {sent_q[0], rd_grant[i]};
        if (rd_pop[i]) begin
          index_q <= pop_last ? 4'd0 : index_q + 4'd1;
        end
        if (arrive) begin
          head_valid_q <= 1'b1;
        end else if (pop_last) begin
          head_valid_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        head_q <= sram_rdata[PER_WORD*STEP-1:0];
      end else if (rd_pop[i]) begin
        head_q <= head_q >> STEP;
      end
    end

    always_ff @(posedge clk) begin
      if (rd_start[i]) begin
        addr_q <= RD_BASE[i] + ((RD_STRIDE[i] != 8'd0) & rd_row[i][0] ? RD_STRIDE[i] : 8'd0);
      end else if (rd_grant[i]) begin
        addr_q <= addr_q + 8'd1;
      end
    end

    if (PER_WORD * STEP < 128) begin : g_spare
      logic unused;

      assign unused = ^sram_rdata[127:PER_WORD*STEP];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      if (lane < LANES) begin : g_used
        assign rd_data[i][lane] = 16'($signed(head_q[lane*WIDTH +: WIDTH]));
      end else begin : g_unused
        assign rd_data[i][lane] = '0;
      end
    end

    a_pop_ready : assert property (@(posedge clk) disable iff (!rst_n)
      rd_pop[i] |-> head_valid_q)
      else $error("line store read port %0d popped before its word arrived", i);

    // a word that lands early overwrites values not yet popped
    a_word_used : assert property (@(posedge clk) disable iff (!rst_n)
      rd_pop[i] |-> !stale_q)
      else $error("line store read port %0d got a word before the last one was used", i);
  end

  // write streams
  // a finished word goes to the macro in the cycle of its last push or later,
  // but before the next push; of two writers that push in step, one is delayed
  // by a cycle (WR_DELAY) so that their words never fall due together
  for (genvar j = 0; j < NUM_WR; j++) begin : g_wr
    localparam int WIDTH = WR_NARROW[j] ? 14 : 16;
    localparam int LANES = WR_PAIR[j] ? 2 : 1;
    localparam int STEP = LANES * WIDTH;
    localparam int PER_WORD = WR_PAIR[j] ? 4 : 8;

    logic                       start;
    logic [10:0]                row;
    logic                       push;
    logic                       last;
    logic [1:0][15:0]           data;
    logic [PER_WORD-1:0][STEP-1:0] pack_q;
    logic [PER_WORD-1:0][STEP-1:0] pack_next;
    logic [STEP-1:0]            value;
    logic [3:0]                 index_q;
    logic                       active_q;
    logic                       due_q;
    logic [7:0]                 addr_q;
    logic [7:0]                 word_addr_q;
    logic                       accept;
    logic                       word_end;
    logic                       complete;

    if (WR_DELAY[j]) begin : g_delay
      logic             start_q;
      logic [10:0]      row_q;
      logic             push_q;
      logic             last_q;
      logic [1:0][15:0] data_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          start_q <= 1'b0;
          push_q <= 1'b0;
        end else begin
          start_q <= wr_start[j];
          push_q <= wr_push[j];
        end
      end

      always_ff @(posedge clk) begin
        row_q <= wr_row[j];
        last_q <= wr_last[j];
        data_q <= wr_data[j];
      end

      assign start = start_q;
      assign row = row_q;
      assign push = push_q;
      assign last = last_q;
      assign data = data_q;
    end else begin : g_direct
      assign start = wr_start[j];
      assign row = wr_row[j];
      assign push = wr_push[j];
      assign last = wr_last[j];
      assign data = wr_data[j];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (WIDTH == 16) begin : g_full
        assign value[lane*WIDTH +: WIDTH] = data[lane];
      end else begin : g_narrow
        always_comb begin
          if (data[lane][15:WIDTH-1] == {(17-WIDTH){data[lane][15]}}) begin
            value[lane*WIDTH +: WIDTH] = data[lane][WIDTH-1:0];
          end else begin
            value[lane*WIDTH +: WIDTH] = {data[lane][15], {(WIDTH-1){~data[lane][15]}}};
          end
        end
      end
    end

    logic unused;

    assign unused = ^{data[1], row[10:1]};
    assign accept = push & active_q;
    assign word_end = last | (index_q == 4'(PER_WORD - 1));
    assign complete = accept & word_end;

    always_comb begin
      pack_next = pack_q;
      if (accept) begin
        pack_next[index_q] = value;
      end
    end

    assign wr_request[j] = complete | due_q;
    assign wr_addr[j] = complete ? addr_q : word_addr_q;
    assign wr_word[j] = 128'(pack_q);

    // a start may meet the last push of the previous row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        index_q <= '0;
        due_q <= 1'b0;
      end else begin
        due_q <= wr_request[j] & !wr_grant[j];
        if (accept) begin
          index_q <= word_end ? 4'd0 : index_q + 4'd1;
          if (last) begin
            active_q <= 1'b0;
          end
        end
        if (start) begin
          active_q <= 1'b1;
          index_q <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      pack_q <= pack_next;
      if (complete) begin
        word_addr_q <= addr_q;
      end
      if (start) begin
        addr_q <= WR_BASE[j] + ((WR_STRIDE[j] != 8'd0) & row[0] ? WR_STRIDE[j] : 8'd0);
      end else if (complete) begin
        addr_q <= addr_q + 8'd1;
      end
    end

    a_no_overrun : assert property (@(posedge clk) disable iff (!rst_n)
      due_q |-> !accept)
      else $error("line store write port %0d took a push before its last word was written", j);
  end

  // fixed priority: next words of reads, then writes, then first words
  always_comb begin
    rd_grant = '0;
    wr_grant = '0;
    for (int p = NUM_RD - 1; p >= 0; p--) begin
      if (rd_first[p]) begin
        rd_grant = '0;
        rd_grant[p] = 1'b1;
      end
    end
    for (int p = NUM_WR - 1; p >= 0; p--) begin
      if (wr_request[p]) begin
        rd_grant = '0;
        wr_grant = '0;
        wr_grant[p] = 1'b1;
      end
    end
    for (int p = NUM_RD - 1; p >= 0; p--) begin
      if (rd_urgent[p]) begin
        rd_grant = '0;
        wr_grant = '0;
        rd_grant[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= |{rd_grant, wr_grant};
      sram_we <= |wr_grant;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= '0;
    for (int p = 0; p < NUM_RD; p++) begin
      if (rd_grant[p]) begin
        sram_addr <= rd_addr[p];
      end
    end
    for (int p = 0; p < NUM_WR; p++) begin
      if (wr_grant[p]) begin
        sram_addr <= wr_addr[p];
      end
    end
  end

  // write data comes unregistered from the packing register of the granted
  // stream, which holds the word through the access because no push may meet
  // a waiting word
  always_ff @(posedge clk) begin
    write_select_q <= wr_grant;
  end

  always_comb begin
    sram_wdata = wr_word[0];
    for (int p = 1; p < NUM_WR; p++) begin
      if (write_select_q[p]) begin
        sram_wdata = wr_word[p];
      end
    end
  end

  // ring bookkeeping for the checks below, pruned by synthesis
  logic [NUM_REGIONS-1:0][1:0]       tag_valid_q;
  logic [NUM_REGIONS-1:0][1:0][12:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      for (int p = 0; p < NUM_WR; p++) begin
        if (wr_start[p]) begin
          tag_valid_q[WR_REGION[p]][(WR_STRIDE[p] != 8'd0) & wr_row[p][0]] <= 1'b1;
          tag_q[WR_REGION[p]][(WR_STRIDE[p] != 8'd0) & wr_row[p][0]] <= {wr_frame[p], wr_row[p]};
        end
      end
    end
  end

  for (genvar i = 0; i < NUM_RD; i++) begin : g_check
    logic position;

    assign position = (RD_STRIDE[i] != 8'd0) & rd_row[i][0];

    a_row_found : assert property (@(posedge clk) disable iff (!rst_n)
      rd_start[i] |-> (tag_valid_q[RD_REGION[i]][position]
                       && (tag_q[RD_REGION[i]][position] == {rd_frame[i], rd_row[i]})))
      else $error("line store read port %0d asked for frame %0d row %0d, which is not in the ring",
                  i, rd_frame[i], rd_row[i]);
  end

endmodule
