module azolla_wdn_tb;
  import wdn_tb_pkg::*;

  localparam int WORKLOAD_WIDTH = 2048;
  localparam int WORKLOAD_HEIGHT = 32;
  localparam int WORKLOAD_FRAMES = 2;
  localparam int WIDTH = 1088;
  localparam int SMALLEST_WIDTH = 1024;
  localparam int HEIGHT = 32;
  localparam int SLOT = WIDTH / 2;
  localparam int LINE_BEATS = WIDTH / 4;
  localparam longint FRAME_CYCLES = HEIGHT * SLOT;
  localparam string CASES = "tests/cases/";

  localparam plane_set_t SET_0A = '{a: 32768, b: 4120, c: 512, d: -32};
  localparam plane_set_t SET_0X = '{a: 65535, b: -8388608, c: 4096, d: 30000};
  localparam plane_set_t SET_1A = '{a: 8192, b: -2152, c: 2048, d: 67};
  localparam plane_set_t SET_1B = '{a: 10923, b: -7485, c: 1536, d: 175};
  localparam plane_set_t SET_1C = '{a: 10923, b: -7485, c: 1536, d: 32'h8000_0000};

  localparam int SHARED_1_NOISE [9] = '{400, 350, 900, 200, 180, 600, 80, 70, 300};
  localparam int SHARED_1_STRENGTH [3] = '{'h30, 'h08, 'h20};
  localparam int SHARED_1_PARENT_SCALE [6] = '{16384, 20000, 12000, 30000, 8000, 65535};

  // start delays after a core reset, dense around the first status snapshot 63 core cycles in
  localparam int DROP_DELAYS [27] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 25, 40, 45, 50, 55, 58, 59, 60,
                                      61, 62, 63, 64, 65, 66, 70, 80};

  // clocks and resets

  real period_ns = 0.714;
  real ring_period_ns = 10.0;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  longint cycle = 0;
  string test = "";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // runs other than the workload may take a faster ring clock to shorten their register traffic.
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #3.1;
    forever #(ring_period_ns / 2) ring_clk = ~ring_clk;
  end

  function automatic int ring_cycles_in_core(real ring_cycles);
    return int'($ceil(ring_cycles * ring_period_ns / period_ns));
  endfunction

  function automatic int core_cycles_in_ring(real core_cycles);
    return int'($ceil(core_cycles * period_ns / ring_period_ns));
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // design

  logic        s_axis_tvalid = 0;
  logic [63:0] s_axis_tdata = 0;
  logic        s_axis_tuser = 0;
  logic        s_axis_tlast = 0;
  logic        s_axis_tid = 0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tid;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  azolla_wdn dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  wdn_ring_agent ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_first   (ring_in_first),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_first  (ring_out_first),
    .out_data   (ring_out_data)
  );

  wdn_stream_checker stream (
    .clk    (clk),
    .cycle  (cycle),
    .tvalid (m_axis_tvalid),
    .tdata  (m_axis_tdata),
    .tuser  (m_axis_tuser),
    .tlast  (m_axis_tlast),
    .tid    (m_axis_tid)
  );

  // pixel source, driven on the falling edge

  bit input_cut = 0;
  realtime frame_start_time = 0;

  task automatic wait_cycle(input longint target);
    if (cycle > target)
      fail($sformatf("bench: cycle %0d was due but cycle %0d has passed", target, cycle));
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic void drive_idle();
    s_axis_tvalid = 0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tuser = 1'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tid = 1'($urandom);
  endfunction

  function automatic void drive_beat(frame_t frame, int index);
    int per_line = frame.width / 4;
    int y = index / per_line;
    int x = (index % per_line) * 4;
    s_axis_tvalid = 1;
    s_axis_tuser = index == 0;
    s_axis_tlast = (index % per_line) == per_line - 1;
    s_axis_tid = 1'(frame.plane);
    for (int k = 0; k < 4; k++)
      s_axis_tdata[16 * k +: 16] = 16'(pixel(frame.image, frame.seed, x + k, y, frame.width, frame.height));
    if (index == frame.fault_beat) begin
      case (frame.fault)
        FAULT_EARLY_LAST: s_axis_tlast = 1;
        FAULT_NO_LAST: s_axis_tlast = 0;
        FAULT_USER_INSIDE: s_axis_tuser = 1;
        FAULT_MISSING_BEAT: drive_idle();
        default: ;
      endcase
    end
  endfunction

  // drives a frame whose first beat is sampled at edge start + 1. A frame with an expected
  // output file is handed to the stream checker; stop cuts the frame short at that cycle.
  task automatic drive_frame(input frame_t frame, input longint start, input longint stop = -1);
    int beats = frame.width / 4 * frame.height;
    wait_cycle(start);
    if (frame.expected != "")
      stream.expect_frame(start + 1, frame.width, frame.height, frame.plane, {CASES, frame.expected, ".hex"});
    for (int step = 0; step < 2 * beats; step++) begin
      if (step > 0)
        @(negedge clk);
      if ((stop >= 0 && cycle >= stop) || input_cut)
        return;
      if (step == 0)
        frame_start_time = $realtime + period_ns / 2;
      if (step % 2 == 0) begin
        drive_beat(frame, step / 2);
      end else if (frame.fault == FAULT_OFF_CADENCE && step / 2 + 1 == frame.fault_beat) begin
        drive_beat(frame, step / 2);
        s_axis_tuser = 0;
        s_axis_tlast = 0;
      end else begin
        drive_idle();
      end
    end
  endtask

  function automatic frame_t make_frame(int plane, int image, int seed, string expected,
                                        int width = WIDTH, int height = HEIGHT);
    return '{width: width, height: height, plane: plane, image: image, seed: seed,
             fault: FAULT_NONE, fault_beat: -1, expected: expected};
  endfunction

  function automatic frame_t with_fault(frame_t frame, int fault, int line, int beat);
    frame.fault = fault;
    frame.fault_beat = line * frame.width / 4 + beat;
    return frame;
  endfunction

  // resets

  // both resets are low from time 0, with random inputs, and are released after their lengths.
  // the core is released at the falling edge of cycle core_length, the ring at the next flit.
  task automatic power_up(input int core_length, input int ring_length);
    fork
      begin
        while (cycle < core_length - 1) begin
          drive_idle();
          s_axis_tvalid = 1'($urandom);
          @(negedge clk);
        end
        drive_idle();
        wait_until(core_length);
        rst_n = 1;
      end
      ring.hold_reset(ring_length);
    join
  endtask

  // the reset is first sampled low at edge cycle + 1 and high at edge cycle + length + 1. The
  // first cycle after it is SYNC_CYCLES edges later, when the synchronized reset is released.
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 0;
    stream.core_reset(cycle + 1);
    repeat (length)
      @(negedge clk);
    rst_n = 1;
  endtask

  // as above, and the frame being driven stops while the reset is low.
  task automatic core_reset_cutting(input int length);
    @(negedge clk);
    rst_n = 0;
    input_cut = 1;
    stream.core_reset(cycle + 1);
    repeat (length)
      @(negedge clk);
    input_cut = 0;
    rst_n = 1;
  endtask

  // the copy after a reset lands within 12 ring and 12 core cycles; a commit's within 4 and 4.
  task automatic settle();
    ring.idle(13);
    wait_until(cycle + 13);
    ring.read_check(ADDR_STATUS, 1, "status after the bank copy");
  endtask

  task automatic write_size(input int width, input int height);
    ring.write(ADDR_FRAME_WIDTH, width);
    ring.write(ADDR_FRAME_HEIGHT, height);
    ring.commit(COMMIT_SHARED);
    settle();
  endtask

  task automatic write_shared_1();
    for (int i = 0; i < 9; i++)
      ring.write(ADDR_NOISE_VAR + i, SHARED_1_NOISE[i]);
    for (int i = 0; i < 3; i++)
      ring.write(ADDR_STRENGTH + i, SHARED_1_STRENGTH[i]);
    for (int i = 0; i < 6; i++)
      ring.write(ADDR_PARENT_SCALE + i, SHARED_1_PARENT_SCALE[i]);
  endtask

  // counters are read once their snapshot is at least 16 core and 8 ring cycles old.
  task automatic check_counters(input int in_0, input int in_1, input int out_0, input int out_1,
                                input int start_errors, input int input_errors, input int flags);
    wait_until(cycle + 40);
    ring.idle(10);
    ring.read_check(ADDR_FRAMES_IN_0, in_0, "frames in, plane 0");
    ring.read_check(ADDR_FRAMES_IN_1, in_1, "frames in, plane 1");
    ring.read_check(ADDR_FRAMES_OUT_0, out_0, "frames out, plane 0");
    ring.read_check(ADDR_FRAMES_OUT_1, out_1, "frames out, plane 1");
    ring.read_check(ADDR_START_ERRORS, start_errors, "start errors");
    ring.read_check(ADDR_INPUT_ERRORS, input_errors, "input errors");
    ring.read_check(ADDR_ERROR_FLAGS, flags, "error flags");
  endtask

  task automatic drain();
    longint limit = cycle + 2 * latency(WORKLOAD_WIDTH) + 4 * FRAME_CYCLES;
    while (!stream.idle() && cycle < limit)
      @(negedge clk);
    if (!stream.idle())
      fail("bench: expected frames never finished");
    wait_until(cycle + 20);
  endtask

  // both resets are held for their minimum lengths from a random state. The core gets a frame
  // start in its first cycle after the reset, which must be dropped, and the ring a read, which
  // must be answered.
  task automatic power_up_minimum();
    fork
      begin
        power_up(8, 4);
        ring.read_model(ADDR_ID);
      end
      begin
        drive_frame(make_frame(0, IMAGE_PHANTOM, 40, ""), 8 + SYNC_CYCLES, 8 + SYNC_CYCLES + 16);
        drive_idle();
      end
    join
    settle();
    wait_until(cycle + 40);
    ring.idle(10);
    ring.read_check(ADDR_FRAMES_IN_0, 0, "frames in after a start in the first cycle");
  endtask

  // both resets together while a frame enters, released in both orders. Frame starts after the
  // core reset ends and before the copy that follows the later release has landed must all be
  // dropped. The core reset is asserted two ring cycles into the ring reset, so that both
  // synchronizers have seen their resets before either ends.
  task automatic reset_both();
    longint start;
    ring.write_plane(0, SET_0A);
    ring.write_plane(1, SET_1A);
    ring.write(ADDR_FRAME_WIDTH, WIDTH);
    ring.write(ADDR_FRAME_HEIGHT, HEIGHT);
    ring.commit(COMMIT_PLANE_0 | COMMIT_PLANE_1 | COMMIT_SHARED);
    settle();
    start = cycle + 10;
    fork
      drive_frame(make_frame(0, IMAGE_BLOCKS, 3, ""), start);
      begin
        wait_until(start + 1001);
        ring.reset(4);
        ring.read_model(ADDR_PLANE_0);
      end
      begin
        wait_until(start + 1001);
        wait (!ring_rst_n);
        repeat (28)
          @(negedge clk);
        core_reset_cutting(8);
        drive_frame(make_frame(0, IMAGE_PHANTOM, 43, ""), cycle + SYNC_CYCLES, cycle + SYNC_CYCLES + 12);
        drive_frame(make_frame(1, IMAGE_PHANTOM, 44, ""), cycle, cycle + 16);
        drive_idle();
      end
    join
    settle();
    ring.read_check(ADDR_FRAMES_IN_0, 0, "frames in, plane 0, after the ring was released last");
    ring.read_check(ADDR_FRAMES_IN_1, 0, "frames in, plane 1, after the ring was released last");
    ring.read_all();

    // the ring released first, then the core
    fork
      begin
        @(negedge clk);
        core_reset(100);
        drive_frame(make_frame(1, IMAGE_PHANTOM, 45, ""), cycle + SYNC_CYCLES, cycle + SYNC_CYCLES + 12);
        drive_frame(make_frame(1, IMAGE_PHANTOM, 46, ""), cycle, cycle + 16);
        drive_idle();
      end
      begin
        ring.reset(4);
        ring.read_model(ADDR_ID);
      end
    join
    settle();
    ring.read_check(ADDR_FRAMES_IN_1, 0, "frames in, plane 1, after the core was released last");
  endtask

  // tests

  // the workload frames are the first to run after both resets, so plane 0 must use its
  // defaults and not the set 0A committed before them.
  task automatic test_workload();
    frame_t frames [WORKLOAD_FRAMES];
    longint start;
    longint frame_cycles = WORKLOAD_HEIGHT * WORKLOAD_WIDTH / 2;
    real rate;
    real lowest_rate = 1.0e9;
    logic [31:0] start_errors;
    int cut_beat = 24 * SMALLEST_WIDTH / 4 + 8;
    power_up_minimum();
    reset_both();
    ring.write_plane(1, SET_1A);
    ring.write(ADDR_FRAME_WIDTH, WORKLOAD_WIDTH);
    ring.write(ADDR_FRAME_HEIGHT, WORKLOAD_HEIGHT);
    ring.commit(COMMIT_SHARED | COMMIT_PLANE_1);
    settle();
    ring.read(ADDR_START_ERRORS, start_errors);
    for (int i = 0; i < WORKLOAD_FRAMES; i++)
      frames[i] = make_frame(i % 2, IMAGE_PHANTOM, 21 + i, $sformatf("workload_%0d", i),
                             WORKLOAD_WIDTH, WORKLOAD_HEIGHT);
    start = cycle + 10;
    fork
      begin
        for (int i = 0; i < WORKLOAD_FRAMES; i++)
          drive_frame(frames[i], start + i * frame_cycles);
      end
      begin
        wait_until(start + frame_cycles + 200);
        ring.write(ADDR_FRAME_WIDTH, SMALLEST_WIDTH);
        ring.commit(COMMIT_SHARED);
        settle();
      end
    join

    // on the grid behind the last frame, but of the new size
    drive_frame(make_frame(0, IMAGE_BLOCKS, 30, "", SMALLEST_WIDTH), start + WORKLOAD_FRAMES * frame_cycles,
                start + WORKLOAD_FRAMES * frame_cycles + 16);
    drive_idle();
    drain();
    if (stream.latencies.size() != WORKLOAD_FRAMES) begin
      fail($sformatf("workload: %0d of %0d frames came out", stream.latencies.size(), WORKLOAD_FRAMES));
    end else begin
      for (int i = 0; i < WORKLOAD_FRAMES; i++) begin
        if (stream.latencies[i] != stream.latencies[0])
          fail($sformatf("workload: frame %0d latency %0d differs from frame 0 (%0d)", i,
                         stream.latencies[i], stream.latencies[0]));
        rate = real'(WORKLOAD_WIDTH * WORKLOAD_HEIGHT)
               / real'(stream.last_output[i] - stream.first_output[i] + 2);
        if (rate < lowest_rate)
          lowest_rate = rate;
      end
      $display("FIGURE pixels_per_cycle %0.4f", lowest_rate);
      $display("FIGURE latency_cycles %0d", stream.latencies[0]);
    end

    // taken once the block is empty and compared whole, with its input stopped at beat 8 of line 24
    start = cycle + 10;
    drive_frame(make_frame(0, IMAGE_PHANTOM, 31, "workload_2", SMALLEST_WIDTH, WORKLOAD_HEIGHT), start,
                start + 2 * cut_beat);
    drive_idle();
    check_counters((WORKLOAD_FRAMES + 1) / 2 + 1, WORKLOAD_FRAMES / 2, (WORKLOAD_FRAMES + 1) / 2,
                   WORKLOAD_FRAMES / 2, 16'(start_errors + 1), 1, FLAG_START | FLAG_INPUT);
    drain();
    if (stream.frames_done != WORKLOAD_FRAMES + 1)
      fail($sformatf("workload: %0d frames came out, expected %0d", stream.frames_done, WORKLOAD_FRAMES + 1));
    check_counters((WORKLOAD_FRAMES + 1) / 2 + 1, WORKLOAD_FRAMES / 2, (WORKLOAD_FRAMES + 1) / 2 + 1,
                   WORKLOAD_FRAMES / 2, 16'(start_errors + 1), 1, FLAG_START | FLAG_INPUT);
  endtask

  // frames of both planes back to back at the small size, each with an input error, with
  // commits, a ring reset and a core reset around them. Frame 0 is compared whole, the frame
  // behind it is cut by the core reset once two of its output lines have been compared, and
  // frames 1 to 4 follow that reset.
  task automatic test_traffic();
    frame_t frames [5];
    longint start;
    longint gap;
    longint output_0;
    int transfer_cycles;
    logic [31:0] start_errors;
    power_up_minimum();
    ring.read_all();

    // a core reset in each core cycle of a commit's transfer, which ends within 12 ring and 12
    // core cycles of the edge that samples the commit
    transfer_cycles = ring_cycles_in_core(12) + 12;
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      fork
        ring.commit(COMMIT_SHARED);
        begin
          ring.wait_commit_sampled();
          repeat (offset)
            @(negedge clk);
          core_reset(8);
        end
      join
      settle();
    end

    // starts into the empty block, dropped while disabled and with a width off the 64 grid. The
    // status side takes its first snapshot 63 core cycles after a core reset, so the count is
    // read after that.
    wait_until(cycle + 80);
    ring.idle(10);
    ring.read(ADDR_START_ERRORS, start_errors);
    ring.write_plane(0, SET_0A);
    ring.write_plane(1, SET_1A);
    ring.write(ADDR_CONTROL, 0);
    ring.write(ADDR_FRAME_WIDTH, WIDTH);
    ring.write(ADDR_FRAME_HEIGHT, HEIGHT);
    ring.commit(COMMIT_PLANE_0 | COMMIT_PLANE_1 | COMMIT_SHARED);
    settle();
    drive_frame(make_frame(0, IMAGE_BLOCKS, 32, ""), cycle + 10, cycle + 26);
    drive_idle();
    ring.write(ADDR_CONTROL, 1);
    ring.write(ADDR_FRAME_WIDTH, WIDTH - 32);
    ring.commit(COMMIT_SHARED);
    settle();
    drive_frame(make_frame(0, IMAGE_BLOCKS, 33, ""), cycle + 10, cycle + 26);
    drive_idle();
    write_size(WIDTH, HEIGHT);
    wait_until(cycle + 40);
    ring.idle(10);
    start_errors = 16'(start_errors + 2);
    ring.read_check(ADDR_START_ERRORS, start_errors, "start errors while disabled and misfit");
    ring.read_check(ADDR_FRAMES_IN_0, 0, "frames in while disabled and misfit");

    frames[0] = with_fault(make_frame(1, IMAGE_PHANTOM, 9, "traffic_0"), FAULT_MISSING_BEAT, 0, 40);
    frames[1] = with_fault(make_frame(0, IMAGE_BLOCKS, 3, "traffic_1"), FAULT_EARLY_LAST, 24, 100);
    frames[2] = with_fault(make_frame(1, IMAGE_EXTREME, 4, "traffic_2"), FAULT_NO_LAST, 28, LINE_BEATS - 1);
    frames[3] = with_fault(make_frame(0, IMAGE_PHANTOM, 5, "traffic_3"), FAULT_OFF_CADENCE, 20, 17);
    frames[4] = with_fault(make_frame(1, IMAGE_BLOCKS, 8, "traffic_4"), FAULT_USER_INSIDE, 26, 64);

    // the core reset cuts the output of the frame behind frame 0 and the input of the one behind
    // that, with a plane 0 update still in staging, so the cut frame and frame 1 must both run on
    // the committed set 0A.
    start = cycle + 10;
    output_0 = start + 1 + latency(WIDTH);
    fork
      begin
        drive_frame(frames[0], start);
        drive_frame(make_frame(0, IMAGE_BLOCKS, 44, "traffic_cut"), start + FRAME_CYCLES);
        drive_frame(make_frame(1, IMAGE_PHANTOM, 46, ""), start + 2 * FRAME_CYCLES);
        drive_idle();
      end
      begin
        ring.write_plane(0, SET_0X);
        wait_until(start + FRAME_CYCLES + 100);
        check_counters(1, 1, 0, 0, start_errors, 1, FLAG_START | FLAG_INPUT);
      end
      begin
        wait_cycle(output_0 + FRAME_CYCLES + 1100);
        core_reset_cutting(8);
        drive_frame(make_frame(0, IMAGE_PHANTOM, 45, ""), cycle + SYNC_CYCLES, cycle + SYNC_CYCLES + 16);
        drive_idle();
      end
    join

    // nothing was taken after the core reset, and the ring kept its registers
    settle();
    for (int i = 0; i < 4; i++) begin
      ring.read_model(ADDR_PLANE_0 + i);
      ring.read_model(ADDR_PLANE_0 + COMMITTED_OFFSET + i);
    end
    wait_until(cycle + 40);
    ring.idle(10);
    ring.read_check(ADDR_FRAMES_IN_0, 0, "frames in, plane 0, after the core reset");
    ring.read_check(ADDR_FRAMES_IN_1, 0, "frames in, plane 1, after the core reset");
    ring.read(ADDR_START_ERRORS, start_errors);

    start = cycle + 10;
    gap = start + 3 * FRAME_CYCLES;
    fork
      begin
        for (int i = 1; i < 4; i++)
          drive_frame(frames[i], start + (i - 1) * FRAME_CYCLES);

        // one start on the grid with the default size that the ring reset brought back, one off it
        drive_frame(make_frame(1, IMAGE_PHANTOM, 42, ""), gap, gap + 16);
        drive_idle();
        drive_frame(make_frame(0, IMAGE_PHANTOM, 43, ""), gap + SLOT / 2, gap + SLOT / 2 + 16);
        drive_idle();

        drive_frame(frames[4], gap + SLOT);
      end
      begin
        // frame 1 keeps set 0A and the reset shared set through these commits
        wait_until(start + 200);
        ring.commit(COMMIT_PLANE_0);
        write_shared_1();
        ring.commit(COMMIT_SHARED);

        // two commits of plane 1 in a row, with a write between them, and a staging write that
        // frame 2 must not see. The second commit's data flit is placed just over 8 ring and 9
        // core cycles before frame 2 starts, the longest that its copy may take with the first
        // transfer still in progress.
        ring.write_plane(1, SET_1C);
        wait_until(start + FRAME_CYCLES - ring_cycles_in_core(15) - 20);
        ring.burst_write(ADDR_COMMIT, COMMIT_PLANE_1);
        ring.burst_write(ADDR_PLANE_1 + 3, SET_1B.d);
        ring.burst_write(ADDR_COMMIT, COMMIT_PLANE_1);
        ring.burst_write(ADDR_PLANE_1 + 2, 777);
        ring.burst_end();
        settle();
        wait_until(start + FRAME_CYCLES + 200);
        if (frame_start_time - ring.commit_time < 8 * ring_period_ns + 9 * period_ns)
          fail($sformatf("bench: frame 2 starts %0.1f ns after the second commit", frame_start_time - ring.commit_time));

        // staging only, so frame 3 still takes set 0X
        ring.write_plane(0, SET_0A);
        ring.read_all();

        // a ring reset that cuts a write while frames 2 and 3 run, and a read in the first cycle
        // after it
        wait_until(start + 2 * FRAME_CYCLES + 3000);
        ring.flit(1, 1, ring.header(OP_WRITE, 1, ADDR_PLANE_1));
        ring.reset(4, 1);
        ring.read_model(ADDR_PLANE_1);
        settle();
        ring.read_all();

        // a ring reset in each ring cycle of a commit's transfer (about 9 ring and 6 core cycles)
        for (int offset = 0; offset < 9 + core_cycles_in_ring(6); offset++) begin
          ring.write_plane(0, SET_0A);
          fork
            ring.commit(COMMIT_PLANE_0);
            begin
              ring.wait_commit_sampled();
              ring.reset_after(offset, 4);
            end
          join
          ring.idle(1);
          settle();
        end
        ring.read_all();
        ring.write(ADDR_ERROR_FLAGS, FLAG_START | FLAG_INPUT | FLAG_RING);

        wait_until(gap + 10);
        write_size(WIDTH, HEIGHT);
        if (cycle >= gap + SLOT / 2)
          fail("bench: the size came back after the start off the grid");
      end
    join

    drain();
    check_counters(2, 2, 2, 2, 16'(start_errors + 2), 4, FLAG_START | FLAG_INPUT);
    ring.write(ADDR_ERROR_FLAGS, FLAG_INPUT);
    ring.read_check(ADDR_ERROR_FLAGS, FLAG_START, "error flags after clearing the input flag");
    ring.read_check(ADDR_INPUT_ERRORS, 4, "input errors after clearing the flag");
    ring.read_all();
  endtask

  task automatic test_ring();
    logic [31:0] data;
    power_up(20, 5);
    settle();

    // every address at its reset value, in back-to-back packets
    for (int address = 0; address < 'h100; address++)
      ring.burst_read(address);
    ring.burst_read('h100);
    ring.burst_read('h7FF);
    ring.burst_read('hFFF);
    ring.burst_end();
    check_counters(0, 0, 0, 0, 0, 0, 0);

    // writes with bits outside each field, then a commit of every set
    for (int address = 0; address < 'h100; address++)
      if (is_staging(address))
        ring.burst_write(address, 32'hA5C3_5A3C ^ (address * 32'h0101_0101));
    ring.burst_end();
    ring.read_all();
    ring.commit(COMMIT_PLANE_0 | COMMIT_PLANE_1 | COMMIT_SHARED);
    settle();
    ring.read_all();

    // read-only and unused addresses answer and keep their values
    for (int i = 0; i < $size(READ_ONLY_PROBE); i++)
      ring.burst_write(READ_ONLY_PROBE[i], 32'hFFFF_FFFF);
    ring.burst_end();
    ring.read_all();
    check_counters(0, 0, 0, 0, 0, 0, 0);
    ring.read_check(ADDR_COMMIT, 0, "commit register");

    // packets the node must pass unchanged, and own requests with reserved bits
    ring.burst_flits(ring.header(OP_WRITE, 2, ADDR_PLANE_0), 32'h1111);
    ring.burst_flits(ring.header(OP_READ, 0, ADDR_ID), 32'h2222);
    ring.burst_flits(ring.header(OP_WRITE, 255, ADDR_PLANE_0), 32'h3333);
    ring.burst_flits(ring.header(OP_WRITE, 1, ADDR_PLANE_0) | 32'h8000_0000, 32'h4444);
    ring.burst_flits(ring.header(OP_READ, 1, ADDR_ID) | 32'h8000_0000, 32'h5555);
    ring.burst_flits(ring.header(0, 1, ADDR_PLANE_0), 32'h6666);
    ring.burst_flits(ring.header(3, 1, ADDR_PLANE_0), 32'h7777);
    ring.burst_flits(ring.header(7, 1, ADDR_PLANE_0), 32'h8888);
    ring.burst_flits(ring.header(OP_WRITE, 1, ADDR_PLANE_0 + 1, 8'hA5), 32'h9999);
    ring.burst_flits(ring.header(OP_READ, 1, ADDR_PLANE_0 + 1, 8'h5A), 32'hAAAA);
    ring.burst_end();
    for (int i = 0; i < 4; i++)
      ring.burst_read(ADDR_PLANE_0 + i);
    ring.burst_end();

    // malformed packets are dropped, never forwarded, and flagged
    ring.read_check(ADDR_ERROR_FLAGS, 0, "error flags before malformed packets");
    ring.flit(1, 1, ring.header(OP_WRITE, 1, ADDR_PLANE_0));
    ring.idle(2);
    ring.flit(1, 1, ring.header(OP_WRITE, 2, ADDR_PLANE_0));
    ring.idle(2);
    ring.flit(1, 1, ring.header(OP_WRITE, 1, ADDR_PLANE_0 + 2));
    ring.flit(1, 1, ring.header(OP_WRITE, 1, ADDR_PLANE_0 + 3));
    ring.flit(1, 0, 32'h0000_0123);
    ring.flit(1, 0, 32'h0000_0456);
    ring.idle(2);
    ring.flit(1, 0, ring.header(OP_WRITE, 1, ADDR_PLANE_0));
    ring.flit(1, 0, 32'h0000_0789);
    ring.idle(4);
    for (int i = 0; i < 4; i++)
      ring.burst_read(ADDR_PLANE_0 + i);
    ring.burst_end();
    ring.idle(10);
    ring.read_check(ADDR_ERROR_FLAGS, FLAG_RING, "error flags after malformed packets");
    ring.write(ADDR_ERROR_FLAGS, FLAG_RING);
    ring.read_check(ADDR_ERROR_FLAGS, 0, "error flags after clearing");

    // a ring reset that cuts a write, then a read in the first cycle after it
    ring.flit(1, 1, ring.header(OP_WRITE, 1, ADDR_PLANE_1));
    ring.reset(4, 1);
    ring.read_model(ADDR_PLANE_1);
    ring.read_all();
    settle();

    // writes during a reset take no effect, and after it data flits that look like a header
    // are discarded
    ring.reset(4, 0, 1);
    ring.flit(1, 0, ring.header(OP_WRITE, 1, ADDR_PLANE_0));
    ring.flit(1, 0, 32'h0000_1234);
    ring.flit(1, 1, ring.header(OP_READ, 1, ADDR_PLANE_0));
    ring.flit(1, 0, 32'h0);
    ring.idle(4);
    ring.read_model(ADDR_PLANE_0);
    ring.read_model(ADDR_PLANE_0 + 1);

    // a packet for another node cut by a reset, then one forwarded in the first cycle after
    ring.flit(1, 1, ring.header(OP_READ, 3, ADDR_ID));
    ring.reset(4, 1);
    ring.flit(1, 1, ring.header(OP_READ, 3, ADDR_ID));
    ring.flit(1, 0, 32'hBEEF);
    ring.idle(4);
    ring.read_model(ADDR_PLANE_0);
    settle();
    ring.read(ADDR_ERROR_FLAGS, data);
    if ((data & ~FLAG_RING) != 0)
      fail($sformatf("ring: error flags 0x%0h after the ring resets", data));
  endtask

  // the core is reset with the flags cleared, and the frame starts delay cycles after the first
  // cycle after the reset. Its counter must then read 1, and its flag alone be set.
  task automatic start_after_core_reset(input frame_t frame, input int delay, input int counter,
                                        input int flag);
    string what = $sformatf("flags: start %0d cycles after the core reset", delay);
    ring.write(ADDR_ERROR_FLAGS, FLAG_START | FLAG_INPUT | FLAG_RING);
    core_reset(8);
    drive_frame(frame, cycle + SYNC_CYCLES + delay, cycle + SYNC_CYCLES + delay + 16);
    drive_idle();
    wait_until(cycle + 40);
    ring.idle(10);
    ring.read_check(counter, 1, what);
    ring.read_check(ADDR_ERROR_FLAGS, flag, what);
  endtask

  // the counters restart at 0 with every core reset, and the flags, which the core reset keeps,
  // must still follow the counts.
  task automatic test_flags();
    int earliest;
    power_up(8, 4);
    write_size(SMALLEST_WIDTH, HEIGHT);
    ring.write(ADDR_ERROR_FLAGS, FLAG_START | FLAG_INPUT | FLAG_RING);
    ring.read_check(ADDR_START_ERRORS, 0, "flags: start errors after power-up");
    ring.read_check(ADDR_ERROR_FLAGS, 0, "flags: error flags after clearing");

    // one beat in the first cycle after a minimum core reset
    core_reset(8);
    drive_frame(make_frame(0, IMAGE_PHANTOM, 50, "", SMALLEST_WIDTH), cycle + SYNC_CYCLES,
                cycle + SYNC_CYCLES + 1);
    drive_idle();
    wait_until(cycle + 2000);
    check_counters(0, 0, 0, 0, 1, 0, FLAG_START);

    // disabled, so that every start is dropped
    ring.write(ADDR_CONTROL, 0);
    ring.commit(COMMIT_SHARED);
    settle();
    for (int i = 0; i < $size(DROP_DELAYS); i++)
      start_after_core_reset(make_frame(0, IMAGE_PHANTOM, 51 + i, "", SMALLEST_WIDTH), DROP_DELAYS[i],
                             ADDR_START_ERRORS, FLAG_START);

    // accepted starts whose first beat has TLAST set, up to 70 cycles after rst_n rises. The copy
    // lands within 3 ring and 3 core cycles of the reset's first cycle, which is 8 cycles before
    // the first cycle after it.
    ring.write(ADDR_CONTROL, 1);
    ring.commit(COMMIT_SHARED);
    settle();
    earliest = ring_cycles_in_core(3) + 3 - 8 + 1;
    for (int delay = earliest; delay <= 70 - SYNC_CYCLES - 1; delay += 3)
      start_after_core_reset(with_fault(make_frame(1, IMAGE_BLOCKS, delay, "", SMALLEST_WIDTH),
                                        FAULT_EARLY_LAST, 0, 0), delay, ADDR_INPUT_ERRORS, FLAG_INPUT);

    // the last frame is dropped before its output is due
    core_reset(8);
  endtask

  // run

  // A random start state gives the design's own assertions garbage until both synchronized
  // resets have been released, so they stay off until then.
  initial begin
    $assertoff;
    #1;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (SYNC_CYCLES + 1)
      @(posedge ring_clk);
    repeat (SYNC_CYCLES + 1)
      @(posedge clk);
    $asserton;
    $display("bench: design assertions on at %0.3f ns, core cycle %0d", $realtime, cycle);
  end

  longint watchdog_cycles = 200000;

  // set once the clock periods have been read
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    #1;
    case (test)
      "workload": watchdog_cycles = 40000 + 3 * latency(WORKLOAD_WIDTH) + WORKLOAD_FRAMES * WORKLOAD_HEIGHT * WORKLOAD_WIDTH
                                    + latency(SMALLEST_WIDTH) + WORKLOAD_HEIGHT * SMALLEST_WIDTH / 2;
      "traffic": watchdog_cycles = 40000 + 200 * ring_cycles_in_core(12) + 6 * FRAME_CYCLES + 2 * latency(WIDTH);
      "ring": watchdog_cycles = 50000;
      "flags": watchdog_cycles = 60000;
      default: watchdog_cycles = 40000;
    endcase
  end

  always @(negedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test, cycle));
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    stream.start_checking(4);
    #1;
    case (test)
      "workload": test_workload();
      "traffic": test_traffic();
      "ring": test_ring();
      "flags": test_flags();
      default: fail($sformatf("no test named %s", test));
    endcase
    ring.idle(4);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("%s: %0d frames checked", test, stream.frames_done);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
