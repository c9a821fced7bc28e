module wdn_shrink_params #(
  parameter int SETS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [SETS-1:0][15:0] noise_var,
  input  logic [7:0]            strength,
  output logic [SETS-1:0][27:0] window_offset,
  output logic [SETS-1:0][38:0] gain_numerator,
  output logic [SETS-1:0]       offset_ready,
  output logic [SETS-1:0]       gain_ready
);

  localparam logic [14:0] SQRT3_CONSTANT = 15'd21284;

  logic        busy_q;
  logic        gain_phase_q;
  logic [1:0]  set_q;
  logic [3:0]  step_q;
  logic [38:0] accumulator_q;
  logic [23:0] noise_q;
  logic [15:0] selected_noise_var;
  logic        multiplier_bit;
  logic [23:0] addend;
  logic [38:0] next_accumulator;
  logic        phase_done;

  // The registers stay constant from load to the end of the job, so n = NV * STR
  // and U = n * 21284 are built by shift and add, one multiplier bit a cycle and
  // one set after the other.
  always_comb begin
    selected_noise_var = '0;
    for (int s = 0; s < SETS; s++) begin
      if (set_q == 2'(s)) begin
        selected_noise_var = noise_var[s];
      end
    end
  end

  // multiplier bits, most significant first
  assign multiplier_bit = gain_phase_q ? SQRT3_CONSTANT[4'd14 - step_q] : strength[3'(4'd7 - step_q)];
  assign addend = gain_phase_q ? noise_q : 24'(selected_noise_var);
  assign next_accumulator = {accumulator_q[37:0], 1'b0} + (multiplier_bit ? 39'(addend) : 39'd0);
  assign phase_done = busy_q && (step_q == (gain_phase_q ? 4'd14 : 4'd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      gain_phase_q <= 1'b0;
      set_q <= '0;
      step_q <= '0;
    end else if (load) begin
      busy_q <= 1'b1;
      gain_phase_q <= 1'b0;
      set_q <= '0;
      step_q <= '0;
    end else if (phase_done) begin
      step_q <= '0;
      gain_phase_q <= !gain_phase_q;
      if (gain_phase_q) begin
        set_q <= set_q + 2'd1;
        busy_q <= (set_q != 2'(SETS - 1));
      end
    end else if (busy_q) begin
      step_q <= step_q + 4'd1;
    end
  end

  // a single set keeps U in the accumulator, which stops with the last phase
  always_ff @(posedge clk) begin
    if (load || (phase_done && (!gain_phase_q || SETS > 1))) begin
      accumulator_q <= '0;
    end else if (busy_q) begin
      accumulator_q <= next_accumulator;
    end
  end

  // n at the end of the first phase, 9n one cycle later
  always_ff @(posedge clk) begin
    if (phase_done && !gain_phase_q) begin
      noise_q <= next_accumulator[23:0];
    end
    for (int s = 0; s < SETS; s++) begin
      if (busy_q && gain_phase_q && step_q == '0 && set_q == 2'(s)) begin
        window_offset[s] <= {1'b0, noise_q, 3'd0} + 28'(noise_q);
      end
    end
  end

  if (SETS == 1) begin : g_single
    assign gain_numerator[0] = accumulator_q;
  end else begin : g_sets
    always_ff @(posedge clk) begin
      for (int s = 0; s < SETS; s++) begin
        if (phase_done && gain_phase_q && set_q == 2'(s)) begin
          gain_numerator[s] <= next_accumulator;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      offset_ready <= '0;
      gain_ready <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (busy_q && gain_phase_q && step_q == '0 && set_q == 2'(s)) begin
          offset_ready[s] <= 1'b1;
        end
        if (phase_done && gain_phase_q && set_q == 2'(s)) begin
          gain_ready[s] <= 1'b1;
        end
      end
    end
  end

endmodule
