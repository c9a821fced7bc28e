module tb_detail_store;
  timeunit 1ns;
  timeprecision 1ps;

  import wdn_pkg::*;

  parameter int LEVEL = 1;

  localparam int STREAMS = 26;
  localparam int MAX_COLUMNS = 1024;
  localparam int LATE_LAST = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.357 clk = ~clk;

  frame_bus_t frame_bus;

  logic [2:0]             raw_wr_start;
  logic [2:0][1:0]        raw_wr_frame;
  logic [2:0][10:0]       raw_wr_row;
  logic [2:0]             raw_wr_push;
  logic [2:0]             raw_wr_last;
  logic [2:0][15:0]       raw_wr_data;
  logic [1:0]             dprev_rd_start;
  logic [1:0][1:0]        dprev_rd_frame;
  logic [1:0][10:0]       dprev_rd_row;
  logic [1:0]             dprev_rd_pop;
  logic [1:0][15:0]       dprev_rd_data;
  logic [2:0][2:0]        win_rd_start;
  logic [2:0][2:0][1:0]   win_rd_frame;
  logic [2:0][2:0][10:0]  win_rd_row;
  logic [2:0][2:0]        win_rd_pop;
  logic [2:0][2:0][15:0]  win_rd_data;
  logic [2:0]             parent_rd_start;
  logic [2:0][1:0]        parent_rd_frame;
  logic [2:0][10:0]       parent_rd_row;
  logic [2:0]             parent_rd_pop;
  logic [2:0][15:0]       parent_rd_data;
  logic [2:0]             shrunk_wr_start;
  logic [2:0][1:0]        shrunk_wr_frame;
  logic [2:0][10:0]       shrunk_wr_row;
  logic [2:0]             shrunk_wr_push;
  logic [2:0]             shrunk_wr_last;
  logic [2:0][15:0]       shrunk_wr_data;
  logic [2:0][1:0]        inv_rd_start;
  logic [2:0][1:0][1:0]   inv_rd_frame;
  logic [2:0][1:0][10:0]  inv_rd_row;
  logic [2:0][1:0]        inv_rd_pop;
  logic [2:0][1:0][15:0]  inv_rd_data;

  wdn_detail_store #(
    .LEVEL (LEVEL)
  ) dut (
    .*
  );

  // stream table, in the store's order
  logic [STREAMS-1:0]        start;
  logic [STREAMS-1:0][1:0]   frame;
  logic [STREAMS-1:0][10:0]  row;
  logic [STREAMS-1:0]        step;
  logic [5:0]                last;
  logic [5:0][15:0]          write_value;
  logic [STREAMS-1:0][15:0]  read_value;

  assign {inv_rd_start, parent_rd_start, win_rd_start, dprev_rd_start, shrunk_wr_start, raw_wr_start} = start;
  assign {inv_rd_frame, parent_rd_frame, win_rd_frame, dprev_rd_frame, shrunk_wr_frame, raw_wr_frame} = frame;
  assign {inv_rd_row, parent_rd_row, win_rd_row, dprev_rd_row, shrunk_wr_row, raw_wr_row} = row;
  assign {inv_rd_pop, parent_rd_pop, win_rd_pop, dprev_rd_pop, shrunk_wr_push, raw_wr_push} = step;
  assign {shrunk_wr_last, raw_wr_last} = last;
  assign {shrunk_wr_data, raw_wr_data} = write_value;
  assign read_value = {inv_rd_data, parent_rd_data, win_rd_data, dprev_rd_data, 96'd0};

  function automatic int stream_ring(input int s);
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

  function automatic int ring_width(input int r);
    if (LEVEL == 1) return (r < 3) ? 14 : 11;
    if (LEVEL == 2) return (r < 3) ? 16 : 11;
    return 16;
  endfunction

  // cycles a coefficient at the port's rate
  function automatic int stream_period(input int s);
    if (LEVEL == 1) return 1;
    if (s < 3) return (LEVEL == 2) ? 2 : 4;
    if (s < 6) return 1;
    if (s < 8) return (LEVEL == 2) ? 2 : 4;
    if (s < 17) return 1;
    if (s < 20) return 2;
    return (LEVEL == 2) ? 2 : 4;
  endfunction

  function automatic logic [15:0] stored(input logic [15:0] value, input int width);
    int largest;
    int number;
    largest = (1 << (width - 1)) - 1;
    number = int'($signed(value));
    if (number > largest) number = largest;
    if (number < -largest - 1) number = -largest - 1;
    return 16'(number);
  endfunction

  // run settings
  int width_setting;
  int height_setting;
  int rounds;
  int seed;
  bit overwrite_case;
  bit trail_case;
  int columns;
  int rows_per_frame;

  // reference rows: ring, frame tag, row
  logic [15:0] reference [6][4][256][MAX_COLUMNS];

  // jobs
  int          job_start [STREAMS];
  int          job_period [STREAMS];
  bit          job_gaps [STREAMS];
  int          job_after [STREAMS];
  bit          job_chained [STREAMS];
  bit          job_late_last [STREAMS];
  bit          started [STREAMS];
  int          job_frame [STREAMS];
  int          job_row [STREAMS];
  logic [15:0] job_values [STREAMS][MAX_COLUMNS];

  int          column [STREAMS];
  int          wait_left [STREAMS];
  bit          running [STREAMS];
  bit          step_q [STREAMS];

  int          cycle;
  int          errors;
  int          checked;
  int          rows_written;
  int          rows_read;
  int          ready_start [STREAMS];
  int          ready_worst;
  int          wait_run [STREAMS];
  int          wait_worst;
  int          write_wait_worst;
  int          slow_wait_worst;

  // stream drivers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    start <= '0;
    step <= '0;
    last <= '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_ring(s) < 0) continue;

      if (s >= 6 && step_q[s]) begin
        if (read_value[s] !== job_values[s][column[s]]) begin
          errors++;
          if (errors < 20) begin
            $error("stream %0d frame %0d row %0d column %0d: read %h, expected %h",
                   s, job_frame[s], job_row[s], column[s], read_value[s], job_values[s][column[s]]);
          end
        end
        checked++;
        column[s]++;
        if (column[s] == columns) begin
          running[s] = 1'b0;
          rows_read++;
        end
      end
      step_q[s] = 1'b0;

      if (job_start[s] == cycle
          || (job_chained[s] && started[job_after[s]] && !running[job_after[s]])) begin
        job_start[s] = -1;
        job_chained[s] = 1'b0;
        started[s] = 1'b1;
        start[s] <= 1'b1;
        frame[s] <= 2'(job_frame[s]);
        row[s] <= 11'(job_row[s]);
        column[s] = 0;
        running[s] = 1'b1;
        wait_left[s] = (s < 6) ? 1 : 32;
      end else if (running[s] && job_after[s] >= 0 && running[job_after[s]]) begin
        // ports started together pop one after the other
        if (wait_left[s] > 0) wait_left[s]--;
      end else if (running[s]) begin
        wait_left[s]--;
        if (wait_left[s] <= 0 && !(job_gaps[s] && $urandom_range(7) == 0)) begin
          // the last column of a read is taken without a pop
          step[s] <= (s < 6) || (column[s] != columns - 1);
          step_q[s] = 1'b1;
          wait_left[s] = job_period[s];
          if (s < 6) begin
            write_value[s] <= job_values[s][column[s]];
            last[s] <= (column[s] == columns - 1);
            column[s]++;
            if (job_late_last[s] && column[s] == columns - 1) wait_left[s] += LATE_LAST;
            if (column[s] == columns) begin
              running[s] = 1'b0;
              rows_written++;
            end
          end
        end
      end
    end
  end

  // ready latency counts from the cycle of the start to the first cycle that
  // shows column 0. The wait counts cycles from a request to its grant.
  always @(posedge clk) begin
    for (int s = 6; s < STREAMS; s++) begin
      if (start[s]) begin
        ready_start[s] = cycle;
      end else if (ready_start[s] >= 0 && dut.stream_ready[s]) begin
        if (cycle - ready_start[s] > ready_worst) ready_worst = cycle - ready_start[s];
        ready_start[s] = -1;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (dut.stream_request[s] && !dut.stream_grant[s]) begin
        wait_run[s]++;
      end else begin
        wait_run[s] = 0;
      end
      if (s >= 6 && stream_period(s) == 1 && wait_run[s] > wait_worst) wait_worst = wait_run[s];
      if (s >= 6 && stream_period(s) > 1 && wait_run[s] > slow_wait_worst) slow_wait_worst = wait_run[s];
      if (s < 6 && wait_run[s] > write_wait_worst) write_wait_worst = wait_run[s];
    end
  end

  task automatic accept_frame(input int tag);
    @(negedge clk);
    frame_bus.accept = 1'b1;
    frame_bus.accept_index = 2'(tag);
    @(negedge clk);
    frame_bus.accept = 1'b0;
  endtask

  // cycles from a round's start until every write of the round has reached
  // its macro, with the shrunk writes of the shared unit one after another
  function automatic int write_span();
    int span;
    span = columns * stream_period(0);
    if (LEVEL > 1 && 3 * columns > span) span = 3 * columns;
    return span + 3 * LATE_LAST + 64;
  endfunction

  function automatic int live_row(input int round, input int r);
    int oldest;
    oldest = round - ring_rows(r) + 1;
    if (oldest < 0) oldest = 0;
    return oldest + $urandom_range(round - 1 - oldest);
  endfunction

  // round i writes row i of the ring sequence on every write port and reads
  // a row that is live for the whole round on every read port. The oldest row
  // is overwritten in the round, so reads choose among the R-1 newest rows.
  // A trailing round reads the oldest live row of each ring once the round's
  // writes are done. That row sits in the position after the one just
  // written, so a write that runs past its row's last word shows there. The
  // last push of each write comes late, after the word before it has left.
  task automatic plan_round(input int round, input int round_start, input bit aligned,
                            input bit hot, input bit follow, input bit trail);
    int frame_number;
    int tag;
    int k;
    int pick [6];
    bit together;
    for (int s = 0; s < STREAMS; s++) begin
      if (running[s]) $fatal(1, "stream %0d still runs at the start of round %0d", s, round);
      job_start[s] = -1;
      job_after[s] = -1;
      job_chained[s] = 1'b0;
      job_late_last[s] = 1'b0;
      started[s] = 1'b0;
    end
    together = $urandom_range(1);
    frame_number = round / rows_per_frame;
    tag = frame_number % 4;
    k = round % rows_per_frame;
    for (int r = 0; r < 6; r++) begin
      pick[r] = (round == 0) ? -1 : live_row(round, r);
    end
    for (int s = 0; s < STREAMS; s++) begin
      int r;
      int source;
      r = stream_ring(s);
      if (r < 0) continue;
      job_period[s] = stream_period(s);
      job_gaps[s] = !aligned;
      job_start[s] = round_start + (aligned ? 0 : $urandom_range(40));
      if (s < 6) begin
        job_frame[s] = tag;
        job_row[s] = k;
        job_late_last[s] = trail;
        for (int c = 0; c < columns; c++) begin
          logic [15:0] value;
          value = ($urandom_range(1) == 0) ? 16'($urandom) : 16'($signed(16'($urandom_range(2000))) - 16'sd1000);
          job_values[s][c] = value;
          reference[r][tag][k][c] = stored(value, ring_width(r));
        end
        continue;
      end
      if (round == 0) begin
        job_start[s] = -1;
        continue;
      end
      source = hot ? pick[r] : live_row(round, r);
      if (trail) begin
        source = (round >= ring_rows(r) - 1) ? round - ring_rows(r) + 1 : live_row(round, r);
        job_start[s] = round_start + write_span();
      end
      if (overwrite_case && s == 8 && round == ring_rows(r) + 1) begin
        source = round - 1 - ring_rows(r);
        $display("overwrite case: round %0d reads row %0d of ring %0d, whose position row %0d took in round %0d",
                 round, source, r, round - 1, round - 1);
      end
      // a reader that trails the writer of the same row, at no more than its rate
      if (follow && (s == 8 || s == 14 || s == 17 || s == 20) && stream_period(s) >= stream_period(r)) begin
        source = round;
        job_start[s] = job_start[r] + 1 + $urandom_range(15);
        job_gaps[s] = 1'b0;
        job_gaps[r] = 1'b0;
      end
      job_frame[s] = (source / rows_per_frame) % 4;
      job_row[s] = source % rows_per_frame;
    end

    // the shared shrinkage unit takes one orientation at a time. It starts
    // the three rows of a window row (and at level 3 the three parents)
    // together, or each when the one before has ended, and starts each
    // shrunk row in the cycle of the last push of the one before.
    if (LEVEL > 1) begin
      for (int s = 9; s < 20; s++) begin
        int first;
        first = (s < 17) ? 8 + (s - 8) % 3 : 17;
        if (s == first || (s >= 17 && LEVEL == 2)) continue;
        job_after[s] = (s < 17) ? s - 3 : s - 1;
        job_gaps[s] = job_gaps[first];
        if (together) begin
          job_start[s] = job_start[first];
          job_frame[s] = job_frame[first];
          job_row[s] = job_row[first];
        end else begin
          job_start[s] = -1;
          job_chained[s] = 1'b1;
        end
      end
      for (int s = 4; s < 6; s++) begin
        job_after[s] = s - 1;
        job_start[s] = -1;
        job_chained[s] = 1'b1;
      end
    end

    for (int s = 6; s < STREAMS; s++) begin
      if (stream_ring(s) < 0 || round == 0) continue;
      for (int c = 0; c < columns; c++) begin
        job_values[s][c] = reference[stream_ring(s)][job_frame[s]][job_row[s]][c];
      end
    end
  endtask

  initial begin
    int round_cycles;
    int slowest;
    if (!$value$plusargs("width=%d", width_setting)) width_setting = 1024;
    if (!$value$plusargs("height=%d", height_setting)) height_setting = 32;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 40;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    overwrite_case = $test$plusargs("overwrite");
    trail_case = $test$plusargs("trail");
    void'($urandom(seed));

    columns = width_setting >> LEVEL;
    rows_per_frame = height_setting >> LEVEL;
    if (rows_per_frame > 256) $fatal(1, "the reference holds at most 256 rows a frame");
    frame_bus = '0;
    frame_bus.width = 12'(width_setting);
    frame_bus.height = 12'(height_setting);
    start = '0;
    frame = '0;
    row = '0;
    step = '0;
    last = '0;
    write_value = '0;
    cycle = 0;
    errors = 0;
    checked = 0;
    rows_written = 0;
    rows_read = 0;
    ready_worst = 0;
    wait_worst = 0;
    write_wait_worst = 0;
    slow_wait_worst = 0;
    for (int s = 0; s < STREAMS; s++) begin
      job_start[s] = -1;
      running[s] = 1'b0;
      step_q[s] = 1'b0;
      ready_start[s] = -1;
      wait_run[s] = 0;
    end

    slowest = 1;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_ring(s) >= 0 && stream_period(s) > slowest) slowest = stream_period(s);
    end
    round_cycles = columns * slowest * 5 / 4 + 128;
    // three window rows in turn, and at level 3 three parents at half rate
    if (LEVEL > 1 && columns * 7 / 2 + 256 > round_cycles) round_cycles = columns * 7 / 2 + 256;
    if (LEVEL == 3 && columns * 7 + 256 > round_cycles) round_cycles = columns * 7 + 256;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    if (trail_case) round_cycles += write_span();

    $display("store level %0d: W %0d, H %0d, %0d rounds of %0d cycles, seed %0d%0s%0s", LEVEL,
             width_setting, height_setting, rounds, round_cycles, seed,
             overwrite_case ? ", overwrite case" : "", trail_case ? ", trailing reads" : "");
    for (int round = 0; round < rounds; round++) begin
      if (round % rows_per_frame == 0) begin
        accept_frame((round / rows_per_frame) % 4);
        repeat (20) @(posedge clk);
      end
      if (trail_case) begin
        plan_round(round, cycle + 2, 1'b1, 1'b0, 1'b0, 1'b1);
      end else begin
        plan_round(round, cycle + 2, round % 3 == 0, round % 3 == 0, round % 4 == 2, 1'b0);
      end
      repeat (round_cycles) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    $display("rows written %0d, rows read %0d, coefficients checked %0d", rows_written, rows_read, checked);
    $display("worst start to ready %0d cycles; worst arbitration wait %0d cycles on reads at rate 1, %0d on slower reads, %0d on writes",
             ready_worst, wait_worst - 1, slow_wait_worst - 1, write_wait_worst - 1);
    if (ready_worst > 32) begin
      $error("a read stream was ready only %0d cycles after its start", ready_worst);
    end
    if (errors != 0) begin
      $error("store level %0d: %0d mismatches", LEVEL, errors);
    end else begin
      $display("PASS store level %0d", LEVEL);
    end
    $finish;
  end

endmodule
