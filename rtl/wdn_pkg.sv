package wdn_pkg;

  localparam int FRAMES = 4;
  localparam int SLOT_BITS = 16;
  localparam int CYCLE_BITS = 11;
  localparam int SIZE_BITS = 12;

  typedef struct packed {
    logic [15:0] stab_a;
    logic [23:0] stab_b;
    logic [23:0] destab_c;
    logic [31:0] destab_d;
  } plane_params_t;

  typedef struct packed {
    logic              enable;
    logic [11:0]       width;
    logic [11:0]       height;
    logic [8:0][15:0]  noise_var;
    logic [2:0][7:0]   strength;
    logic [5:0][15:0]  parent_scale;
  } shared_params_t;

  typedef struct packed {
    plane_params_t [1:0] plane;
    shared_params_t      shared;
  } config_t;

  typedef struct packed {
    logic              valid;
    logic [15:0]       start_slot;
    logic              plane;
    plane_params_t     params;
    logic [8:0][15:0]  noise_var;
    logic [2:0][7:0]   strength;
    logic [5:0][15:0]  parent_scale;
  } frame_t;

  typedef struct packed {
    logic [1:0][15:0] frames_in;
    logic [1:0][15:0] frames_out;
    logic [15:0]      start_errors;
    logic [15:0]      input_errors;
  } status_t;

  typedef struct packed {
    logic                  slot_start;
    logic [SLOT_BITS-1:0]  slot_index;
    logic [CYCLE_BITS-1:0] slot_cycle;
    logic [11:0]           width;
    logic [11:0]           height;
    logic                  accept;
    logic [1:0]            accept_index;
    frame_t [FRAMES-1:0]   frames;
  } frame_bus_t;

endpackage
