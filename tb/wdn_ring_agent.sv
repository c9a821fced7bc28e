module wdn_ring_agent #(
  parameter int NODE = 1
) (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        in_valid,
  output logic        in_first,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic        out_first,
  input  logic [31:0] out_data
);
  import wdn_tb_pkg::*;

  typedef struct packed {
    logic        rst_n;
    logic        valid;
    logic        first;
    logic [31:0] data;
  } flit_t;

  logic [31:0] defaults [0:255];
  logic [31:0] registers [0:255];

  // ring posedges so far, and the flits sampled at each
  longint edges = 0;
  flit_t entered [longint];

  bit release_pending = 0;
  bit release_packet = 0;
  bit packet_open = 0;
  logic [31:0] open_header = 0;
  longint processed = 0;
  logic [31:0] responses [longint];
  longint last_data_entry = 0;
  longint commit_entry = -1;
  realtime commit_time = 0;
  event commit_sampled;

  initial begin
    ring_rst_n = 0;
    in_valid = 0;
    in_first = 0;
    in_data = 0;
    $readmemh("tests/cases/register_defaults.hex", defaults);
    foreach (registers[address])
      registers[address] = defaults[address];
  end

  always @(posedge ring_clk) begin
    edges = edges + 1;
    entered[edges] = '{rst_n: ring_rst_n, valid: in_valid, first: in_first, data: in_data};
    if (edges == commit_entry) begin
      commit_time = $realtime;
      -> commit_sampled;
    end
  end

  // driving, one flit a ring cycle on the falling edge

  task automatic random_flit();
    in_valid = 1'($urandom);
    in_first = 1'($urandom);
    in_data = $urandom;
  endtask

  // A pending release raises ring_rst_n and fills the synchronizer's cycles with random flits,
  // so that the flit asked for lands in the first cycle after the reset.
  task automatic flit(input logic valid, input logic first, input logic [31:0] data);
    @(negedge ring_clk);
    if (release_pending) begin
      ring_rst_n = 1;
      release_pending = 0;
      for (int i = 0; i < SYNC_CYCLES; i++) begin
        if (i > 0)
          @(negedge ring_clk);
        random_flit();
        if (release_packet && i < 2) begin
          in_valid = 1;
          in_first = i == 0;
          in_data = i == 0 ? header(OP_WRITE, NODE, ADDR_PLANE_0 + 1) : 32'h0000_0777;
        end
      end
      release_packet = 0;
      @(negedge ring_clk);
    end
    in_valid = valid;
    in_first = valid ? first : 1'($urandom);
    in_data = valid ? data : $urandom;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      flit(0, 0, 0);
  endtask

  function automatic logic [31:0] header(int op, int node, int address, int reserved = 0);
    return {1'b0, 3'(op), 8'(node), 8'(reserved), 12'(address)};
  endfunction

  // the index of the ring edge that samples the flit driven last
  function automatic longint next_entry();
    return edges + 1;
  endfunction

  task automatic send(input int op, input int address, input logic [31:0] data, output longint data_entry);
    flit(1, 1, header(op, NODE, address));
    if (op == OP_WRITE && address == ADDR_COMMIT)
      commit_entry = edges + 2;
    flit(1, 0, data);
    data_entry = next_entry();
    last_data_entry = data_entry;
  endtask

  task automatic await_response(input longint data_entry, output logic [31:0] data);
    while (processed < data_entry)
      @(negedge ring_clk);
    if (responses.exists(data_entry))
      data = responses[data_entry];
    else
      data = 'x;
  endtask

  task automatic write(input int address, input logic [31:0] data);
    longint entry;
    logic [31:0] answer;
    send(OP_WRITE, address, data, entry);
    idle(1);
    await_response(entry, answer);
  endtask

  task automatic read(input int address, output logic [31:0] data);
    longint entry;
    send(OP_READ, address, $urandom, entry);
    idle(1);
    await_response(entry, data);
  endtask

  task automatic read_check(input int address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic commit(input int sets);
    write(ADDR_COMMIT, sets);
  endtask

  task automatic wait_commit_sampled();
    @(commit_sampled);
  endtask

  // reads whose answer the monitor checks against the register model
  task automatic read_model(input int address);
    logic [31:0] data;
    read(address, data);
  endtask

  // packets back to back, with no idle cycle between them

  task automatic burst_read(input int address);
    longint entry;
    send(OP_READ, address, $urandom, entry);
  endtask

  task automatic burst_write(input int address, input logic [31:0] data);
    longint entry;
    send(OP_WRITE, address, data, entry);
  endtask

  task automatic burst_flits(input logic [31:0] head, input logic [31:0] data);
    flit(1, 1, head);
    flit(1, 0, data);
    last_data_entry = next_entry();
  endtask

  task automatic burst_end();
    logic [31:0] data;
    idle(1);
    await_response(last_data_entry, data);
  endtask

  // every register and committed copy, and unused addresses next to them
  task automatic read_all();
    for (int address = 0; address < 'h100; address++)
      if (register_mask(address) != 0 || (address & 'h0F) == 'h0F || (address & 'h3F) == 'h14)
        burst_read(address);
    burst_end();
  endtask

  task automatic write_plane(input int plane, input plane_set_t set);
    int base = plane ? ADDR_PLANE_1 : ADDR_PLANE_0;
    write(base, set.a);
    write(base + 1, set.b);
    write(base + 2, set.c);
    write(base + 3, set.d);
  endtask

  // holds ring_rst_n low for length ring cycles. The first cycle can carry the data flit of a
  // packet whose header went just before, and the rest carry random flits, or with writes set,
  // a write to PLANE_0 while the pin is low and one to PLANE_0 + 1 after it rises. The release is
  // left to the next flit driven.
  task automatic reset(input int length, input bit cut_packet = 0, input bit writes = 0);
    if (release_pending)
      flit(0, 0, 0);
    @(negedge ring_clk);
    ring_rst_n = 0;
    random_flit();
    if (cut_packet) begin
      in_valid = 1;
      in_first = 0;
    end
    for (int i = 1; i < length; i++) begin
      @(negedge ring_clk);
      random_flit();
      if (writes && i < 3) begin
        in_valid = 1;
        in_first = i == 1;
        in_data = i == 1 ? header(OP_WRITE, NODE, ADDR_PLANE_0) : 32'h0000_0555;
      end
    end
    release_packet = writes;
    release_pending = 1;
  endtask

  // reset from time 0
  task automatic hold_reset(input int length);
    while (edges < length - 1) begin
      @(negedge ring_clk);
      random_flit();
    end
    release_pending = 1;
  endtask

  // asserts the reset some cycles after a commit's data flit, leaving the flits to the commit.
  task automatic reset_after(input int delay, input int length);
    repeat (delay)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (length - 1)
      @(negedge ring_clk);
    release_pending = 1;
  endtask

  // register model, in arrival order

  function automatic void apply_write(int address, logic [31:0] data);
    if (address > 'hFF)
      return;
    if (address == ADDR_COMMIT) begin
      if (data[0])
        for (int i = 0; i < 4; i++)
          registers[ADDR_PLANE_0 + COMMITTED_OFFSET + i] = registers[ADDR_PLANE_0 + i];
      if (data[1])
        for (int i = 0; i < 4; i++)
          registers[ADDR_PLANE_1 + COMMITTED_OFFSET + i] = registers[ADDR_PLANE_1 + i];
      if (data[2]) begin
        registers[ADDR_CONTROL + COMMITTED_OFFSET] = registers[ADDR_CONTROL];
        for (int shared = 'h080; shared < 'h0C0; shared++)
          registers[shared + COMMITTED_OFFSET] = registers[shared];
      end
      return;
    end
    if (is_staging(address))
      registers[address] = data & register_mask(address);
  endfunction

  function automatic logic [31:0] expected_read(int address);
    if (address > 'hFF)
      return 0;
    return registers[address];
  endfunction

  function automatic void reset_model();
    foreach (registers[address])
      registers[address] = defaults[address];
    packet_open = 0;
  endfunction

  function automatic void report(string message);
    fail({"ring: ", message});
  endfunction

  function automatic void expect_flit(longint edge_out, bit valid, bit first, logic [31:0] data,
                                      bit check_data = 1);
    if (out_valid !== valid) begin
      report($sformatf("edge %0d: ring_out_valid %b, expected %b%s", edge_out, out_valid, valid,
                       valid ? $sformatf(" (flit 0x%08h)", data) : ""));
      return;
    end
    if (!valid)
      return;
    if (out_first !== first)
      report($sformatf("edge %0d: ring_out_first %b, expected %b", edge_out, out_first, first));
    if (check_data && out_data !== data)
      report($sformatf("edge %0d: ring_out_data 0x%08h, expected 0x%08h", edge_out, out_data, data));
  endfunction

  // the reset lasts, for the flits, from the first edge that samples ring_rst_n low until the
  // synchronized release three edges after the first edge that samples it high.
  function automatic bit in_reset(longint entry);
    for (longint back = entry - SYNC_CYCLES; back <= entry; back++)
      if (entered.exists(back) && !entered[back].rst_n)
        return 1;
    return 0;
  endfunction

  // at a falling edge ring_out holds what the node put out at edge edges, which must be the flit
  // that entered at edge edges - 2. Flits that enter during a reset, and a header whose data flit
  // does, may be forwarded or answered, so their output is not checked, and they take no effect.
  always @(negedge ring_clk) begin
    longint entry;
    flit_t now;
    flit_t following;
    bit complete;
    bit own;
    int address;
    entry = edges - 2;
    if (entry >= 1 && entered.exists(entry + 1)) begin
      now = entered[entry];
      following = entered[entry + 1];
      complete = !in_reset(entry + 1) && following.valid && !following.first;
      if (in_reset(entry)) begin
        reset_model();
      end else if (now.valid && now.first) begin
        packet_open = complete;
        open_header = now.data;
        own = !now.data[31] && (now.data[30:28] == OP_WRITE || now.data[30:28] == OP_READ)
              && now.data[27:20] == NODE;
        if (complete)
          expect_flit(entry + 2, 1, 1, own ? (now.data | 32'h8000_0000) : now.data);
        else if (!in_reset(entry + 1))
          expect_flit(entry + 2, 0, 0, 0);
      end else if (now.valid && packet_open) begin
        own = !open_header[31] && open_header[27:20] == NODE
              && (open_header[30:28] == OP_WRITE || open_header[30:28] == OP_READ);
        address = int'(open_header[11:0]);
        if (own && open_header[30:28] == OP_READ) begin
          expect_flit(entry + 2, 1, 0, expected_read(address), !is_volatile(address));
          responses[entry] = out_data;
        end else if (own) begin
          expect_flit(entry + 2, 1, 0, now.data);
          responses[entry] = out_data;
          apply_write(address, now.data);
        end else begin
          expect_flit(entry + 2, 1, 0, now.data);
        end
        packet_open = 0;
      end else begin
        packet_open = 0;
        expect_flit(entry + 2, 0, 0, 0);
      end
      processed = entry;
    end
  end

endmodule
