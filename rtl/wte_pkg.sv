package wte_pkg;

  localparam int MAX_LAYERS = 4;

  // frame-wide part of a parameter set
  typedef struct packed {
    logic [12:0] raster_width;
    logic [12:0] raster_height;
    logic [29:0] background;
  } frame_params_t;

  // one layer's part of a parameter set, as derived at the frame sync
  typedef struct packed {
    logic        active;
    logic [12:0] column_start;
    logic [12:0] column_end;
    logic [12:0] line_start;
    logic [12:0] line_end;
    logic [14:0] step_h;
    logic [11:0] phase_h_start;
    logic [14:0] fetch_columns;
    logic [12:0] fetch_lines;
    logic [19:0] step_v;
    logic [11:0] phase_v_start;
    logic [10:0] fade;
    logic signed [13:0] wipe_edge;
    logic [10:0] wipe_gain;
    logic        wipe_direction;
    logic        wipe_enable;
  } layer_params_t;

endpackage
