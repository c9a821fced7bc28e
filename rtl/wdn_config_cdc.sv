module wdn_config_cdc
  import wdn_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  config_t ring_config,
  input  logic    ring_commit,
  output logic    ring_config_landed,
  output logic    ring_transfer_busy,
  output status_t ring_status,
  output logic    ring_start_error_event,
  output logic    ring_input_error_event,

  input  logic    clk,
  input  logic    rst_n,
  output config_t core_config,
  output logic    core_config_valid,
  input  status_t core_status
);

  // After a core reset the status sender waits 63 core cycles before it loads
  // a new snapshot, because the ring side may still capture the request that
  // the reset cut for three ring cycles (64 core cycles are 45.7 ns, against 30 ns).
  localparam int STATUS_HOLDOFF_BITS = 6;

  logic    acknowledge;
  logic    status_request;
  logic    status_acknowledge;

  // configuration, ring side
  config_t transfer_data;
  logic    request;
  logic    ring_reset_marker;
  logic    dirty;
  logic    acknowledge_ring;
  logic    core_valid_ring;
  logic    transfer_start;

  wdn_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  wdn_sync u_core_valid_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_config_valid),
    .q     (core_valid_ring)
  );

  // The marker stays high for the reset and one cycle after it, so the core
  // drops its valid flag before the first request after the reset can rise.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_marker <= 1'b1;
    end else begin
      ring_reset_marker <= 1'b0;
    end
  end

  assign transfer_start = !ring_reset_marker
                        & !request
                        & !acknowledge_ring
                        & (dirty | ring_commit | !core_valid_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (transfer_start) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end
      if (transfer_start) begin
        dirty <= 1'b0;
      end else if (ring_commit) begin
        dirty <= 1'b1;
      end
    end
  end

  // no reset, so that a reset of this side never changes data the core may be sampling
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && transfer_start) begin
      transfer_data <= ring_config;
    end
  end

  assign ring_transfer_busy = request;
  assign ring_config_landed = !ring_reset_marker & !dirty & !request & !ring_commit & core_valid_ring;

  // configuration, core side
  logic request_core;
  logic marker_core;
  logic capture;

  wdn_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  wdn_sync u_marker_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_marker),
    .q     (marker_core)
  );

  assign capture = request_core & !acknowledge & !marker_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      core_config_valid <= 1'b0;
    end else begin
      acknowledge <= request_core & !marker_core;
      if (marker_core) begin
        core_config_valid <= 1'b0;
      end else if (capture) begin
        core_config_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      core_config <= transfer_data;
    end
  end

  // status, core side
  logic [STATUS_HOLDOFF_BITS-1:0] holdoff;
  logic    holdoff_done;
  logic    status_acknowledge_core;
  logic    status_first;
  logic    status_start;
  status_t status_data;
  logic    status_baseline;

  wdn_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  assign holdoff_done = &holdoff;
  assign status_start = holdoff_done & !status_request & !status_acknowledge_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
      status_request <= 1'b0;
      status_first <= 1'b1;
    end else begin
      if (!holdoff_done) begin
        holdoff <= holdoff + 1'b1;
      end
      if (status_start) begin
        status_request <= 1'b1;
        status_first <= 1'b0;
      end else if (status_acknowledge_core) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && status_start) begin
      status_data <= core_status;
      status_baseline <= status_first;
    end
  end

  // status, ring side
  logic status_request_ring;
  logic status_capture;
  logic status_held;
  status_t status_reference;
  logic status_comparable;

  wdn_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  assign status_capture = status_request_ring & !status_acknowledge;

  // The first snapshot after a core reset holds counts that restarted at
  // zero, so it is compared with zero. The first after a ring reset alone has
  // no earlier snapshot to compare with and raises no event.
  assign status_reference = status_baseline ? '0 : ring_status;
  assign status_comparable = status_held | status_baseline;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      status_held <= 1'b0;
      ring_status <= '0;
      ring_start_error_event <= 1'b0;
      ring_input_error_event <= 1'b0;
    end else begin
      status_acknowledge <= status_request_ring;
      ring_start_error_event <= status_capture
                              & status_comparable
                              & (status_data.start_errors != status_reference.start_errors);
      ring_input_error_event <= status_capture
                              & status_comparable
                              & (status_data.input_errors != status_reference.input_errors);
      if (status_capture) begin
        ring_status <= status_data;
        status_held <= 1'b1;
      end
    end
  end

  // handshake rules
  property request_held_until_acknowledge;
    @(posedge ring_clk) disable iff (!ring_rst_n)
      (request & !acknowledge_ring) |=> request;
  endproperty

  property request_waits_for_idle;
    @(posedge ring_clk) disable iff (!ring_rst_n)
      (!request & acknowledge_ring) |=> !request;
  endproperty

  property transfer_data_stable;
    @(posedge ring_clk) disable iff (!ring_rst_n)
      request |=> (!request | $stable(transfer_data));
  endproperty

  property request_after_marker;
    @(posedge ring_clk) disable iff (!ring_rst_n)
      request |-> !ring_reset_marker;
  endproperty

  property acknowledge_follows_request;
    @(posedge clk) disable iff (!rst_n)
      acknowledge |-> $past(request_core);
  endproperty

  property shadow_changes_on_capture;
    @(posedge clk) disable iff (!rst_n)
      !$past(capture) |-> $stable(core_config);
  endproperty

  property status_request_held;
    @(posedge clk) disable iff (!rst_n)
      (status_request & !status_acknowledge_core) |=> status_request;
  endproperty

  property status_request_waits_for_idle;
    @(posedge clk) disable iff (!rst_n)
      (!status_request & status_acknowledge_core) |=> !status_request;
  endproperty

  property status_data_stable;
    @(posedge clk) disable iff (!rst_n)
      status_request |=> (!status_request | $stable(status_data));
  endproperty

  property status_acknowledge_follows_request;
    @(posedge ring_clk) disable iff (!ring_rst_n)
      status_acknowledge |-> $past(status_request_ring);
  endproperty

  assert property (request_held_until_acknowledge);
  assert property (request_waits_for_idle);
  assert property (transfer_data_stable);
  assert property (request_after_marker);
  assert property (acknowledge_follows_request);
  assert property (shadow_changes_on_capture);
  assert property (status_request_held);
  assert property (status_request_waits_for_idle);
  assert property (status_data_stable);
  assert property (status_acknowledge_follows_request);

endmodule
