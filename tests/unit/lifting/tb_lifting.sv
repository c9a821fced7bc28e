module tb_lifting;
  import wdn_pkg::*;

  localparam int MAX_PIXELS = 4 * 64 * 2048;
  localparam int Z_CYCLE = 24;
  localparam int OUT_CYCLE = 72;
  localparam int FIRST_SLOT = 3;

  int    width = 1024;
  int    height = 32;
  int    frame_count = 2;
  string folder = ".";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [11:0] z_pixels [MAX_PIXELS];
  logic [17:0] z_expected [MAX_PIXELS];

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("frames=%d", frame_count));
    $readmemh({folder, "/z.hex"}, z_pixels, 0, frame_count * height * width - 1);
    $readmemh({folder, "/out.hex"}, z_expected, 0, frame_count * height * width - 1);
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
  end

  // slot grid and frame table
  frame_bus_t frame_bus;
  int         cycle_in_slot;
  int         slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_in_slot <= 0;
      slot <= 0;
    end else if (cycle_in_slot == width / 2 - 1) begin
      cycle_in_slot <= 0;
      slot <= slot + 1;
    end else begin
      cycle_in_slot <= cycle_in_slot + 1;
    end
  end

  always_comb begin
    frame_bus = '0;
    frame_bus.slot_start = rst_n && (cycle_in_slot == 0);
    frame_bus.slot_index = SLOT_BITS'(slot);
    frame_bus.slot_cycle = CYCLE_BITS'(cycle_in_slot);
    frame_bus.width = 12'(width);
    frame_bus.height = 12'(height);
    for (int f = 0; f < frame_count; f++) begin
      frame_bus.frames[f].start_slot = 16'(FIRST_SLOT + f * height);
      frame_bus.frames[f].valid = rst_n && (slot >= FIRST_SLOT + f * height)
                                  && (slot < FIRST_SLOT + f * height + height + 34);
    end
  end

  // stabilizer stream
  logic             z_valid;
  logic [1:0]       z_frame;
  logic [1:0][17:0] z_data;

  // row r of frame f takes its pairs from cycle Z_CYCLE of slot r on
  int z_time;
  int z_row;

  always_comb begin
    z_time = (slot - FIRST_SLOT) * (width / 2) + cycle_in_slot - Z_CYCLE;
    z_row = z_time / (width / 2);
    z_valid = rst_n && (z_time >= 0) && (z_row < frame_count * height);
    z_frame = 2'(z_row / height);
    z_data[0] = z_valid ? 18'(z_pixels[2 * z_time]) : '0;
    z_data[1] = z_valid ? 18'(z_pixels[2 * z_time + 1]) : '0;
  end

  // design
  logic             ll1_start;
  logic [1:0]       ll1_frame;
  logic [10:0]      ll1_row;
  logic             ll1_valid;
  logic             ll1_last;
  logic [17:0]      ll1_data;
  logic [2:0]          l1_raw_wr_start;
  logic [2:0][1:0]     l1_raw_wr_frame;
  logic [2:0][10:0]    l1_raw_wr_row;
  logic [2:0]          l1_raw_wr_push;
  logic [2:0]          l1_raw_wr_last;
  logic [2:0][15:0]    l1_raw_wr_data;
  logic [1:0]       l1_dprev_rd_start;
  logic [1:0][1:0]  l1_dprev_rd_frame;
  logic [1:0][10:0] l1_dprev_rd_row;
  logic [1:0]       l1_dprev_rd_pop;
  logic [1:0][15:0] l1_dprev_rd_data;
  logic [2:0][1:0]       l1_inv_rd_start;
  logic [2:0][1:0][1:0]  l1_inv_rd_frame;
  logic [2:0][1:0][10:0] l1_inv_rd_row;
  logic [2:0][1:0]       l1_inv_rd_pop;
  logic [2:0][1:0][15:0] l1_inv_rd_data;

  logic             ll2_start;
  logic [1:0]       ll2_frame;
  logic [10:0]      ll2_row;
  logic             ll2_valid;
  logic             ll2_last;
  logic [17:0]      ll2_data;
  logic [2:0]          l2_raw_wr_start;
  logic [2:0][1:0]     l2_raw_wr_frame;
  logic [2:0][10:0]    l2_raw_wr_row;
  logic [2:0]          l2_raw_wr_push;
  logic [2:0]          l2_raw_wr_last;
  logic [2:0][15:0]    l2_raw_wr_data;
  logic [1:0]       l2_dprev_rd_start;
  logic [1:0][1:0]  l2_dprev_rd_frame;
  logic [1:0][10:0] l2_dprev_rd_row;
  logic [1:0]       l2_dprev_rd_pop;
  logic [1:0][15:0] l2_dprev_rd_data;
  logic [2:0][1:0]       l2_inv_rd_start;
  logic [2:0][1:0][1:0]  l2_inv_rd_frame;
  logic [2:0][1:0][10:0] l2_inv_rd_row;
  logic [2:0][1:0]       l2_inv_rd_pop;
  logic [2:0][1:0][15:0] l2_inv_rd_data;

  logic             ll3_start;
  logic [1:0]       ll3_frame;
  logic [10:0]      ll3_row;
  logic             ll3_valid;
  logic             ll3_last;
  logic [17:0]      ll3_data;
  logic [2:0]          l3_raw_wr_start;
  logic [2:0][1:0]     l3_raw_wr_frame;
  logic [2:0][10:0]    l3_raw_wr_row;
  logic [2:0]          l3_raw_wr_push;
  logic [2:0]          l3_raw_wr_last;
  logic [2:0][15:0]    l3_raw_wr_data;
  logic [1:0]       l3_dprev_rd_start;
  logic [1:0][1:0]  l3_dprev_rd_frame;
  logic [1:0][10:0] l3_dprev_rd_row;
  logic [1:0]       l3_dprev_rd_pop;
  logic [1:0][15:0] l3_dprev_rd_data;
  logic [2:0][1:0]       l3_inv_rd_start;
  logic [2:0][1:0][1:0]  l3_inv_rd_frame;
  logic [2:0][1:0][10:0] l3_inv_rd_row;
  logic [2:0][1:0]       l3_inv_rd_pop;
  logic [2:0][1:0][15:0] l3_inv_rd_data;

  logic [3:0]       n01_rd_start;
  logic [3:0][1:0]  n01_rd_frame;
  logic [3:0][10:0] n01_rd_row;
  logic [3:0]       n01_rd_pop;
  logic [3:0][15:0] n01_rd_data;
  logic [1:0]       n01_wr_start;
  logic [1:0][1:0]  n01_wr_frame;
  logic [1:0][10:0] n01_wr_row;
  logic [1:0]       n01_wr_push;
  logic [1:0]       n01_wr_last;
  logic [1:0][15:0] n01_wr_data;
  logic [3:0]       n23_rd_start;
  logic [3:0][1:0]  n23_rd_frame;
  logic [3:0][10:0] n23_rd_row;
  logic [3:0]       n23_rd_pop;
  logic [3:0][15:0] n23_rd_data;
  logic [1:0]       n23_wr_start;
  logic [1:0][1:0]  n23_wr_frame;
  logic [1:0][10:0] n23_wr_row;
  logic [1:0]       n23_wr_push;
  logic [1:0]       n23_wr_last;
  logic [1:0][15:0] n23_wr_data;
  logic [3:0]       s6_fwd_rd_start;
  logic [3:0][1:0]  s6_fwd_rd_frame;
  logic [3:0][10:0] s6_fwd_rd_row;
  logic [3:0]       s6_fwd_rd_pop;
  logic [3:0][15:0] s6_fwd_rd_data;
  logic [1:0]       s6_fwd_wr_start;
  logic [1:0][1:0]  s6_fwd_wr_frame;
  logic [1:0][10:0] s6_fwd_wr_row;
  logic [1:0]       s6_fwd_wr_push;
  logic [1:0]       s6_fwd_wr_last;
  logic [1:0][15:0] s6_fwd_wr_data;
  logic             ll3_ring_rd_start;
  logic [1:0]       ll3_ring_rd_frame;
  logic [10:0]      ll3_ring_rd_row;
  logic             ll3_ring_rd_pop;
  logic [15:0]      ll3_ring_rd_data;
  logic [1:0]       state3_rd_start;
  logic [1:0][1:0]  state3_rd_frame;
  logic [1:0][10:0] state3_rd_row;
  logic [1:0]       state3_rd_pop;
  logic [1:0][15:0] state3_rd_data;
  logic [1:0]       state3_wr_start;
  logic [1:0][1:0]  state3_wr_frame;
  logic [1:0][10:0] state3_wr_row;
  logic [1:0]       state3_wr_push;
  logic [1:0]       state3_wr_last;
  logic [1:0][15:0] state3_wr_data;
  logic [1:0]       state2_rd_start;
  logic [1:0][1:0]  state2_rd_frame;
  logic [1:0][10:0] state2_rd_row;
  logic [1:0]       state2_rd_pop;
  logic [1:0][15:0] state2_rd_data;
  logic [1:0]       state2_wr_start;
  logic [1:0][1:0]  state2_wr_frame;
  logic [1:0][10:0] state2_wr_row;
  logic [1:0]       state2_wr_push;
  logic [1:0]       state2_wr_last;
  logic [1:0][15:0] state2_wr_data;
  logic [3:0]       state1_rd_start;
  logic [3:0][1:0]  state1_rd_frame;
  logic [3:0][10:0] state1_rd_row;
  logic [3:0]       state1_rd_pop;
  logic [3:0][15:0] state1_rd_data;
  logic [1:0]       state1_wr_start;
  logic [1:0][1:0]  state1_wr_frame;
  logic [1:0][10:0] state1_wr_row;
  logic [1:0]       state1_wr_push;
  logic [1:0]       state1_wr_last;
  logic [1:0][15:0] state1_wr_data;
  logic             ll2_ring_rd_start;
  logic [1:0]       ll2_ring_rd_frame;
  logic [10:0]      ll2_ring_rd_row;
  logic             ll2_ring_rd_pop;
  logic [15:0]      ll2_ring_rd_data;
  logic [1:0]       ll2_ring_wr_start;
  logic [1:0][1:0]  ll2_ring_wr_frame;
  logic [1:0][10:0] ll2_ring_wr_row;
  logic [1:0]       ll2_ring_wr_push;
  logic [1:0]       ll2_ring_wr_last;
  logic [1:0][15:0] ll2_ring_wr_data;
  logic             ll1_ring_rd_start;
  logic [1:0]       ll1_ring_rd_frame;
  logic [10:0]      ll1_ring_rd_row;
  logic             ll1_ring_rd_pop;
  logic [15:0]      ll1_ring_rd_data;
  logic [1:0]       ll1_ring_wr_start;
  logic [1:0][1:0]  ll1_ring_wr_frame;
  logic [1:0][10:0] ll1_ring_wr_row;
  logic [1:0]       ll1_ring_wr_push;
  logic [1:0]       ll1_ring_wr_last;
  logic [1:0][15:0] ll1_ring_wr_data;
  logic             out_valid;
  logic [1:0]       out_frame;
  logic [1:0][17:0] out_z;
  int               store_errors [3];
  int               raw_rows [3];

  // the LL streams name their frame and row with the start alone, so both are
  // inverted in every cycle without a start on the way into the next level.
  logic [1:0]       ll1_frame_in;
  logic [10:0]      ll1_row_in;
  logic [1:0]       ll2_frame_in;
  logic [10:0]      ll2_row_in;

  assign ll1_frame_in = ll1_start ? ll1_frame : ~ll1_frame;
  assign ll1_row_in = ll1_start ? ll1_row : ~ll1_row;
  assign ll2_frame_in = ll2_start ? ll2_frame : ~ll2_frame;
  assign ll2_row_in = ll2_start ? ll2_row : ~ll2_row;

  wdn_lift_fwd #(
    .LEVEL (1)
  ) u_fwd1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_bus      (frame_bus),
    .in_start       (1'b0),
    .in_frame       (z_frame),
    .in_row         (11'd0),
    .in_valid       (z_valid),
    .in_data        (z_data),
    .ll_start       (ll1_start),
    .ll_frame       (ll1_frame),
    .ll_row         (ll1_row),
    .ll_valid       (ll1_valid),
    .ll_last        (ll1_last),
    .ll_data        (ll1_data),
    .raw_wr_start   (l1_raw_wr_start),
    .raw_wr_frame   (l1_raw_wr_frame),
    .raw_wr_row     (l1_raw_wr_row),
    .raw_wr_push    (l1_raw_wr_push),
    .raw_wr_last    (l1_raw_wr_last),
    .raw_wr_data    (l1_raw_wr_data),
    .dprev_rd_start (l1_dprev_rd_start),
    .dprev_rd_frame (l1_dprev_rd_frame),
    .dprev_rd_row   (l1_dprev_rd_row),
    .dprev_rd_pop   (l1_dprev_rd_pop),
    .dprev_rd_data  (l1_dprev_rd_data),
    .rows_rd_start  (n01_rd_start),
    .rows_rd_frame  (n01_rd_frame),
    .rows_rd_row    (n01_rd_row),
    .rows_rd_pop    (n01_rd_pop),
    .rows_rd_data   (n01_rd_data),
    .rows_wr_start  (n01_wr_start),
    .rows_wr_frame  (n01_wr_frame),
    .rows_wr_row    (n01_wr_row),
    .rows_wr_push   (n01_wr_push),
    .rows_wr_last   (n01_wr_last),
    .rows_wr_data   (n01_wr_data)
  );

  wdn_lift_fwd #(
    .LEVEL (2)
  ) u_fwd2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_bus      (frame_bus),
    .in_start       (ll1_start),
    .in_frame       (ll1_frame_in),
    .in_row         (ll1_row_in),
    .in_valid       (ll1_valid),
    .in_data        ({18'd0, ll1_data}),
    .ll_start       (ll2_start),
    .ll_frame       (ll2_frame),
    .ll_row         (ll2_row),
    .ll_valid       (ll2_valid),
    .ll_last        (ll2_last),
    .ll_data        (ll2_data),
    .raw_wr_start   (l2_raw_wr_start),
    .raw_wr_frame   (l2_raw_wr_frame),
    .raw_wr_row     (l2_raw_wr_row),
    .raw_wr_push    (l2_raw_wr_push),
    .raw_wr_last    (l2_raw_wr_last),
    .raw_wr_data    (l2_raw_wr_data),
    .dprev_rd_start (l2_dprev_rd_start),
    .dprev_rd_frame (l2_dprev_rd_frame),
    .dprev_rd_row   (l2_dprev_rd_row),
    .dprev_rd_pop   (l2_dprev_rd_pop),
    .dprev_rd_data  (l2_dprev_rd_data),
    .rows_rd_start  (n23_rd_start),
    .rows_rd_frame  (n23_rd_frame),
    .rows_rd_row    (n23_rd_row),
    .rows_rd_pop    (n23_rd_pop),
    .rows_rd_data   (n23_rd_data),
    .rows_wr_start  (n23_wr_start),
    .rows_wr_frame  (n23_wr_frame),
    .rows_wr_row    (n23_wr_row),
    .rows_wr_push   (n23_wr_push),
    .rows_wr_last   (n23_wr_last),
    .rows_wr_data   (n23_wr_data)
  );

  wdn_lift_fwd #(
    .LEVEL (3)
  ) u_fwd3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_bus      (frame_bus),
    .in_start       (ll2_start),
    .in_frame       (ll2_frame_in),
    .in_row         (ll2_row_in),
    .in_valid       (ll2_valid),
    .in_data        ({18'd0, ll2_data}),
    .ll_start       (ll3_start),
    .ll_frame       (ll3_frame),
    .ll_row         (ll3_row),
    .ll_valid       (ll3_valid),
    .ll_last        (ll3_last),
    .ll_data        (ll3_data),
    .raw_wr_start   (l3_raw_wr_start),
    .raw_wr_frame   (l3_raw_wr_frame),
    .raw_wr_row     (l3_raw_wr_row),
    .raw_wr_push    (l3_raw_wr_push),
    .raw_wr_last    (l3_raw_wr_last),
    .raw_wr_data    (l3_raw_wr_data),
    .dprev_rd_start (l3_dprev_rd_start),
    .dprev_rd_frame (l3_dprev_rd_frame),
    .dprev_rd_row   (l3_dprev_rd_row),
    .dprev_rd_pop   (l3_dprev_rd_pop),
    .dprev_rd_data  (l3_dprev_rd_data),
    .rows_rd_start  (s6_fwd_rd_start),
    .rows_rd_frame  (s6_fwd_rd_frame),
    .rows_rd_row    (s6_fwd_rd_row),
    .rows_rd_pop    (s6_fwd_rd_pop),
    .rows_rd_data   (s6_fwd_rd_data),
    .rows_wr_start  (s6_fwd_wr_start),
    .rows_wr_frame  (s6_fwd_wr_frame),
    .rows_wr_row    (s6_fwd_wr_row),
    .rows_wr_push   (s6_fwd_wr_push),
    .rows_wr_last   (s6_fwd_wr_last),
    .rows_wr_data   (s6_fwd_wr_data)
  );

  wdn_lift_inv #(
    .LEVEL     (3),
    .OUT_CYCLE (OUT_CYCLE)
  ) u_inv3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_bus      (frame_bus),
    .inv_rd_start   (l3_inv_rd_start),
    .inv_rd_frame   (l3_inv_rd_frame),
    .inv_rd_row     (l3_inv_rd_row),
    .inv_rd_pop     (l3_inv_rd_pop),
    .inv_rd_data    (l3_inv_rd_data),
    .ll_rd_start    (ll3_ring_rd_start),
    .ll_rd_frame    (ll3_ring_rd_frame),
    .ll_rd_row      (ll3_ring_rd_row),
    .ll_rd_pop      (ll3_ring_rd_pop),
    .ll_rd_data     (ll3_ring_rd_data),
    .state_rd_start (state3_rd_start),
    .state_rd_frame (state3_rd_frame),
    .state_rd_row   (state3_rd_row),
    .state_rd_pop   (state3_rd_pop),
    .state_rd_data  (state3_rd_data),
    .state_wr_start (state3_wr_start),
    .state_wr_frame (state3_wr_frame),
    .state_wr_row   (state3_wr_row),
    .state_wr_push  (state3_wr_push),
    .state_wr_last  (state3_wr_last),
    .state_wr_data  (state3_wr_data),
    .out_wr_start   (ll2_ring_wr_start),
    .out_wr_frame   (ll2_ring_wr_frame),
    .out_wr_row     (ll2_ring_wr_row),
    .out_wr_push    (ll2_ring_wr_push),
    .out_wr_last    (ll2_ring_wr_last),
    .out_wr_data    (ll2_ring_wr_data),
    .out_valid      (),
    .out_frame      (),
    .out_z          ()
  );

  wdn_lift_inv #(
    .LEVEL     (2),
    .OUT_CYCLE (OUT_CYCLE)
  ) u_inv2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_bus      (frame_bus),
    .inv_rd_start   (l2_inv_rd_start),
    .inv_rd_frame   (l2_inv_rd_frame),
    .inv_rd_row     (l2_inv_rd_row),
    .inv_rd_pop     (l2_inv_rd_pop),
    .inv_rd_data    (l2_inv_rd_data),
    .ll_rd_start    (ll2_ring_rd_start),
    .ll_rd_frame    (ll2_ring_rd_frame),
    .ll_rd_row      (ll2_ring_rd_row),
    .ll_rd_pop      (ll2_ring_rd_pop),
    .ll_rd_data     (ll2_ring_rd_data),
    .state_rd_start (state2_rd_start),
    .state_rd_frame (state2_rd_frame),
    .state_rd_row   (state2_rd_row),
    .state_rd_pop   (state2_rd_pop),
    .state_rd_data  (state2_rd_data),
    .state_wr_start (state2_wr_start),
    .state_wr_frame (state2_wr_frame),
    .state_wr_row   (state2_wr_row),
    .state_wr_push  (state2_wr_push),
    .state_wr_last  (state2_wr_last),
    .state_wr_data  (state2_wr_data),
    .out_wr_start   (ll1_ring_wr_start),
    .out_wr_frame   (ll1_ring_wr_frame),
    .out_wr_row     (ll1_ring_wr_row),
    .out_wr_push    (ll1_ring_wr_push),
    .out_wr_last    (ll1_ring_wr_last),
    .out_wr_data    (ll1_ring_wr_data),
    .out_valid      (),
    .out_frame      (),
    .out_z          ()
  );

  wdn_lift_inv #(
    .LEVEL     (1),
    .OUT_CYCLE (OUT_CYCLE)
  ) u_inv1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_bus      (frame_bus),
    .inv_rd_start   (l1_inv_rd_start),
    .inv_rd_frame   (l1_inv_rd_frame),
    .inv_rd_row     (l1_inv_rd_row),
    .inv_rd_pop     (l1_inv_rd_pop),
    .inv_rd_data    (l1_inv_rd_data),
    .ll_rd_start    (ll1_ring_rd_start),
    .ll_rd_frame    (ll1_ring_rd_frame),
    .ll_rd_row      (ll1_ring_rd_row),
    .ll_rd_pop      (ll1_ring_rd_pop),
    .ll_rd_data     (ll1_ring_rd_data),
    .state_rd_start (state1_rd_start),
    .state_rd_frame (state1_rd_frame),
    .state_rd_row   (state1_rd_row),
    .state_rd_pop   (state1_rd_pop),
    .state_rd_data  (state1_rd_data),
    .state_wr_start (state1_wr_start),
    .state_wr_frame (state1_wr_frame),
    .state_wr_row   (state1_wr_row),
    .state_wr_push  (state1_wr_push),
    .state_wr_last  (state1_wr_last),
    .state_wr_data  (state1_wr_data),
    .out_wr_start   (),
    .out_wr_frame   (),
    .out_wr_row     (),
    .out_wr_push    (),
    .out_wr_last    (),
    .out_wr_data    (),
    .out_valid      (out_valid),
    .out_frame      (out_frame),
    .out_z          (out_z)
  );

  wdn_lift_lines u_lines (
    .clk   (clk),
    .rst_n (rst_n),
    .n01_rd_start    (n01_rd_start),
    .n01_rd_frame    (n01_rd_frame),
    .n01_rd_row      (n01_rd_row),
    .n01_rd_pop      (n01_rd_pop),
    .n01_rd_data     (n01_rd_data),
    .n01_wr_start    (n01_wr_start),
    .n01_wr_frame    (n01_wr_frame),
    .n01_wr_row      (n01_wr_row),
    .n01_wr_push     (n01_wr_push),
    .n01_wr_last     (n01_wr_last),
    .n01_wr_data     (n01_wr_data),
    .n23_rd_start    (n23_rd_start),
    .n23_rd_frame    (n23_rd_frame),
    .n23_rd_row      (n23_rd_row),
    .n23_rd_pop      (n23_rd_pop),
    .n23_rd_data     (n23_rd_data),
    .n23_wr_start    (n23_wr_start),
    .n23_wr_frame    (n23_wr_frame),
    .n23_wr_row      (n23_wr_row),
    .n23_wr_push     (n23_wr_push),
    .n23_wr_last     (n23_wr_last),
    .n23_wr_data     (n23_wr_data),
    .s6_fwd_rd_start    (s6_fwd_rd_start),
    .s6_fwd_rd_frame    (s6_fwd_rd_frame),
    .s6_fwd_rd_row      (s6_fwd_rd_row),
    .s6_fwd_rd_pop      (s6_fwd_rd_pop),
    .s6_fwd_rd_data     (s6_fwd_rd_data),
    .s6_fwd_wr_start    (s6_fwd_wr_start),
    .s6_fwd_wr_frame    (s6_fwd_wr_frame),
    .s6_fwd_wr_row      (s6_fwd_wr_row),
    .s6_fwd_wr_push     (s6_fwd_wr_push),
    .s6_fwd_wr_last     (s6_fwd_wr_last),
    .s6_fwd_wr_data     (s6_fwd_wr_data),
    .ll3_ring_rd_start    (ll3_ring_rd_start),
    .ll3_ring_rd_frame    (ll3_ring_rd_frame),
    .ll3_ring_rd_row      (ll3_ring_rd_row),
    .ll3_ring_rd_pop      (ll3_ring_rd_pop),
    .ll3_ring_rd_data     (ll3_ring_rd_data),
    .ll3_ring_wr_start (ll3_start),
    .ll3_ring_wr_frame (ll3_frame),
    .ll3_ring_wr_row   (ll3_row),
    .ll3_ring_wr_push  (ll3_valid),
    .ll3_ring_wr_last  (ll3_last),
    .ll3_ring_wr_data  (ll3_data[15:0]),
    .state3_rd_start    (state3_rd_start),
    .state3_rd_frame    (state3_rd_frame),
    .state3_rd_row      (state3_rd_row),
    .state3_rd_pop      (state3_rd_pop),
    .state3_rd_data     (state3_rd_data),
    .state3_wr_start    (state3_wr_start),
    .state3_wr_frame    (state3_wr_frame),
    .state3_wr_row      (state3_wr_row),
    .state3_wr_push     (state3_wr_push),
    .state3_wr_last     (state3_wr_last),
    .state3_wr_data     (state3_wr_data),
    .ll2_ring_rd_start    (ll2_ring_rd_start),
    .ll2_ring_rd_frame    (ll2_ring_rd_frame),
    .ll2_ring_rd_row      (ll2_ring_rd_row),
    .ll2_ring_rd_pop      (ll2_ring_rd_pop),
    .ll2_ring_rd_data     (ll2_ring_rd_data),
    .ll2_ring_wr_start    (ll2_ring_wr_start),
    .ll2_ring_wr_frame    (ll2_ring_wr_frame),
    .ll2_ring_wr_row      (ll2_ring_wr_row),
    .ll2_ring_wr_push     (ll2_ring_wr_push),
    .ll2_ring_wr_last     (ll2_ring_wr_last),
    .ll2_ring_wr_data     (ll2_ring_wr_data),
    .state2_rd_start    (state2_rd_start),
    .state2_rd_frame    (state2_rd_frame),
    .state2_rd_row      (state2_rd_row),
    .state2_rd_pop      (state2_rd_pop),
    .state2_rd_data     (state2_rd_data),
    .state2_wr_start    (state2_wr_start),
    .state2_wr_frame    (state2_wr_frame),
    .state2_wr_row      (state2_wr_row),
    .state2_wr_push     (state2_wr_push),
    .state2_wr_last     (state2_wr_last),
    .state2_wr_data     (state2_wr_data),
    .ll1_ring_rd_start    (ll1_ring_rd_start),
    .ll1_ring_rd_frame    (ll1_ring_rd_frame),
    .ll1_ring_rd_row      (ll1_ring_rd_row),
    .ll1_ring_rd_pop      (ll1_ring_rd_pop),
    .ll1_ring_rd_data     (ll1_ring_rd_data),
    .ll1_ring_wr_start    (ll1_ring_wr_start),
    .ll1_ring_wr_frame    (ll1_ring_wr_frame),
    .ll1_ring_wr_row      (ll1_ring_wr_row),
    .ll1_ring_wr_push     (ll1_ring_wr_push),
    .ll1_ring_wr_last     (ll1_ring_wr_last),
    .ll1_ring_wr_data     (ll1_ring_wr_data),
    .state1_rd_start    (state1_rd_start),
    .state1_rd_frame    (state1_rd_frame),
    .state1_rd_row      (state1_rd_row),
    .state1_rd_pop      (state1_rd_pop),
    .state1_rd_data     (state1_rd_data),
    .state1_wr_start    (state1_wr_start),
    .state1_wr_frame    (state1_wr_frame),
    .state1_wr_row      (state1_wr_row),
    .state1_wr_push     (state1_wr_push),
    .state1_wr_last     (state1_wr_last),
    .state1_wr_data     (state1_wr_data)
  );

  detail_store_model #(
    .LEVEL      (1),
    .MAX_FRAMES (4)
  ) u_details1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_count    (frame_count),
    .rows           (height >> 1),
    .columns        (width >> 1),
    .raw_wr_start   (l1_raw_wr_start),
    .raw_wr_frame   (l1_raw_wr_frame),
    .raw_wr_row     (l1_raw_wr_row),
    .raw_wr_push    (l1_raw_wr_push),
    .raw_wr_last    (l1_raw_wr_last),
    .raw_wr_data    (l1_raw_wr_data),
    .dprev_rd_start (l1_dprev_rd_start),
    .dprev_rd_frame (l1_dprev_rd_frame),
    .dprev_rd_row   (l1_dprev_rd_row),
    .dprev_rd_pop   (l1_dprev_rd_pop),
    .dprev_rd_data  (l1_dprev_rd_data),
    .inv_rd_start   (l1_inv_rd_start),
    .inv_rd_frame   (l1_inv_rd_frame),
    .inv_rd_row     (l1_inv_rd_row),
    .inv_rd_pop     (l1_inv_rd_pop),
    .inv_rd_data    (l1_inv_rd_data),
    .errors         (store_errors[0]),
    .rows_written   (raw_rows[0])
  );

  detail_store_model #(
    .LEVEL      (2),
    .MAX_FRAMES (4)
  ) u_details2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_count    (frame_count),
    .rows           (height >> 2),
    .columns        (width >> 2),
    .raw_wr_start   (l2_raw_wr_start),
    .raw_wr_frame   (l2_raw_wr_frame),
    .raw_wr_row     (l2_raw_wr_row),
    .raw_wr_push    (l2_raw_wr_push),
    .raw_wr_last    (l2_raw_wr_last),
    .raw_wr_data    (l2_raw_wr_data),
    .dprev_rd_start (l2_dprev_rd_start),
    .dprev_rd_frame (l2_dprev_rd_frame),
    .dprev_rd_row   (l2_dprev_rd_row),
    .dprev_rd_pop   (l2_dprev_rd_pop),
    .dprev_rd_data  (l2_dprev_rd_data),
    .inv_rd_start   (l2_inv_rd_start),
    .inv_rd_frame   (l2_inv_rd_frame),
    .inv_rd_row     (l2_inv_rd_row),
    .inv_rd_pop     (l2_inv_rd_pop),
    .inv_rd_data    (l2_inv_rd_data),
    .errors         (store_errors[1]),
    .rows_written   (raw_rows[1])
  );

  detail_store_model #(
    .LEVEL      (3),
    .MAX_FRAMES (4)
  ) u_details3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_count    (frame_count),
    .rows           (height >> 3),
    .columns        (width >> 3),
    .raw_wr_start   (l3_raw_wr_start),
    .raw_wr_frame   (l3_raw_wr_frame),
    .raw_wr_row     (l3_raw_wr_row),
    .raw_wr_push    (l3_raw_wr_push),
    .raw_wr_last    (l3_raw_wr_last),
    .raw_wr_data    (l3_raw_wr_data),
    .dprev_rd_start (l3_dprev_rd_start),
    .dprev_rd_frame (l3_dprev_rd_frame),
    .dprev_rd_row   (l3_dprev_rd_row),
    .dprev_rd_pop   (l3_dprev_rd_pop),
    .dprev_rd_data  (l3_dprev_rd_data),
    .inv_rd_start   (l3_inv_rd_start),
    .inv_rd_frame   (l3_inv_rd_frame),
    .inv_rd_row     (l3_inv_rd_row),
    .inv_rd_pop     (l3_inv_rd_pop),
    .inv_rd_data    (l3_inv_rd_data),
    .errors         (store_errors[2]),
    .rows_written   (raw_rows[2])
  );

  // rebuilt pixels
  int errors;
  int pairs_seen [4];
  int late_rows;

  initial begin
    errors = 0;
    late_rows = 0;
    for (int f = 0; f < 4; f++) begin
      pairs_seen[f] = 0;
    end
  end

  always @(posedge clk) begin
    if (out_valid) begin
      automatic int f = int'(out_frame);
      automatic int index = pairs_seen[f];
      automatic int row = index / (width / 2);
      automatic int pair = index % (width / 2);
      automatic int place = (f * height + row) * width + 2 * pair;
      if (f >= frame_count || row >= height) begin
        $error("pair for frame %0d beyond its rows", f);
        errors++;
      end else begin
        if (pair == 0 && (slot - FIRST_SLOT - f * height != row + 33 || cycle_in_slot != OUT_CYCLE)) begin
          $error("frame %0d row %0d pair 0 at slot %0d cycle %0d, expected slot %0d cycle %0d", f, row,
                 slot - FIRST_SLOT - f * height, cycle_in_slot, row + 33, OUT_CYCLE);
          late_rows++;
          errors++;
        end
        for (int k = 0; k < 2; k++) begin
          if (out_z[k] !== z_expected[place + k]) begin
            if (errors < 20) begin
              $error("frame %0d row %0d column %0d: got %0d, model %0d", f, row, 2 * pair + k,
                     $signed(out_z[k]), $signed(z_expected[place + k]));
            end
            errors++;
          end
        end
      end
      pairs_seen[f] <= pairs_seen[f] + 1;
    end
  end

  // end of run
  initial begin
    automatic int total;
    wait (rst_n);
    wait (slot == FIRST_SLOT + frame_count * height + 36);
    total = errors + store_errors[0] + store_errors[1] + store_errors[2];
    for (int f = 0; f < frame_count; f++) begin
      if (pairs_seen[f] != height * width / 2) begin
        $error("frame %0d: %0d pairs rebuilt of %0d", f, pairs_seen[f], height * width / 2);
        total++;
      end
    end
    for (int level = 1; level <= 3; level++) begin
      if (raw_rows[level - 1] != 3 * frame_count * (height >> level)) begin
        $error("level %0d: %0d raw rows written of %0d", level, raw_rows[level - 1],
               3 * frame_count * (height >> level));
        total++;
      end
    end
    $display("lifting: %0d frames of %0d x %0d, %0d mismatches, %0d rows off time",
             frame_count, width, height, total, late_rows);
    if (total != 0) begin
      $fatal(1, "lifting test FAILED");
    end
    $display("lifting test PASSED");
    $finish;
  end

endmodule
