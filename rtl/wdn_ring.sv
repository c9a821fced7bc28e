module wdn_ring
  import wdn_pkg::*;
#(
  parameter logic [7:0] NODE_ID = 8'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,

  output config_t     committed,
  output logic        commit_strobe,
  input  logic        config_landed,
  input  logic        transfer_busy,
  input  status_t     status,
  input  logic        start_error_event,
  input  logic        input_error_event
);

  localparam logic [31:0] BLOCK_ID = 32'h5744_0100;

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_COMMIT = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_ERROR_FLAGS = 12'h004;
  localparam logic [11:0] ADDR_FRAMES_IN = 12'h008;
  localparam logic [11:0] ADDR_FRAMES_OUT = 12'h00A;
  localparam logic [11:0] ADDR_START_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_INPUT_ERRORS = 12'h00D;
  localparam logic [11:0] ADDR_PLANE = 12'h010;
  localparam logic [11:0] ADDR_WIDTH = 12'h080;
  localparam logic [11:0] ADDR_HEIGHT = 12'h081;
  localparam logic [11:0] ADDR_NOISE_VAR = 12'h088;
  localparam logic [11:0] ADDR_STRENGTH = 12'h091;
  localparam logic [11:0] ADDR_PARENT_SCALE = 12'h094;
  localparam logic [11:0] COMMITTED_OFFSET = 12'h040;

  localparam plane_params_t PLANE_RESET = '{
    stab_a: 16'd16384,
    stab_b: 24'd24,
    destab_c: 24'd1024,
    destab_d: 32'd0
  };

  localparam shared_params_t SHARED_RESET = '{
    enable: 1'b1,
    width: 12'd2048,
    height: 12'd2048,
    noise_var: wdn_defaults_pkg::NOISE_VAR_RESET,
    strength: {3{8'd16}},
    parent_scale: wdn_defaults_pkg::PARENT_SCALE_RESET
  };

  localparam config_t CONFIG_RESET = '{
    plane: {2{PLANE_RESET}},
    shared: SHARED_RESET
  };

  function automatic logic [31:0] bank_read(config_t bank, logic [11:0] address);
    logic [31:0] value;
    value = '0;
    if (address == ADDR_CONTROL) begin
      value[0] = bank.shared.enable;
    end
    for (int p = 0; p < 2; p++) begin
      if (address == ADDR_PLANE + 12'(16 * p)) begin
        value[15:0] = bank.plane[p].stab_a;
      end
      if (address == ADDR_PLANE + 12'(16 * p + 1)) begin
        value[23:0] = bank.plane[p].stab_b;
      end
      if (address == ADDR_PLANE + 12'(16 * p + 2)) begin
        value[23:0] = bank.plane[p].destab_c;
      end
      if (address == ADDR_PLANE + 12'(16 * p + 3)) begin
        value = bank.plane[p].destab_d;
      end
    end
    if (address == ADDR_WIDTH) begin
      value[11:0] = bank.shared.width;
    end
    if (address == ADDR_HEIGHT) begin
      value[11:0] = bank.shared.height;
    end
    for (int i = 0; i < 9; i++) begin
      if (address == ADDR_NOISE_VAR + 12'(i)) begin
        value[15:0] = bank.shared.noise_var[i];
      end
    end
    for (int l = 0; l < 3; l++) begin
      if (address == ADDR_STRENGTH + 12'(l)) begin
        value[7:0] = bank.shared.strength[l];
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (address == ADDR_PARENT_SCALE + 12'(i)) begin
        value[15:0] = bank.shared.parent_scale[i];
      end
    end
    return value;
  endfunction

  // pin registers
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_first <= ring_in_first;
    in_data <= ring_in_data;
  end

  // framing stage
  logic        mid_valid;
  logic        mid_first;
  logic [31:0] mid_data;
  logic        after_header;
  logic        framed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    mid_first <= in_first;
    mid_data <= in_data;
  end

  logic header_ok;
  logic header_bad;
  logic data_ok;
  logic data_bad;
  logic own_request;

  assign header_ok = mid_valid & mid_first & in_valid & !in_first;
  assign header_bad = mid_valid & mid_first & !(in_valid & !in_first);
  assign data_ok = mid_valid & !mid_first & after_header;
  assign data_bad = mid_valid & !mid_first & !after_header & framed;
  assign own_request = !mid_data[31]
                     & (mid_data[27:20] == NODE_ID)
                     & ((mid_data[30:28] == OP_WRITE) | (mid_data[30:28] == OP_READ));

  // flits before the first header after a reset are discarded without an error
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      after_header <= 1'b0;
      framed <= 1'b0;
    end else begin
      after_header <= header_ok;
      framed <= framed | (mid_valid & mid_first);
    end
  end

  // packet decode
  logic        packet_read;
  logic        packet_write;
  logic [11:0] packet_address;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_read <= 1'b0;
      packet_write <= 1'b0;
    end else begin
      packet_read <= header_ok & own_request & (mid_data[30:28] == OP_READ);
      packet_write <= header_ok & own_request & (mid_data[30:28] == OP_WRITE);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_ok) begin
      packet_address <= mid_data[11:0];
    end
  end

  logic register_write;
  assign register_write = data_ok & packet_write;

  // register read
  config_t     staging;
  logic [2:0]  error_flags;
  logic [31:0] read_data;
  logic [11:0] staged_address;

  assign staged_address = packet_address & ~COMMITTED_OFFSET;

  always_comb begin
    read_data = '0;
    if (packet_address[11:8] == 4'd0) begin
      if (packet_address[6]) begin
        read_data = bank_read(committed, staged_address);
      end else begin
        read_data = bank_read(staging, packet_address);
      end
    end
    case (packet_address)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_STATUS: read_data[1:0] = {transfer_busy, config_landed};
      ADDR_ERROR_FLAGS: read_data[2:0] = error_flags;
      ADDR_FRAMES_IN: read_data[15:0] = status.frames_in[0];
      ADDR_FRAMES_IN + 12'd1: read_data[15:0] = status.frames_in[1];
      ADDR_FRAMES_OUT: read_data[15:0] = status.frames_out[0];
      ADDR_FRAMES_OUT + 12'd1: read_data[15:0] = status.frames_out[1];
      ADDR_START_ERRORS: read_data[15:0] = status.start_errors;
      ADDR_INPUT_ERRORS: read_data[15:0] = status.input_errors;
      default: ;
    endcase
  end

  // output registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= header_ok | data_ok;
      ring_out_first <= header_ok;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_ok) begin
      ring_out_data <= {mid_data[31] | own_request, mid_data[30:0]};
    end else if (packet_read) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= mid_data;
    end
  end

  // staging bank
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staging <= CONFIG_RESET;
    end else if (register_write) begin
      if (packet_address == ADDR_CONTROL) begin
        staging.shared.enable <= mid_data[0];
      end
      for (int p = 0; p < 2; p++) begin
        if (packet_address == ADDR_PLANE + 12'(16 * p)) begin
          staging.plane[p].stab_a <= mid_data[15:0];
        end
        if (packet_address == ADDR_PLANE + 12'(16 * p + 1)) begin
          staging.plane[p].stab_b <= mid_data[23:0];
        end
        if (packet_address == ADDR_PLANE + 12'(16 * p + 2)) begin
          staging.plane[p].destab_c <= mid_data[23:0];
        end
        if (packet_address == ADDR_PLANE + 12'(16 * p + 3)) begin
          staging.plane[p].destab_d <= mid_data;
        end
      end
      if (packet_address == ADDR_WIDTH) begin
        staging.shared.width <= mid_data[11:0];
      end
      if (packet_address == ADDR_HEIGHT) begin
        staging.shared.height <= mid_data[11:0];
      end
      for (int i = 0; i < 9; i++) begin
        if (packet_address == ADDR_NOISE_VAR + 12'(i)) begin
          staging.shared.noise_var[i] <= mid_data[15:0];
        end
      end
      for (int l = 0; l < 3; l++) begin
        if (packet_address == ADDR_STRENGTH + 12'(l)) begin
          staging.shared.strength[l] <= mid_data[7:0];
        end
      end
      for (int i = 0; i < 6; i++) begin
        if (packet_address == ADDR_PARENT_SCALE + 12'(i)) begin
          staging.shared.parent_scale[i] <= mid_data[15:0];
        end
      end
    end
  end

  // committed bank
  logic [2:0] commit_sets;
  assign commit_sets = (register_write & (packet_address == ADDR_COMMIT)) ? mid_data[2:0] : 3'b000;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed <= CONFIG_RESET;
    end else begin
      if (commit_sets[0]) begin
        committed.plane[0] <= staging.plane[0];
      end
      if (commit_sets[1]) begin
        committed.plane[1] <= staging.plane[1];
      end
      if (commit_sets[2]) begin
        committed.shared <= staging.shared;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_strobe <= 1'b0;
    end else begin
      commit_strobe <= |commit_sets;
    end
  end

  // error flags, set wins over clear
  logic [2:0] error_events;
  logic [2:0] error_clear;

  assign error_events = {header_bad | data_bad, input_error_event, start_error_event};
  assign error_clear = (register_write & (packet_address == ADDR_ERROR_FLAGS)) ? mid_data[2:0] : 3'b000;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

endmodule
