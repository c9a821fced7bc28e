module azolla_wdn
  import wdn_pkg::*;
#(
  parameter int COLUMNS = 2,
  parameter int NODE_ID = 1
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tid,

  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tid,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The level-one lifting takes one even and one odd column a cycle, so no
  // other column count is built.
  if (COLUMNS != 2) begin : g_columns_check
    $fatal(1, "azolla_wdn is built for COLUMNS = 2 only");
  end

  logic             core_reset_n;
  logic             ring_reset_n;

  config_t          ring_committed;
  logic             ring_commit;
  logic             ring_config_landed;
  logic             ring_transfer_busy;
  status_t          ring_status;
  logic             ring_start_error_event;
  logic             ring_input_error_event;

  config_t          core_config;
  logic             core_config_valid;
  status_t          core_status;

  frame_bus_t       frame_bus;
  logic             frame_start;
  logic             frame_plane;
  logic             input_error;
  logic             frame_done;
  logic [1:0]       frame_done_tag;

  logic             pixel_valid;
  logic [1:0]       pixel_frame;
  logic [1:0][15:0] pixel_pair;

  logic             z_valid;
  logic [1:0]       z_frame;
  logic [1:0][11:0] z_pair;
  logic [1:0][17:0] z_data;

  logic             ll1_start;
  logic [1:0]       ll1_frame;
  logic [10:0]      ll1_row;
  logic             ll1_valid;
  logic             ll1_last;
  logic [17:0]      ll1_data;

  logic             ll2_start;
  logic [1:0]       ll2_frame;
  logic [10:0]      ll2_row;
  logic             ll2_valid;
  logic             ll2_last;
  logic [17:0]      ll2_data;

  logic             ll3_start;
  logic [1:0]       ll3_frame;
  logic [10:0]      ll3_row;
  logic             ll3_valid;
  logic             ll3_last;
  logic [17:0]      ll3_data;

  logic             rebuilt_valid;
  logic [1:0]       rebuilt_frame;
  logic [1:0][17:0] rebuilt_z;

  logic             result_valid;
  logic [1:0]       result_frame;
  logic [1:0][15:0] result_pair;

  // level-1 store ports
  logic [2:0]                l1_raw_wr_start;
  logic [2:0][1:0]           l1_raw_wr_frame;
  logic [2:0][10:0]          l1_raw_wr_row;
  logic [2:0]                l1_raw_wr_push;
  logic [2:0]                l1_raw_wr_last;
  logic [2:0][15:0]          l1_raw_wr_data;

  logic [1:0]                l1_dprev_rd_start;
  logic [1:0][1:0]           l1_dprev_rd_frame;
  logic [1:0][10:0]          l1_dprev_rd_row;
  logic [1:0]                l1_dprev_rd_pop;
  logic [1:0][15:0]          l1_dprev_rd_data;

  logic [2:0][2:0]           l1_win_rd_start;
  logic [2:0][2:0][1:0]      l1_win_rd_frame;
  logic [2:0][2:0][10:0]     l1_win_rd_row;
  logic [2:0][2:0]           l1_win_rd_pop;
  logic [2:0][2:0][15:0]     l1_win_rd_data;

  logic [2:0]                l1_shrunk_wr_start;
  logic [2:0][1:0]           l1_shrunk_wr_frame;
  logic [2:0][10:0]          l1_shrunk_wr_row;
  logic [2:0]                l1_shrunk_wr_push;
  logic [2:0]                l1_shrunk_wr_last;
  logic [2:0][15:0]          l1_shrunk_wr_data;

  logic [2:0][1:0]           l1_inv_rd_start;
  logic [2:0][1:0][1:0]      l1_inv_rd_frame;
  logic [2:0][1:0][10:0]     l1_inv_rd_row;
  logic [2:0][1:0]           l1_inv_rd_pop;
  logic [2:0][1:0][15:0]     l1_inv_rd_data;

  // level-2 store ports
  logic [2:0]                l2_raw_wr_start;
  logic [2:0][1:0]           l2_raw_wr_frame;
  logic [2:0][10:0]          l2_raw_wr_row;
  logic [2:0]                l2_raw_wr_push;
  logic [2:0]                l2_raw_wr_last;
  logic [2:0][15:0]          l2_raw_wr_data;

  logic [1:0]                l2_dprev_rd_start;
  logic [1:0][1:0]           l2_dprev_rd_frame;
  logic [1:0][10:0]          l2_dprev_rd_row;
  logic [1:0]                l2_dprev_rd_pop;
  logic [1:0][15:0]          l2_dprev_rd_data;

  logic [2:0][2:0]           l2_win_rd_start;
  logic [2:0][2:0][1:0]      l2_win_rd_frame;
  logic [2:0][2:0][10:0]     l2_win_rd_row;
  logic [2:0][2:0]           l2_win_rd_pop;
  logic [2:0][2:0][15:0]     l2_win_rd_data;

  logic [2:0]                l2_parent_rd_start;
  logic [2:0][1:0]           l2_parent_rd_frame;
  logic [2:0][10:0]          l2_parent_rd_row;
  logic [2:0]                l2_parent_rd_pop;
  logic [2:0][15:0]          l2_parent_rd_data;

  logic [2:0]                l2_shrunk_wr_start;
  logic [2:0][1:0]           l2_shrunk_wr_frame;
  logic [2:0][10:0]          l2_shrunk_wr_row;
  logic [2:0]                l2_shrunk_wr_push;
  logic [2:0]                l2_shrunk_wr_last;
  logic [2:0][15:0]          l2_shrunk_wr_data;

  logic [2:0][1:0]           l2_inv_rd_start;
  logic [2:0][1:0][1:0]      l2_inv_rd_frame;
  logic [2:0][1:0][10:0]     l2_inv_rd_row;
  logic [2:0][1:0]           l2_inv_rd_pop;
  logic [2:0][1:0][15:0]     l2_inv_rd_data;

  // level-3 store ports
  logic [2:0]                l3_raw_wr_start;
  logic [2:0][1:0]           l3_raw_wr_frame;
  logic [2:0][10:0]          l3_raw_wr_row;
  logic [2:0]                l3_raw_wr_push;
  logic [2:0]                l3_raw_wr_last;
  logic [2:0][15:0]          l3_raw_wr_data;

  logic [1:0]                l3_dprev_rd_start;
  logic [1:0][1:0]           l3_dprev_rd_frame;
  logic [1:0][10:0]          l3_dprev_rd_row;
  logic [1:0]                l3_dprev_rd_pop;
  logic [1:0][15:0]          l3_dprev_rd_data;

  logic [2:0][2:0]           l3_win_rd_start;
  logic [2:0][2:0][1:0]      l3_win_rd_frame;
  logic [2:0][2:0][10:0]     l3_win_rd_row;
  logic [2:0][2:0]           l3_win_rd_pop;
  logic [2:0][2:0][15:0]     l3_win_rd_data;

  logic [2:0]                l3_parent_rd_start;
  logic [2:0][1:0]           l3_parent_rd_frame;
  logic [2:0][10:0]          l3_parent_rd_row;
  logic [2:0]                l3_parent_rd_pop;
  logic [2:0][15:0]          l3_parent_rd_data;

  logic [2:0]                l3_shrunk_wr_start;
  logic [2:0][1:0]           l3_shrunk_wr_frame;
  logic [2:0][10:0]          l3_shrunk_wr_row;
  logic [2:0]                l3_shrunk_wr_push;
  logic [2:0]                l3_shrunk_wr_last;
  logic [2:0][15:0]          l3_shrunk_wr_data;

  logic [2:0][1:0]           l3_inv_rd_start;
  logic [2:0][1:0][1:0]      l3_inv_rd_frame;
  logic [2:0][1:0][10:0]     l3_inv_rd_row;
  logic [2:0][1:0]           l3_inv_rd_pop;
  logic [2:0][1:0][15:0]     l3_inv_rd_data;


  // lifting line store ports
  logic [3:0]                n01_rd_start;
  logic [3:0][1:0]           n01_rd_frame;
  logic [3:0][10:0]          n01_rd_row;
  logic [3:0]                n01_rd_pop;
  logic [3:0][15:0]          n01_rd_data;

  logic [1:0]                n01_wr_start;
  logic [1:0][1:0]           n01_wr_frame;
  logic [1:0][10:0]          n01_wr_row;
  logic [1:0]                n01_wr_push;
  logic [1:0]                n01_wr_last;
  logic [1:0][15:0]          n01_wr_data;

  logic [3:0]                n23_rd_start;
  logic [3:0][1:0]           n23_rd_frame;
  logic [3:0][10:0]          n23_rd_row;
  logic [3:0]                n23_rd_pop;
  logic [3:0][15:0]          n23_rd_data;

  logic [1:0]                n23_wr_start;
  logic [1:0][1:0]           n23_wr_frame;
  logic [1:0][10:0]          n23_wr_row;
  logic [1:0]                n23_wr_push;
  logic [1:0]                n23_wr_last;
  logic [1:0][15:0]          n23_wr_data;

  logic [3:0]                s6_fwd_rd_start;
  logic [3:0][1:0]           s6_fwd_rd_frame;
  logic [3:0][10:0]          s6_fwd_rd_row;
  logic [3:0]                s6_fwd_rd_pop;
  logic [3:0][15:0]          s6_fwd_rd_data;

  logic [1:0]                s6_fwd_wr_start;
  logic [1:0][1:0]           s6_fwd_wr_frame;
  logic [1:0][10:0]          s6_fwd_wr_row;
  logic [1:0]                s6_fwd_wr_push;
  logic [1:0]                s6_fwd_wr_last;
  logic [1:0][15:0]          s6_fwd_wr_data;

  logic                      ll3_ring_wr_start;
  logic [1:0]                ll3_ring_wr_frame;
  logic [10:0]               ll3_ring_wr_row;
  logic                      ll3_ring_wr_push;
  logic                      ll3_ring_wr_last;
  logic [15:0]               ll3_ring_wr_data;

  logic                      ll3_ring_rd_start;
  logic [1:0]                ll3_ring_rd_frame;
  logic [10:0]               ll3_ring_rd_row;
  logic                      ll3_ring_rd_pop;
  logic [15:0]               ll3_ring_rd_data;

  logic                      ll2_ring_rd_start;
  logic [1:0]                ll2_ring_rd_frame;
  logic [10:0]               ll2_ring_rd_row;
  logic                      ll2_ring_rd_pop;
  logic [15:0]               ll2_ring_rd_data;

  logic [1:0]                ll2_ring_wr_start;
  logic [1:0][1:0]           ll2_ring_wr_frame;
  logic [1:0][10:0]          ll2_ring_wr_row;
  logic [1:0]                ll2_ring_wr_push;
  logic [1:0]                ll2_ring_wr_last;
  logic [1:0][15:0]          ll2_ring_wr_data;

  logic                      ll1_ring_rd_start;
  logic [1:0]                ll1_ring_rd_frame;
  logic [10:0]               ll1_ring_rd_row;
  logic                      ll1_ring_rd_pop;
  logic [15:0]               ll1_ring_rd_data;

  logic [1:0]                ll1_ring_wr_start;
  logic [1:0][1:0]           ll1_ring_wr_frame;
  logic [1:0][10:0]          ll1_ring_wr_row;
  logic [1:0]                ll1_ring_wr_push;
  logic [1:0]                ll1_ring_wr_last;
  logic [1:0][15:0]          ll1_ring_wr_data;

  logic [1:0]                state3_rd_start;
  logic [1:0][1:0]           state3_rd_frame;
  logic [1:0][10:0]          state3_rd_row;
  logic [1:0]                state3_rd_pop;
  logic [1:0][15:0]          state3_rd_data;

  logic [1:0]                state3_wr_start;
  logic [1:0][1:0]           state3_wr_frame;
  logic [1:0][10:0]          state3_wr_row;
  logic [1:0]                state3_wr_push;
  logic [1:0]                state3_wr_last;
  logic [1:0][15:0]          state3_wr_data;

  logic [1:0]                state2_rd_start;
  logic [1:0][1:0]           state2_rd_frame;
  logic [1:0][10:0]          state2_rd_row;
  logic [1:0]                state2_rd_pop;
  logic [1:0][15:0]          state2_rd_data;

  logic [1:0]                state2_wr_start;
  logic [1:0][1:0]           state2_wr_frame;
  logic [1:0][10:0]          state2_wr_row;
  logic [1:0]                state2_wr_push;
  logic [1:0]                state2_wr_last;
  logic [1:0][15:0]          state2_wr_data;

  logic [3:0]                state1_rd_start;
  logic [3:0][1:0]           state1_rd_frame;
  logic [3:0][10:0]          state1_rd_row;
  logic [3:0]                state1_rd_pop;
  logic [3:0][15:0]          state1_rd_data;

  logic [1:0]                state1_wr_start;
  logic [1:0][1:0]           state1_wr_frame;
  logic [1:0][10:0]          state1_wr_row;
  logic [1:0]                state1_wr_push;
  logic [1:0]                state1_wr_last;
  logic [1:0][15:0]          state1_wr_data;

  logic [2:0][1:0]     l1_inv_rd_start_used;
  logic [2:0][1:0]     l1_inv_rd_pop_used;

  // resets
  wdn_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  wdn_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // register ring and crossing
  wdn_ring #(
    .NODE_ID (8'(NODE_ID))
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_first     (ring_in_first),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_first    (ring_out_first),
    .ring_out_data     (ring_out_data),
    .committed         (ring_committed),
    .commit_strobe     (ring_commit),
    .config_landed     (ring_config_landed),
    .transfer_busy     (ring_transfer_busy),
    .status            (ring_status),
    .start_error_event (ring_start_error_event),
    .input_error_event (ring_input_error_event)
  );

  wdn_config_cdc u_config_cdc (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_reset_n),
    .ring_config            (ring_committed),
    .ring_commit            (ring_commit),
    .ring_config_landed     (ring_config_landed),
    .ring_transfer_busy     (ring_transfer_busy),
    .ring_status            (ring_status),
    .ring_start_error_event (ring_start_error_event),
    .ring_input_error_event (ring_input_error_event),
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .core_config            (core_config),
    .core_config_valid      (core_config_valid),
    .core_status            (core_status)
  );

  // frame control
  wdn_input u_input (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .frame_bus     (frame_bus),
    .frame_start   (frame_start),
    .frame_plane   (frame_plane),
    .input_error   (input_error),
    .pixel_valid   (pixel_valid),
    .pixel_frame   (pixel_frame),
    .pixel_pair    (pixel_pair)
  );

  wdn_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .core_config       (core_config),
    .core_config_valid (core_config_valid),
    .frame_start       (frame_start),
    .frame_plane       (frame_plane),
    .input_error       (input_error),
    .frame_done        (frame_done),
    .frame_done_tag    (frame_done_tag),
    .frame_bus         (frame_bus),
    .core_status       (core_status)
  );

  // stabilizer
  wdn_stabilizer u_stabilizer (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .frame_bus (frame_bus),
    .in_valid  (pixel_valid),
    .in_tag    (pixel_frame),
    .in_pixel  (pixel_pair),
    .out_valid (z_valid),
    .out_tag   (z_frame),
    .out_z     (z_pair)
  );

  assign z_data[0] = {6'd0, z_pair[0]};
  assign z_data[1] = {6'd0, z_pair[1]};

  // forward transform
  wdn_lift_fwd #(
    .LEVEL (1)
  ) u_lift_fwd_1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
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
  ) u_lift_fwd_2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .frame_bus      (frame_bus),
    .in_start       (ll1_start),
    .in_frame       (ll1_frame),
    .in_row         (ll1_row),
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
  ) u_lift_fwd_3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .frame_bus      (frame_bus),
    .in_start       (ll2_start),
    .in_frame       (ll2_frame),
    .in_row         (ll2_row),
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

  // lifting line stores
  // The level-three LL rows are saturated to 16 bits by the lifting.
  assign ll3_ring_wr_start = ll3_start;
  assign ll3_ring_wr_frame = ll3_frame;
  assign ll3_ring_wr_row = ll3_row;
  assign ll3_ring_wr_push = ll3_valid;
  assign ll3_ring_wr_last = ll3_last;
  assign ll3_ring_wr_data = ll3_data[15:0];

  wdn_lift_lines u_lift_lines (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .n01_rd_start       (n01_rd_start),
    .n01_rd_frame       (n01_rd_frame),
    .n01_rd_row         (n01_rd_row),
    .n01_rd_pop         (n01_rd_pop),
    .n01_rd_data        (n01_rd_data),
    .n01_wr_start       (n01_wr_start),
    .n01_wr_frame       (n01_wr_frame),
    .n01_wr_row         (n01_wr_row),
    .n01_wr_push        (n01_wr_push),
    .n01_wr_last        (n01_wr_last),
    .n01_wr_data        (n01_wr_data),
    .n23_rd_start       (n23_rd_start),
    .n23_rd_frame       (n23_rd_frame),
    .n23_rd_row         (n23_rd_row),
    .n23_rd_pop         (n23_rd_pop),
    .n23_rd_data        (n23_rd_data),
    .n23_wr_start       (n23_wr_start),
    .n23_wr_frame       (n23_wr_frame),
    .n23_wr_row         (n23_wr_row),
    .n23_wr_push        (n23_wr_push),
    .n23_wr_last        (n23_wr_last),
    .n23_wr_data        (n23_wr_data),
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
    .ll3_ring_rd_start  (ll3_ring_rd_start),
    .ll3_ring_rd_frame  (ll3_ring_rd_frame),
    .ll3_ring_rd_row    (ll3_ring_rd_row),
    .ll3_ring_rd_pop    (ll3_ring_rd_pop),
    .ll3_ring_rd_data   (ll3_ring_rd_data),
    .ll3_ring_wr_start  (ll3_ring_wr_start),
    .ll3_ring_wr_frame  (ll3_ring_wr_frame),
    .ll3_ring_wr_row    (ll3_ring_wr_row),
    .ll3_ring_wr_push   (ll3_ring_wr_push),
    .ll3_ring_wr_last   (ll3_ring_wr_last),
    .ll3_ring_wr_data   (ll3_ring_wr_data),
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
    .ll2_ring_rd_start  (ll2_ring_rd_start),
    .ll2_ring_rd_frame  (ll2_ring_rd_frame),
    .ll2_ring_rd_row    (ll2_ring_rd_row),
    .ll2_ring_rd_pop    (ll2_ring_rd_pop),
    .ll2_ring_rd_data   (ll2_ring_rd_data),
    .ll2_ring_wr_start  (ll2_ring_wr_start),
    .ll2_ring_wr_frame  (ll2_ring_wr_frame),
    .ll2_ring_wr_row    (ll2_ring_wr_row),
    .ll2_ring_wr_push   (ll2_ring_wr_push),
    .ll2_ring_wr_last   (ll2_ring_wr_last),
    .ll2_ring_wr_data   (ll2_ring_wr_data),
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
    .ll1_ring_rd_start  (ll1_ring_rd_start),
    .ll1_ring_rd_frame  (ll1_ring_rd_frame),
    .ll1_ring_rd_row    (ll1_ring_rd_row),
    .ll1_ring_rd_pop    (ll1_ring_rd_pop),
    .ll1_ring_rd_data   (ll1_ring_rd_data),
    .ll1_ring_wr_start  (ll1_ring_wr_start),
    .ll1_ring_wr_frame  (ll1_ring_wr_frame),
    .ll1_ring_wr_row    (ll1_ring_wr_row),
    .ll1_ring_wr_push   (ll1_ring_wr_push),
    .ll1_ring_wr_last   (ll1_ring_wr_last),
    .ll1_ring_wr_data   (ll1_ring_wr_data),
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

  // detail stores
  // Level one has no parent reads, and the HL row of the level-one inverse
  // is read through one port only.
  always_comb begin
    l1_inv_rd_start_used = l1_inv_rd_start;
    l1_inv_rd_start_used[1][1] = 1'b0;
    l1_inv_rd_pop_used = l1_inv_rd_pop;
    l1_inv_rd_pop_used[1][1] = 1'b0;
  end

  wdn_detail_store #(
    .LEVEL (1)
  ) u_store_l1 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .frame_bus        (frame_bus),
    .raw_wr_start     (l1_raw_wr_start),
    .raw_wr_frame     (l1_raw_wr_frame),
    .raw_wr_row       (l1_raw_wr_row),
    .raw_wr_push      (l1_raw_wr_push),
    .raw_wr_last      (l1_raw_wr_last),
    .raw_wr_data      (l1_raw_wr_data),
    .dprev_rd_start   (l1_dprev_rd_start),
    .dprev_rd_frame   (l1_dprev_rd_frame),
    .dprev_rd_row     (l1_dprev_rd_row),
    .dprev_rd_pop     (l1_dprev_rd_pop),
    .dprev_rd_data    (l1_dprev_rd_data),
    .win_rd_start     (l1_win_rd_start),
    .win_rd_frame     (l1_win_rd_frame),
    .win_rd_row       (l1_win_rd_row),
    .win_rd_pop       (l1_win_rd_pop),
    .win_rd_data      (l1_win_rd_data),
    .parent_rd_start  ('0),
    .parent_rd_frame  ('0),
    .parent_rd_row    ('0),
    .parent_rd_pop    ('0),
    .parent_rd_data   (),
    .shrunk_wr_start  (l1_shrunk_wr_start),
    .shrunk_wr_frame  (l1_shrunk_wr_frame),
    .shrunk_wr_row    (l1_shrunk_wr_row),
    .shrunk_wr_push   (l1_shrunk_wr_push),
    .shrunk_wr_last   (l1_shrunk_wr_last),
    .shrunk_wr_data   (l1_shrunk_wr_data),
    .inv_rd_start     (l1_inv_rd_start_used),
    .inv_rd_frame     (l1_inv_rd_frame),
    .inv_rd_row       (l1_inv_rd_row),
    .inv_rd_pop       (l1_inv_rd_pop_used),
    .inv_rd_data      (l1_inv_rd_data)
  );

  wdn_detail_store #(
    .LEVEL (2)
  ) u_store_l2 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .frame_bus        (frame_bus),
    .raw_wr_start     (l2_raw_wr_start),
    .raw_wr_frame     (l2_raw_wr_frame),
    .raw_wr_row       (l2_raw_wr_row),
    .raw_wr_push      (l2_raw_wr_push),
    .raw_wr_last      (l2_raw_wr_last),
    .raw_wr_data      (l2_raw_wr_data),
    .dprev_rd_start   (l2_dprev_rd_start),
    .dprev_rd_frame   (l2_dprev_rd_frame),
    .dprev_rd_row     (l2_dprev_rd_row),
    .dprev_rd_pop     (l2_dprev_rd_pop),
    .dprev_rd_data    (l2_dprev_rd_data),
    .win_rd_start     (l2_win_rd_start),
    .win_rd_frame     (l2_win_rd_frame),
    .win_rd_row       (l2_win_rd_row),
    .win_rd_pop       (l2_win_rd_pop),
    .win_rd_data      (l2_win_rd_data),
    .parent_rd_start  (l2_parent_rd_start),
    .parent_rd_frame  (l2_parent_rd_frame),
    .parent_rd_row    (l2_parent_rd_row),
    .parent_rd_pop    (l2_parent_rd_pop),
    .parent_rd_data   (l2_parent_rd_data),
    .shrunk_wr_start  (l2_shrunk_wr_start),
    .shrunk_wr_frame  (l2_shrunk_wr_frame),
    .shrunk_wr_row    (l2_shrunk_wr_row),
    .shrunk_wr_push   (l2_shrunk_wr_push),
    .shrunk_wr_last   (l2_shrunk_wr_last),
    .shrunk_wr_data   (l2_shrunk_wr_data),
    .inv_rd_start     (l2_inv_rd_start),
    .inv_rd_frame     (l2_inv_rd_frame),
    .inv_rd_row       (l2_inv_rd_row),
    .inv_rd_pop       (l2_inv_rd_pop),
    .inv_rd_data      (l2_inv_rd_data)
  );

  wdn_detail_store #(
    .LEVEL (3)
  ) u_store_l3 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .frame_bus        (frame_bus),
    .raw_wr_start     (l3_raw_wr_start),
    .raw_wr_frame     (l3_raw_wr_frame),
    .raw_wr_row       (l3_raw_wr_row),
    .raw_wr_push      (l3_raw_wr_push),
    .raw_wr_last      (l3_raw_wr_last),
    .raw_wr_data      (l3_raw_wr_data),
    .dprev_rd_start   (l3_dprev_rd_start),
    .dprev_rd_frame   (l3_dprev_rd_frame),
    .dprev_rd_row     (l3_dprev_rd_row),
    .dprev_rd_pop     (l3_dprev_rd_pop),
    .dprev_rd_data    (l3_dprev_rd_data),
    .win_rd_start     (l3_win_rd_start),
    .win_rd_frame     (l3_win_rd_frame),
    .win_rd_row       (l3_win_rd_row),
    .win_rd_pop       (l3_win_rd_pop),
    .win_rd_data      (l3_win_rd_data),
    .parent_rd_start  (l3_parent_rd_start),
    .parent_rd_frame  (l3_parent_rd_frame),
    .parent_rd_row    (l3_parent_rd_row),
    .parent_rd_pop    (l3_parent_rd_pop),
    .parent_rd_data   (l3_parent_rd_data),
    .shrunk_wr_start  (l3_shrunk_wr_start),
    .shrunk_wr_frame  (l3_shrunk_wr_frame),
    .shrunk_wr_row    (l3_shrunk_wr_row),
    .shrunk_wr_push   (l3_shrunk_wr_push),
    .shrunk_wr_last   (l3_shrunk_wr_last),
    .shrunk_wr_data   (l3_shrunk_wr_data),
    .inv_rd_start     (l3_inv_rd_start),
    .inv_rd_frame     (l3_inv_rd_frame),
    .inv_rd_row       (l3_inv_rd_row),
    .inv_rd_pop       (l3_inv_rd_pop),
    .inv_rd_data      (l3_inv_rd_data)
  );

  // shrinkage

  wdn_shrink #(
    .SHARED (1'b0),
    .ORIENT (0)
  ) u_shrink_lh1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .frame_bus       (frame_bus),
    .win_rd_start    (l1_win_rd_start[0]),
    .win_rd_frame    (l1_win_rd_frame[0]),
    .win_rd_row      (l1_win_rd_row[0]),
    .win_rd_pop      (l1_win_rd_pop[0]),
    .win_rd_data     (l1_win_rd_data[0]),
    .parent_rd_start (l2_parent_rd_start[0]),
    .parent_rd_frame (l2_parent_rd_frame[0]),
    .parent_rd_row   (l2_parent_rd_row[0]),
    .parent_rd_pop   (l2_parent_rd_pop[0]),
    .parent_rd_data  (l2_parent_rd_data[0]),
    .shrunk_wr_start (l1_shrunk_wr_start[0]),
    .shrunk_wr_frame (l1_shrunk_wr_frame[0]),
    .shrunk_wr_row   (l1_shrunk_wr_row[0]),
    .shrunk_wr_push  (l1_shrunk_wr_push[0]),
    .shrunk_wr_last  (l1_shrunk_wr_last[0]),
    .shrunk_wr_data  (l1_shrunk_wr_data[0])
  );

  wdn_shrink #(
    .SHARED (1'b0),
    .ORIENT (1)
  ) u_shrink_hl1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .frame_bus       (frame_bus),
    .win_rd_start    (l1_win_rd_start[1]),
    .win_rd_frame    (l1_win_rd_frame[1]),
    .win_rd_row      (l1_win_rd_row[1]),
    .win_rd_pop      (l1_win_rd_pop[1]),
    .win_rd_data     (l1_win_rd_data[1]),
    .parent_rd_start (l2_parent_rd_start[1]),
    .parent_rd_frame (l2_parent_rd_frame[1]),
    .parent_rd_row   (l2_parent_rd_row[1]),
    .parent_rd_pop   (l2_parent_rd_pop[1]),
    .parent_rd_data  (l2_parent_rd_data[1]),
    .shrunk_wr_start (l1_shrunk_wr_start[1]),
    .shrunk_wr_frame (l1_shrunk_wr_frame[1]),
    .shrunk_wr_row   (l1_shrunk_wr_row[1]),
    .shrunk_wr_push  (l1_shrunk_wr_push[1]),
    .shrunk_wr_last  (l1_shrunk_wr_last[1]),
    .shrunk_wr_data  (l1_shrunk_wr_data[1])
  );

  wdn_shrink #(
    .SHARED (1'b0),
    .ORIENT (2)
  ) u_shrink_hh1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .frame_bus       (frame_bus),
    .win_rd_start    (l1_win_rd_start[2]),
    .win_rd_frame    (l1_win_rd_frame[2]),
    .win_rd_row      (l1_win_rd_row[2]),
    .win_rd_pop      (l1_win_rd_pop[2]),
    .win_rd_data     (l1_win_rd_data[2]),
    .parent_rd_start (l2_parent_rd_start[2]),
    .parent_rd_frame (l2_parent_rd_frame[2]),
    .parent_rd_row   (l2_parent_rd_row[2]),
    .parent_rd_pop   (l2_parent_rd_pop[2]),
    .parent_rd_data  (l2_parent_rd_data[2]),
    .shrunk_wr_start (l1_shrunk_wr_start[2]),
    .shrunk_wr_frame (l1_shrunk_wr_frame[2]),
    .shrunk_wr_row   (l1_shrunk_wr_row[2]),
    .shrunk_wr_push  (l1_shrunk_wr_push[2]),
    .shrunk_wr_last  (l1_shrunk_wr_last[2]),
    .shrunk_wr_data  (l1_shrunk_wr_data[2])
  );

  wdn_shrink #(
    .SHARED (1'b1),
    .ORIENT (0)
  ) u_shrink_23 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .frame_bus       (frame_bus),
    .win_rd_start    ({l3_win_rd_start, l2_win_rd_start}),
    .win_rd_frame    ({l3_win_rd_frame, l2_win_rd_frame}),
    .win_rd_row      ({l3_win_rd_row, l2_win_rd_row}),
    .win_rd_pop      ({l3_win_rd_pop, l2_win_rd_pop}),
    .win_rd_data     ({l3_win_rd_data, l2_win_rd_data}),
    .parent_rd_start (l3_parent_rd_start),
    .parent_rd_frame (l3_parent_rd_frame),
    .parent_rd_row   (l3_parent_rd_row),
    .parent_rd_pop   (l3_parent_rd_pop),
    .parent_rd_data  (l3_parent_rd_data),
    .shrunk_wr_start ({l3_shrunk_wr_start, l2_shrunk_wr_start}),
    .shrunk_wr_frame ({l3_shrunk_wr_frame, l2_shrunk_wr_frame}),
    .shrunk_wr_row   ({l3_shrunk_wr_row, l2_shrunk_wr_row}),
    .shrunk_wr_push  ({l3_shrunk_wr_push, l2_shrunk_wr_push}),
    .shrunk_wr_last  ({l3_shrunk_wr_last, l2_shrunk_wr_last}),
    .shrunk_wr_data  ({l3_shrunk_wr_data, l2_shrunk_wr_data})
  );

  // inverse transform

  wdn_lift_inv #(
    .LEVEL (3)
  ) u_lift_inv_3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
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
    .LEVEL (2)
  ) u_lift_inv_2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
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
    .LEVEL (1)
  ) u_lift_inv_1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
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
    .out_valid      (rebuilt_valid),
    .out_frame      (rebuilt_frame),
    .out_z          (rebuilt_z)
  );

  // destabilizer and output
  wdn_destabilizer u_destabilizer (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .frame_bus (frame_bus),
    .in_valid  (rebuilt_valid),
    .in_tag    (rebuilt_frame),
    .in_z      (rebuilt_z),
    .out_valid (result_valid),
    .out_tag   (result_frame),
    .out_pixel (result_pair)
  );

  wdn_output u_output (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .frame_bus      (frame_bus),
    .pixel_valid    (result_valid),
    .pixel_frame    (result_frame),
    .pixel_pair     (result_pair),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .frame_done     (frame_done),
    .frame_done_tag (frame_done_tag)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
