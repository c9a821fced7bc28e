module tb_ring;
  timeunit 1ns;
  timeprecision 1ps;

  import wdn_pkg::*;

  localparam logic [7:0] NODE = 8'd1;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 0.714;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam int ACCESS_R = 0;
  localparam int ACCESS_RW = 1;
  localparam int ACCESS_W = 2;
  localparam int ACCESS_W1C = 3;

  // latency bounds claimed for the crossing
  localparam realtime COMMIT_BOUND = 3 * RING_PERIOD + 3 * CORE_PERIOD;
  localparam realtime BUSY_COMMIT_BOUND = 8 * RING_PERIOD + 9 * CORE_PERIOD;
  localparam realtime RING_RESET_BOUND = 1 * RING_PERIOD + 3 * CORE_PERIOD;
  localparam realtime CORE_RESET_BOUND = 3 * RING_PERIOD + 3 * CORE_PERIOD;
  localparam realtime STATUS_AGE_BOUND = 9 * RING_PERIOD + 6 * CORE_PERIOD;

  // clocks with a start phase from the seed
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #($urandom_range(9999) * 1ps);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    #($urandom_range(713) * 1ps);
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  config_t     committed;
  logic        commit_strobe;
  logic        config_landed;
  logic        transfer_busy;
  status_t     ring_status;
  logic        start_error_event;
  logic        input_error_event;
  config_t     core_config;
  logic        core_config_valid;
  status_t     core_status;

  wdn_ring #(
    .NODE_ID (NODE)
  ) dut_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_first     (ring_in_first),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_first    (ring_out_first),
    .ring_out_data     (ring_out_data),
    .committed         (committed),
    .commit_strobe     (commit_strobe),
    .config_landed     (config_landed),
    .transfer_busy     (transfer_busy),
    .status            (ring_status),
    .start_error_event (start_error_event),
    .input_error_event (input_error_event)
  );

  wdn_config_cdc dut_cdc (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .ring_config            (committed),
    .ring_commit            (commit_strobe),
    .ring_config_landed     (config_landed),
    .ring_transfer_busy     (transfer_busy),
    .ring_status            (ring_status),
    .ring_start_error_event (start_error_event),
    .ring_input_error_event (input_error_event),
    .clk                    (clk),
    .rst_n                  (rst_n),
    .core_config            (core_config),
    .core_config_valid      (core_config_valid),
    .core_status            (core_status)
  );

  int errors = 0;

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  int unused_addresses [] = '{'h005, 'h007, 'h00E, 'h00F, 'h014, 'h01F, 'h03F, 'h042, 'h043, 'h044,
                              'h048, 'h082, 'h087, 'h09A, 'h0BF, 'h0DA, 'h0FF, 'h100, 'h140, 'hFFF};

  // register model from the reference table
  logic [55:0]  table_rows [256];
  int           register_count;
  int           access_of [int];
  int           bits_of [int];
  logic [31:0]  reset_of [int];
  logic [31:0]  staging_model [int];
  logic [31:0]  committed_model [int];
  logic [2:0]   flags_model;
  bit           flags_known;
  bit           status_known;
  bit           counters_known;
  status_t      status_model;

  function automatic logic [31:0] width_mask(int bits);
    return (bits >= 32) ? 32'hFFFF_FFFF : ((32'd1 << bits) - 1);
  endfunction

  function automatic int set_of(int address);
    if (address >= 'h010 && address < 'h020) return 0;
    if (address >= 'h020 && address < 'h030) return 1;
    return 2;
  endfunction

  function automatic bit is_committed_copy(int address);
    return address >= 'h040 && access_of.exists(address - 'h040) && access_of[address - 'h040] == ACCESS_RW;
  endfunction

  task automatic model_reset();
    foreach (access_of[address]) begin
      if (access_of[address] == ACCESS_RW && !is_committed_copy(address)) begin
        staging_model[address] = reset_of[address];
        committed_model[address] = reset_of[address];
      end
    end
    flags_model = '0;
    flags_known = 1'b1;
  endtask

  function automatic config_t model_config();
    config_t bank;
    for (int p = 0; p < 2; p++) begin
      bank.plane[p].stab_a = committed_model['h010 + 16 * p][15:0];
      bank.plane[p].stab_b = committed_model['h011 + 16 * p][23:0];
      bank.plane[p].destab_c = committed_model['h012 + 16 * p][23:0];
      bank.plane[p].destab_d = committed_model['h013 + 16 * p];
    end
    bank.shared.enable = committed_model['h001][0];
    bank.shared.width = committed_model['h080][11:0];
    bank.shared.height = committed_model['h081][11:0];
    for (int i = 0; i < 9; i++) bank.shared.noise_var[i] = committed_model['h088 + i][15:0];
    for (int l = 0; l < 3; l++) bank.shared.strength[l] = committed_model['h091 + l][7:0];
    for (int i = 0; i < 6; i++) bank.shared.parent_scale[i] = committed_model['h094 + i][15:0];
    return bank;
  endfunction

  // expected bank sequence seen by the core
  config_t config_queue [$];
  realtime config_time [$];

  task automatic model_write(int address, logic [31:0] data);
    if (!access_of.exists(address)) return;
    case (access_of[address])
      ACCESS_RW: begin
        if (!is_committed_copy(address)) staging_model[address] = data & width_mask(bits_of[address]);
      end
      ACCESS_W: begin
        foreach (staging_model[a]) begin
          if (data[set_of(a)]) committed_model[a] = staging_model[a];
        end
        if (data[2:0] != 0) begin
          config_queue.push_back(model_config());
          config_time.push_back(0);
        end
      end
      ACCESS_W1C: flags_model &= ~data[2:0];
      default: ;
    endcase
  endtask

  task automatic model_read(int address, output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    mask = '1;
    if (!access_of.exists(address)) return;
    if (is_committed_copy(address)) begin
      value = committed_model[address - 'h040];
      return;
    end
    case (access_of[address])
      ACCESS_RW: value = staging_model[address];
      ACCESS_W: value = '0;
      ACCESS_W1C: begin
        value = flags_model;
        if (!flags_known) mask = '0;
      end
      default: begin
        value = reset_of[address];
        if (address == 'h003) begin
          value = 32'h1;
          if (!status_known) mask = '0;
        end
        if (address >= 'h008 && address <= 'h00D) begin
          case (address)
            'h008: value = status_model.frames_in[0];
            'h009: value = status_model.frames_in[1];
            'h00A: value = status_model.frames_out[0];
            'h00B: value = status_model.frames_out[1];
            'h00C: value = status_model.start_errors;
            default: value = status_model.input_errors;
          endcase
          if (!counters_known) mask = '0;
        end
      end
    endcase
  endtask

  // ring side: driver and checker
  typedef struct {
    int          due;
    bit          first;
    logic [31:0] data;
    logic [31:0] mask;
  } flit_t;

  flit_t expected [$];
  int    ring_cycle = 0;
  realtime ring_edge_time [int];
  int    flits_checked = 0;
  bit    ring_reset_seen = 1'b0;

  // nothing is judged before the first reset edge
  always @(posedge ring_clk) begin
    ring_edge_time[ring_cycle] = $realtime;
    if (!ring_reset_seen) begin
      ring_reset_seen = ring_rst_n === 1'b0;
    end else if (expected.size() > 0 && expected[0].due == ring_cycle) begin
      flit_t flit;
      flit = expected.pop_front();
      if (!ring_out_valid || ring_out_first != flit.first || ((ring_out_data ^ flit.data) & flit.mask) != 0) begin
        fail($sformatf("ring cycle %0d: out valid %b first %b data %h, expected first %b data %h mask %h",
                       ring_cycle, ring_out_valid, ring_out_first, ring_out_data, flit.first, flit.data, flit.mask));
      end
      flits_checked++;
    end else if (ring_out_valid === 1'b1) begin
      fail($sformatf("ring cycle %0d: unexpected flit first %b data %h", ring_cycle, ring_out_first, ring_out_data));
    end else if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1) begin
      fail($sformatf("ring cycle %0d: ring_out_valid unknown", ring_cycle));
    end
    if (expected.size() > 0 && expected[0].due < ring_cycle) begin
      fail("expected flit missed");
      void'(expected.pop_front());
    end
    ring_cycle++;
  end

  // every flit is driven for one edge only
  always @(posedge ring_clk) begin
    #1;
    ring_in_valid = 1'b0;
  end

  // a flit driven now is sampled at edge ring_cycle and leaves two edges later
  task automatic drive(bit valid, bit first, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_first = first;
    ring_in_data = data;
  endtask

  task automatic expect_flit(bit first, logic [31:0] data, logic [31:0] mask);
    flit_t flit;
    flit.due = ring_cycle + 3;
    flit.first = first;
    flit.data = data;
    flit.mask = mask;
    expected.push_back(flit);
  endtask

  task automatic idle(int cycles = 1);
    repeat (cycles) drive(1'b0, 1'b0, $urandom);
  endtask

  function automatic logic [31:0] header(bit response, logic [2:0] op, logic [7:0] node, logic [11:0] address);
    return {response, op, node, 8'($urandom), address};
  endfunction

  // returns the ring edge at which the data flit is sampled
  task automatic write_register(int address, logic [31:0] data, output int data_edge);
    logic [31:0] head;
    head = header(1'b0, OP_WRITE, NODE, 12'(address));
    drive(1'b1, 1'b1, head);
    expect_flit(1'b1, head | 32'h8000_0000, '1);
    drive(1'b1, 1'b0, data);
    expect_flit(1'b0, data, '1);
    data_edge = ring_cycle;
    model_write(address, data);
  endtask

  task automatic write(int address, logic [31:0] data);
    int data_edge;
    write_register(address, data, data_edge);
  endtask

  task automatic read(int address);
    logic [31:0] head;
    logic [31:0] value;
    logic [31:0] mask;
    head = header(1'b0, OP_READ, NODE, 12'(address));
    drive(1'b1, 1'b1, head);
    expect_flit(1'b1, head | 32'h8000_0000, '1);
    model_read(address, value, mask);
    drive(1'b1, 1'b0, $urandom);
    expect_flit(1'b0, value, mask);
  endtask

  task automatic pass_through(logic [31:0] head, logic [31:0] data);
    drive(1'b1, 1'b1, head);
    expect_flit(1'b1, head, '1);
    drive(1'b1, 1'b0, data);
    expect_flit(1'b0, data, '1);
  endtask

  task automatic drain();
    idle(4);
    wait (expected.size() == 0);
  endtask

  task automatic read_all();
    foreach (access_of[address]) begin
      read(address);
    end
    foreach (unused_addresses[i]) begin
      read(unused_addresses[i]);
    end
    drain();
  endtask

  // core side: bank monitor
  config_t last_config;
  bit      last_valid = 1'b0;
  bit      core_reset_sampled = 1'b0;
  realtime valid_rise_time;
  realtime state_time;
  int      config_changes = 0;

  realtime previous_edge_time = 0;

  // a change seen at an edge was made by the edge before it
  always @(posedge clk) begin
    if (core_config !== last_config || (core_config_valid === 1'b1) != last_valid) begin
      state_time = previous_edge_time;
    end
    if (core_config_valid === 1'b1 && !last_valid) begin
      valid_rise_time = previous_edge_time;
    end
    previous_edge_time = $realtime;
    if (core_reset_sampled && core_config_valid !== 1'b0) begin
      fail("core_config_valid not low after a core reset edge");
    end
    if (core_config !== last_config && core_config_valid === 1'b1 && last_valid) begin
      int match;
      match = -1;
      for (int i = 0; i < config_queue.size(); i++) begin
        if (core_config === config_queue[i]) match = i;
      end
      if (match < 0) begin
        fail("core shadow changed to a bank that was never committed");
      end else begin
        repeat (match) begin
          void'(config_queue.pop_front());
          void'(config_time.pop_front());
        end
      end
      config_changes++;
    end
    if (core_config_valid === 1'b1 && !last_valid) begin
      if (config_queue.size() == 0 || core_config !== config_queue[$]) begin
        fail("core_config_valid rose with a shadow that is not the newest committed bank");
      end else begin
        while (config_queue.size() > 1) begin
          void'(config_queue.pop_front());
          void'(config_time.pop_front());
        end
      end
    end
    if (rst_n === 1'b1 && core_config_valid !== 1'b0 && core_config_valid !== 1'b1) begin
      fail("core_config_valid unknown");
    end
    last_config = core_config;
    last_valid = core_config_valid === 1'b1;
    core_reset_sampled = rst_n === 1'b0;
  end

  realtime worst [string];

  // waits until the shadow holds the model's bank
  task automatic wait_landed(string category, string what, realtime start, realtime bound);
    config_t bank;
    realtime limit;
    bank = model_config();
    limit = start + bound + 4 * RING_PERIOD;
    while (!(core_config_valid === 1'b1 && core_config === bank) && $realtime < limit) begin
      @(posedge clk);
    end
    #(CORE_PERIOD / 4);
    if (!(core_config_valid === 1'b1 && core_config === bank)) begin
      fail($sformatf("%s: the bank did not land", what));
    end else if (state_time < start) begin
      fail($sformatf("%s: landing time %0.3f ns before the reference %0.3f ns", what, state_time, start));
    end else if (state_time - start > bound + 0.001) begin
      fail($sformatf("%s: landed after %0.3f ns, bound %0.3f ns", what, state_time - start, bound));
    end else begin
      if (!worst.exists(category) || state_time - start > worst[category]) worst[category] = state_time - start;
    end
  endtask

  // resets, driven on the falling edge of their own clock
  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    while (expected.size() > 0 && expected[$].due > ring_cycle) void'(expected.pop_back());
    repeat (cycles - 1) @(negedge ring_clk);
    model_reset();
    config_queue.delete();
    config_time.delete();
    config_queue.push_back(model_config());
    config_time.push_back(0);
    counters_known = 1'b0;
  endtask

  task automatic ring_release();
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_status = '0;
    counters_known = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic set_status(status_t value);
    @(negedge clk);
    core_status = value;
    status_model = value;
  endtask

  task automatic settle_status();
    #(2 * STATUS_AGE_BOUND);
    counters_known = 1'b1;
  endtask

  // tests
  task automatic test_reset_values();
    $display("reset values");
    status_known = 1'b1;
    read_all();
    if (core_config !== model_config() || core_config_valid !== 1'b1) begin
      fail("shadow does not hold the default bank after reset");
    end
  endtask

  task automatic test_write_read();
    $display("writes and reads");
    status_known = 1'b0;
    foreach (access_of[address]) begin
      write(address, $urandom);
    end
    foreach (unused_addresses[i]) begin
      write(unused_addresses[i], $urandom);
    end
    drain();
    #(10 * RING_PERIOD);
    status_known = 1'b1;
    read_all();
  endtask

  task automatic test_commit();
    int data_edge;
    $display("commit");
    for (int set = 0; set < 3; set++) begin
      status_known = 1'b0;
      write('h011 + 16 * (set % 2), $urandom);
      write('h091, $urandom);
      idle(1);
      write_register('h002, 32'(1 << set), data_edge);
      drain();
      wait_landed("commit, idle", $sformatf("commit of set %0d", set), ring_edge_time[data_edge], COMMIT_BOUND);
      #(4 * RING_PERIOD);
      status_known = 1'b1;
      read_all();
    end
  endtask

  task automatic test_protected();
    $display("read-only and unused addresses");
    write('h000, 32'hFFFF_FFFF);
    write('h003, 32'hFFFF_FFFF);
    write('h008, 32'h1234_5678);
    write('h00D, 32'h1234_5678);
    write('h050, 32'h1234_5678);
    write('h0C0, 32'h0000_0123);
    write('h0FF, 32'hFFFF_FFFF);
    write('hABC, 32'hFFFF_FFFF);
    read_all();
  endtask

  task automatic test_forwarding();
    logic [31:0] head;
    $display("forwarding");
    pass_through(header(1'b0, OP_WRITE, 8'd2, 12'h010), $urandom);
    pass_through(header(1'b0, OP_READ, 8'd0, 12'h000), $urandom);
    pass_through(header(1'b0, OP_WRITE, 8'hFF, 12'h011), $urandom);
    pass_through(header(1'b1, OP_WRITE, NODE, 12'h010), $urandom);
    pass_through(header(1'b1, OP_READ, NODE, 12'h000), $urandom);
    for (int op = 0; op < 8; op++) begin
      if (op != OP_WRITE && op != OP_READ) pass_through(header(1'b0, 3'(op), NODE, 12'h010), $urandom);
    end
    for (int i = 0; i < 20; i++) begin
      head = $urandom;
      if (head[27:20] == NODE && !head[31]) head[27:20] = 8'd7;
      pass_through(head, $urandom);
    end
    drain();
    read_all();
  endtask

  task automatic test_back_to_back();
    int data_edge;
    $display("back-to-back packets");
    status_known = 1'b0;
    for (int i = 0; i < 6; i++) begin
      write('h010, $urandom);
      write('h012, $urandom);
      read('h010);
      write('h002, 32'h1);
      read('h050);
      write('h010, $urandom);
      write_register('h002, 32'h5, data_edge);
      write('h0C8, $urandom);
    end
    drain();
    wait_landed("commit behind a transfer", "back-to-back commits", ring_edge_time[data_edge], BUSY_COMMIT_BOUND);

    // a second commit while the first one crosses
    for (int gap = 0; gap < 6; gap++) begin
      int first_edge;
      write('h010, $urandom);
      write('h020, $urandom);
      idle(1);
      write_register('h002, 32'h1, first_edge);
      idle(gap);
      write_register('h002, 32'h2, data_edge);
      drain();
      wait_landed("commit behind a transfer", $sformatf("commit %0d cycles behind another", 2 + gap),
                  ring_edge_time[data_edge], BUSY_COMMIT_BOUND);
      #(4 * RING_PERIOD);
    end
    status_known = 1'b1;
    read_all();
  endtask

  task automatic test_malformed();
    logic [31:0] head;
    $display("malformed packets");
    if (flags_model[2]) fail("framing flag set before the test");

    // header then idle
    drive(1'b1, 1'b1, header(1'b0, OP_WRITE, NODE, 12'h013));
    idle(1);
    flags_model[2] = 1'b1;
    read('h013);
    read('h004);
    write('h004, 32'h4);
    read('h004);

    // header then header, the second packet stands
    drive(1'b1, 1'b1, header(1'b0, OP_WRITE, NODE, 12'h013));
    flags_model[2] = 1'b1;
    write('h013, 32'hCAFE_0001);
    read('h013);
    read('h004);
    write('h004, 32'h4);

    // lone data flit, and an extra data flit after a packet
    idle(2);
    drive(1'b1, 1'b0, 32'hDEAD_BEEF);
    idle(1);
    flags_model[2] = 1'b1;
    read('h004);
    write('h004, 32'h4);
    write('h013, 32'hCAFE_0002);
    drive(1'b1, 1'b0, 32'hDEAD_BEEF);
    flags_model[2] = 1'b1;
    read('h013);
    read('h004);

    // a foreign packet cut short is not forwarded
    head = header(1'b0, OP_READ, 8'd9, 12'h000);
    drive(1'b1, 1'b1, head);
    idle(1);
    write('h004, 32'h4);
    read('h004);
    drain();
  endtask

  task automatic test_status();
    status_t value;
    $display("status snapshot");
    value.frames_in[0] = 16'h0011;
    value.frames_in[1] = 16'h0022;
    value.frames_out[0] = 16'h0010;
    value.frames_out[1] = 16'h0020;
    value.start_errors = 16'h0000;
    value.input_errors = 16'h0000;
    set_status(value);
    settle_status();
    for (int address = 'h008; address <= 'h00D; address++) read(address);
    read('h004);

    value.frames_in[0] = 16'hFFFF;
    value.frames_out[1] = 16'h1234;
    set_status(value);
    settle_status();
    for (int address = 'h008; address <= 'h00D; address++) read(address);
    read('h004);

    value.start_errors = 16'h0001;
    set_status(value);
    settle_status();
    flags_model[0] = 1'b1;
    read('h00C);
    read('h004);

    value.input_errors = 16'h0003;
    set_status(value);
    settle_status();
    flags_model[1] = 1'b1;
    read('h00D);
    read('h004);
    write('h004, 32'h3);
    read('h004);
    drain();

    // a counter that changes all the time is seen with a bounded age
    begin
      realtime set_time [int];
      realtime oldest;
      bit running;
      running = 1'b1;
      oldest = 0;
      fork
        begin
          for (int i = 0; i < 400; i++) begin
            value.frames_in[1] = 16'(i);
            set_status(value);
            set_time[i] = $realtime;
            #(CORE_PERIOD * $urandom_range(20));
          end
          running = 1'b0;
        end
        begin
          #(2 * STATUS_AGE_BOUND);
          while (running) begin
            int seen;
            @(posedge ring_clk);
            seen = int'(ring_status.frames_in[1]);
            if (set_time.exists(seen + 1) && $realtime - set_time[seen + 1] > oldest) oldest = $realtime - set_time[seen + 1];
          end
        end
      join
      if (oldest > STATUS_AGE_BOUND) fail($sformatf("status snapshot %0.3f ns old", oldest));
      worst["status age"] = oldest;
    end
    settle_status();
    read('h009);
    drain();
  endtask

  task automatic test_ring_reset();
    logic [31:0] head;
    realtime release_time;
    int release_edge;
    int data_edge;
    $display("ring reset in mid-packet, header in the first cycle after it");
    write('h010, 32'h0000_1111);
    idle(1);
    write_register('h002, 32'h1, data_edge);
    drain();
    wait_landed("commit, idle", "commit before ring reset", ring_edge_time[data_edge], COMMIT_BOUND);

    // header, then reset in place of the data flit
    drive(1'b1, 1'b1, header(1'b0, OP_WRITE, NODE, 12'h010));
    ring_reset(4);
    #(3 * CORE_PERIOD);
    @(posedge clk);
    @(posedge clk);
    if (core_config_valid !== 1'b0) fail("core_config_valid still high during a ring reset");
    @(negedge ring_clk);
    ring_release();
    release_edge = ring_cycle;
    head = header(1'b0, OP_READ, NODE, 12'h010);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = head;
    expect_flit(1'b1, head | 32'h8000_0000, '1);
    drive(1'b1, 1'b0, $urandom);
    expect_flit(1'b0, reset_of['h010], '1);
    wait (ring_cycle > release_edge);
    wait_landed("ring reset", "default bank after a ring reset", ring_edge_time[release_edge], RING_RESET_BOUND);
    read('h004);
    read('h050);
    drain();

    // data flit in the first cycle after the reset is discarded without an error
    ring_reset(4);
    @(negedge ring_clk);
    ring_release();
    ring_in_valid = 1'b1;
    ring_in_first = 1'b0;
    ring_in_data = 32'h1234_5678;
    drive(1'b1, 1'b0, 32'h1234_5679);
    idle(2);
    read('h004);
    write('h011, 32'h0000_0777);
    read('h011);
    drain();
    settle_status();
    status_known = 1'b1;
    read_all();
  endtask

  task automatic test_core_reset();
    realtime reset_time;
    realtime release_time;
    status_t value;
    int data_edge;
    $display("core reset alone");
    value = status_model;
    write('h012, 32'h0000_4321);
    idle(1);
    write_register('h002, 32'h7, data_edge);
    drain();
    wait_landed("commit, idle", "commit before core reset", ring_edge_time[data_edge], COMMIT_BOUND);
    for (int length = 1; length <= 8; length += 7) begin
      if (length > 1) begin
        value.frames_in[0] = 16'h0101;
        value.start_errors = '0;
        value.input_errors = '0;
        set_status(value);
        settle_status();
      end
      @(negedge clk);
      reset_time = $realtime + CORE_PERIOD / 2;
      core_reset(length);
      release_time = $realtime + CORE_PERIOD / 2;
      status_model = '0;
      wait_landed("core reset, from its start", $sformatf("bank after a core reset of %0d cycles", length), reset_time, CORE_RESET_BOUND);
      if (valid_rise_time < release_time + 2 * CORE_PERIOD - 0.001) begin
        fail("core_config_valid rose too soon after the core reset");
      end
      settle_status();
      status_known = 1'b1;
      read_all();
    end
  endtask

  task automatic test_both_resets();
    realtime release_time;
    int release_edge;
    $display("both resets");
    for (int order = 0; order < 2; order++) begin
      write('h013, $urandom);
      write('h002, 32'h1);
      drain();
      fork
        ring_reset(6);
        core_reset(30);
      join
      if (order == 0) begin
        #(3 * CORE_PERIOD);
        @(negedge ring_clk);
        ring_release();
        release_edge = ring_cycle;
        wait (ring_cycle > release_edge);
        wait_landed("ring reset", "both resets, ring released last", ring_edge_time[release_edge], RING_RESET_BOUND);
      end else begin
        @(negedge ring_clk);
        ring_release();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (40) @(negedge clk);
        release_time = $realtime + CORE_PERIOD / 2;
        rst_n = 1'b1;
        wait_landed("core reset, from its end", "both resets, core released last", release_time, 3 * CORE_PERIOD);
      end
      settle_status();
      status_known = 1'b1;
      read_all();
    end
  endtask

  // resets at every point of a transfer
  task automatic test_reset_sweep();
    int data_edge;
    $display("resets during transfers");
    status_known = 1'b0;
    for (int delay = 0; delay < 96; delay++) begin
      write('h010, $urandom);
      write_register('h002, 32'h1, data_edge);
      @(posedge ring_clk);
      #((delay % 48) * CORE_PERIOD);
      core_reset(delay < 48 ? 8 : 1);
      wait_landed("core reset, from its end", $sformatf("core reset %0d core cycles into a transfer", delay), $realtime, CORE_RESET_BOUND);
      drain();
    end
    for (int delay = 0; delay < 16; delay++) begin
      write('h010, $urandom);
      write_register('h002, 32'h1, data_edge);
      repeat (delay % 8) @(posedge ring_clk);
      #(delay * CORE_PERIOD);
      ring_reset(delay < 8 ? 4 : 1);
      @(negedge ring_clk);
      ring_release();
      wait_landed("ring reset, from the falling edge before it ends", $sformatf("ring reset %0d ring cycles into a transfer", delay), $realtime, RING_RESET_BOUND + RING_PERIOD);
      drain();
    end
    settle_status();
    status_known = 1'b1;
    read_all();
  endtask

  initial begin
    string directory;
    int file;

    if (!$value$plusargs("registers=%s", directory)) begin
      $fatal(1, "no +registers= directory");
    end
    file = $fopen({directory, "/register_count.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", register_count) != 1 || register_count == 0) begin
      $fatal(1, "cannot read the register table");
    end
    $fclose(file);
    $readmemh({directory, "/registers.hex"}, table_rows);
    for (int i = 0; i < register_count; i++) begin
      int address;
      address = int'(table_rows[i][55:44]);
      access_of[address] = int'(table_rows[i][43:40]);
      bits_of[address] = int'(table_rows[i][39:32]);
      reset_of[address] = table_rows[i][31:0];
    end

    core_status = '0;
    status_model = '0;
    model_reset();
    config_queue.push_back(model_config());
    config_time.push_back(0);

    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    idle(8);
    settle_status();

    test_reset_values();
    test_write_read();
    test_commit();
    test_protected();
    test_forwarding();
    test_back_to_back();
    test_malformed();
    test_status();
    test_ring_reset();
    test_core_reset();
    test_both_resets();
    test_reset_sweep();

    drain();
    foreach (worst[category]) begin
      $display("worst %s: %0.3f ns", category, worst[category]);
    end
    $display("flits checked %0d, shadow changes %0d, errors %0d", flits_checked, config_changes, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
