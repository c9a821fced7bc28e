module wdn_line_store #(
  parameter int NUM_RD = 1,
  parameter int NUM_WR = 1,
  parameter int NUM_REGIONS = 1,
  parameter logic [NUM_RD-1:0][7:0] RD_BASE = '0,
  parameter logic [NUM_RD-1:0][7:0] RD_STRIDE = '0,
  parameter logic [NUM_RD-1:0]      RD_NARROW = '0,
  parameter logic [NUM_RD-1:0][1:0] RD_REGION = '0,
  parameter logic [NUM_WR-1:0][7:0] WR_BASE = '0,
  parameter logic [NUM_WR-1:0][7:0] WR_STRIDE = '0,
  parameter logic [NUM_WR-1:0]      WR_NARROW = '0,
  parameter logic [NUM_WR-1:0][1:0] WR_REGION = '0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NUM_RD-1:0]        rd_start,
  input  logic [NUM_RD-1:0][1:0]   rd_frame,
  input  logic [NUM_RD-1:0][10:0]  rd_row,
  input  logic [NUM_RD-1:0]        rd_pop,
  output logic [NUM_RD-1:0][15:0]  rd_data,

  input  logic [NUM_WR-1:0]        wr_start,
  input  logic [NUM_WR-1:0][1:0]   wr_frame,
  input  logic [NUM_WR-1:0][10:0]  wr_row,
  input  logic [NUM_WR-1:0]        wr_push,
  input  logic [NUM_WR-1:0]        wr_last,
  input  logic [NUM_WR-1:0][15:0]  wr_data,

  output logic                     sram_ce,
  output logic                     sram_we,
  output logic [7:0]               sram_addr,
  output logic [127:0]             sram_wdata,
  input  logic [127:0]             sram_rdata
);

  localparam int PORTS = NUM_RD + NUM_WR;
  localparam int PORT_BITS = (PORTS > 1) ? $clog2(PORTS) : 1;

  logic [NUM_RD-1:0]            rd_request;
  logic [NUM_WR-1:0]            wr_request;
  logic [PORTS-1:0]             request;
  logic [PORTS-1:0]             grant;
  logic [NUM_RD-1:0][7:0]       rd_addr;
  logic [NUM_WR-1:0][7:0]       wr_addr;
  logic [NUM_WR-1:0][127:0]     wr_word;
  logic [NUM_RD-1:0]            rd_epoch;

  logic [127:0]                 rdata_q;
  logic                         return_valid_b;
  logic                         return_valid_c;
  logic                         return_valid_d;
  logic [PORT_BITS-1:0]         return_port_b;
  logic [PORT_BITS-1:0]         return_port_c;
  logic [PORT_BITS-1:0]         return_port_d;
  logic                         return_epoch_b;
  logic                         return_epoch_c;
  logic                         return_epoch_d;

  // read data is registered at the macro with nothing in front
  always_ff @(posedge clk) begin
    rdata_q <= sram_rdata;
  end

  // read streams
  for (genvar i = 0; i < NUM_RD; i++) begin : g_rd
    localparam int WIDTH = RD_NARROW[i] ? 14 : 16;
    localparam int PER_WORD = RD_NARROW[i] ? 9 : 8;

    logic [127:0] head_q;
    logic [127:0] tail_q;
    logic         head_valid_q;
    logic         tail_valid_q;
    logic [3:0]   index_q;
    logic [1:0]   inflight_q;
    logic         epoch_q;
    logic         active_q;
    logic [7:0]   addr_q;
    logic         arrive;
    logic         pop_last;
    logic [1:0]   held;

    assign arrive = return_valid_d & (return_port_d == PORT_BITS'(i)) & (return_epoch_d == epoch_q);
    assign pop_last = rd_pop[i] & (index_q == 4'(PER_WORD - 1));
    assign held = 2'(head_valid_q) + 2'(tail_valid_q) + inflight_q;

    assign rd_request[i] = active_q & (held < 2'd2);
    assign rd_addr[i] = addr_q;
    assign rd_epoch[i] = epoch_q;
    assign rd_data[i] = 16'($signed(head_q[WIDTH-1:0]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        epoch_q <= 1'b0;
        inflight_q <= '0;
        head_valid_q <= 1'b0;
        tail_valid_q <= 1'b0;
        index_q <= '0;
      end else if (rd_start[i]) begin
        active_q <= 1'b1;
        epoch_q <= ~epoch_q;
        inflight_q <= '0;
        head_valid_q <= 1'b0;
        tail_valid_q <= 1'b0;
        index_q <= '0;
      end else begin
        inflight_q <= inflight_q + 2'(grant[i]) - 2'(arrive);
        if (rd_pop[i]) begin
          index_q <= pop_last ? 4'd0 : index_q + 4'd1;
        end
        if (pop_last) begin
          head_valid_q <= tail_valid_q | arrive;
          tail_valid_q <= tail_valid_q & arrive;
        end else if (arrive) begin
          head_valid_q <= 1'b1;
          tail_valid_q <= head_valid_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop_last) begin
        head_q <= tail_valid_q ? tail_q : rdata_q;
      end else if (rd_pop[i]) begin
        head_q <= head_q >> WIDTH;
      end else if (arrive & !head_valid_q) begin
        head_q <= rdata_q;
      end
      if (arrive & (pop_last ? tail_valid_q : head_valid_q)) begin
        tail_q <= rdata_q;
      end
    end

    always_ff @(posedge clk) begin
      if (rd_start[i]) begin
        addr_q <= RD_BASE[i] + ((RD_STRIDE[i] != 8'd0) & rd_row[i][0] ? RD_STRIDE[i] : 8'd0);
      end else if (grant[i]) begin
        addr_q <= addr_q + 8'd1;
      end
    end

    a_pop_ready : assert property (@(posedge clk) disable iff (!rst_n)
      rd_pop[i] |-> head_valid_q)
      else $error("line store read port %0d popped before its word arrived", i);
  end

  // write streams
  for (genvar j = 0; j < NUM_WR; j++) begin : g_wr
    localparam int WIDTH = WR_NARROW[j] ? 14 : 16;
    localparam int PER_WORD = WR_NARROW[j] ? 9 : 8;

    logic [PER_WORD-1:0][WIDTH-1:0] pack_q;
    logic [3:0]   index_q;
    logic         active_q;
    logic         flush_q;
    logic [127:0] word_q;
    logic         word_valid_q;
    logic [7:0]   addr_q;
    logic [7:0]   flush_addr_q;
    logic [7:0]   word_addr_q;
    logic         accept;
    logic         word_end;
    logic [WIDTH-1:0] value;

    assign accept = wr_push[j] & active_q;
    assign word_end = wr_last[j] | (index_q == 4'(PER_WORD - 1));
    assign wr_request[j] = word_valid_q;
    assign wr_addr[j] = word_addr_q;
    assign wr_word[j] = word_q;

    if (WIDTH == 16) begin : g_full
      assign value = wr_data[j];
    end else begin : g_narrow
      always_comb begin
        if (wr_data[j][15:WIDTH-1] == {(17-WIDTH){wr_data[j][15]}}) begin
          value = wr_data[j][WIDTH-1:0];
        end else begin
          value = {wr_data[j][15], {(WIDTH-1){~wr_data[j][15]}}};
        end
      end
    end

    // a start may meet the last push of the previous row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        index_q <= '0;
        flush_q <= 1'b0;
      end else begin
        flush_q <= accept & word_end;
        if (accept) begin
          index_q <= word_end ? 4'd0 : index_q + 4'd1;
          if (wr_last[j]) begin
            active_q <= 1'b0;
          end
        end
        if (wr_start[j]) begin
          active_q <= 1'b1;
          index_q <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        pack_q[index_q] <= value;
      end
      if (accept & word_end) begin
        flush_addr_q <= addr_q;
      end
      if (wr_start[j]) begin
        addr_q <= WR_BASE[j] + ((WR_STRIDE[j] != 8'd0) & wr_row[j][0] ? WR_STRIDE[j] : 8'd0);
      end else if (accept & word_end) begin
        addr_q <= addr_q + 8'd1;
      end
    end

    // finished word waits for its turn at the macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid_q <= 1'b0;
      end else if (flush_q) begin
        word_valid_q <= 1'b1;
      end else if (grant[NUM_RD + j]) begin
        word_valid_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (flush_q) begin
        word_q <= 128'(pack_q);
        word_addr_q <= flush_addr_q;
      end
    end

    a_no_overrun : assert property (@(posedge clk) disable iff (!rst_n)
      flush_q |-> (!word_valid_q | grant[NUM_RD + j]))
      else $error("line store write port %0d finished a word before the last one was written", j);
  end

  // fixed priority, reads first
  // Every stream asks for at most one word in eight cycles, so the lowest
  // read waits for at most the other reads and a write for all of them.
  assign request = {wr_request, rd_request};

  always_comb begin
    grant = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (request[p]) begin
        grant = '0;
        grant[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      return_valid_b <= 1'b0;
      return_valid_c <= 1'b0;
      return_valid_d <= 1'b0;
    end else begin
      sram_ce <= |request;
      sram_we <= |grant[PORTS-1:NUM_RD];
      return_valid_b <= |grant[NUM_RD-1:0];
      return_valid_c <= return_valid_b;
      return_valid_d <= return_valid_c;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= '0;
    sram_wdata <= '0;
    return_port_b <= '0;
    return_epoch_b <= 1'b0;
    for (int p = 0; p < NUM_RD; p++) begin
      if (grant[p]) begin
        sram_addr <= rd_addr[p];
        return_port_b <= PORT_BITS'(p);
        return_epoch_b <= rd_epoch[p];
      end
    end
    for (int p = 0; p < NUM_WR; p++) begin
      if (grant[NUM_RD + p]) begin
        sram_addr <= wr_addr[p];
        sram_wdata <= wr_word[p];
      end
    end
    return_port_c <= return_port_b;
    return_port_d <= return_port_c;
    return_epoch_c <= return_epoch_b;
    return_epoch_d <= return_epoch_c;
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
