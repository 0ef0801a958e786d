module wte_control
  import wte_pkg::*;
#(
  parameter int LAYERS = 4
) (
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                core_rst_early,
  input  logic                scan_en,

  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [9:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,
  output logic                reg_ack,

  input  logic                frame_sync,
  output frame_params_t       frame_params,
  output layer_params_t       layer_params [LAYERS],
  output logic [LAYERS-1:0]   set_ready_write,
  output logic                set_ready_read,
  input  logic [LAYERS-1:0]   set_take_write,
  input  logic                set_take_read,

  input  logic [LAYERS-1:0]   fetch_error,
  input  logic                frame_start,
  input  logic                frame_active
);

  logic                 access_valid;
  logic                 access_write;
  logic [9:0]           access_address;
  logic [31:0]          access_data;
  logic [31:0]          read_data;
  logic                 arm;
  logic                 copy;
  logic                 overrun;
  logic                 busy;
  logic [10:0]          progress;
  logic [5:0][31:0]     geometry [LAYERS];
  logic [12:0]          raster_width;
  logic [12:0]          raster_height;
  logic [29:0]          background;
  logic [10:0]          transition_rate;
  logic [LAYERS-1:0]    layer_enable;
  logic [9:0][13:0]     field_start [LAYERS];
  logic [9:0][13:0]     field_end [LAYERS];
  logic [12:0]          wipe [LAYERS];

  wte_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_rst_early (core_rst_early),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  wte_regfile #(
    .LAYERS (LAYERS)
  ) u_regfile (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .arm             (arm),
    .copy            (copy),
    .overrun         (overrun),
    .busy            (busy),
    .progress        (progress),
    .geometry        (geometry),
    .raster_width    (raster_width),
    .raster_height   (raster_height),
    .background      (background),
    .transition_rate (transition_rate),
    .layer_enable    (layer_enable),
    .field_start     (field_start),
    .field_end       (field_end),
    .wipe            (wipe),
    .fetch_error     (fetch_error),
    .frame_start     (frame_start),
    .frame_active    (frame_active)
  );

  wte_keyframe #(
    .LAYERS (LAYERS)
  ) u_keyframe (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .frame_sync      (frame_sync),
    .arm             (arm),
    .raster_width    (raster_width),
    .raster_height   (raster_height),
    .transition_rate (transition_rate),
    .layer_enable    (layer_enable),
    .field_start     (field_start),
    .field_end       (field_end),
    .wipe            (wipe),
    .copy            (copy),
    .overrun         (overrun),
    .busy            (busy),
    .progress        (progress),
    .geometry        (geometry),
    .layer_params    (layer_params),
    .set_ready_write (set_ready_write),
    .set_ready_read  (set_ready_read),
    .set_take_write  (set_take_write),
    .set_take_read   (set_take_read)
  );

  // the working raster and background stay fixed until every user has taken the set
  assign frame_params.raster_width  = raster_width;
  assign frame_params.raster_height = raster_height;
  assign frame_params.background    = background;

endmodule
