module wte
  import wte_pkg::*;
#(
  parameter int LAYERS = 4
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,

  input  logic              fetch_tvalid,
  output logic              fetch_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]      fetch_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        fetch_tdest,
  input  logic              fetch_tuser,
  input  logic              fetch_tlast,
  output logic [LAYERS-1:0] fetch_space,

  output logic              pixel_tvalid,
  input  logic              pixel_tready,
  output logic [31:0]       pixel_tdata,
  output logic              pixel_tuser,
  output logic              pixel_tlast,

  input  logic              frame_sync,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [9:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_ack,

  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]        scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // core reset
  logic core_rst_early;
  logic core_rst;

  wte_reset_sync u_core_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_rst_early)
  );

  wte_reset_replica u_core_reset_replica (
    .clock       (core_clk),
    .reset_early (core_rst_early),
    .reset       (core_rst)
  );

  // control plane
  frame_params_t     frame_params;
  layer_params_t     layer_params [LAYERS];
  logic [LAYERS-1:0] set_ready_write;
  logic              set_ready_read;
  logic [LAYERS-1:0] set_take_write;
  logic              set_take_read;
  logic [LAYERS-1:0] fetch_error;
  logic              frame_start;
  logic              frame_active;

  wte_control #(
    .LAYERS (LAYERS)
  ) u_control (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_rst_early  (core_rst_early),
    .scan_en         (scan_en),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .frame_sync      (frame_sync),
    .frame_params    (frame_params),
    .layer_params    (layer_params),
    .set_ready_write (set_ready_write),
    .set_ready_read  (set_ready_read),
    .set_take_write  (set_take_write),
    .set_take_read   (set_take_read),
    .fetch_error     (fetch_error),
    .frame_start     (frame_start),
    .frame_active    (frame_active)
  );

  // fetch stream
  logic [LAYERS-1:0]      layer_ready;
  logic [LAYERS-1:0]      room;
  logic [LAYERS-1:0]      receiving;
  logic [LAYERS-1:0]      beat_load;
  logic [227:0]           beat_data;
  logic                   beat_user;
  logic                   beat_last;
  logic [LAYERS-1:0][1:0] skid_beats;
  logic [LAYERS-1:0][9:0] layer_words;

  assign layer_ready = receiving & room;

  wte_fetch_input #(
    .LAYERS (LAYERS)
  ) u_fetch_input (
    .clock        (core_clk),
    .reset_early  (core_rst_early),
    .scan_enable  (scan_en),
    .fetch_tvalid (fetch_tvalid),
    .fetch_tready (fetch_tready),
    .fetch_tdata  (fetch_tdata[227:0]),
    .fetch_tdest  (fetch_tdest),
    .fetch_tuser  (fetch_tuser),
    .fetch_tlast  (fetch_tlast),
    .layer_ready  (layer_ready),
    .beat_load    (beat_load),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .skid_beats   (skid_beats)
  );

  wte_fetch_space #(
    .LAYERS (LAYERS)
  ) u_fetch_space (
    .clock       (core_clk),
    .reset_early (core_rst_early),
    .receiving   (receiving),
    .layer_words (layer_words),
    .skid_beats  (skid_beats),
    .room        (room),
    .fetch_space (fetch_space)
  );

  // issue
  logic [LAYERS-1:0] issue_ready;
  logic              credit_return;
  logic              issue;
  logic              load;
  logic [12:0]       column;
  logic [12:0]       column_next;
  logic [12:0]       line_next;
  logic              last_column;
  logic              frame_first;
  logic [29:0]       chain_color [LAYERS+1];
  logic [2:0]        chain_marks [LAYERS+1];

  wte_issue #(
    .LAYERS (LAYERS)
  ) u_issue (
    .clock          (core_clk),
    .reset_early    (core_rst_early),
    .scan_enable    (scan_en),
    .frame_params   (frame_params),
    .set_ready_read (set_ready_read),
    .set_take_read  (set_take_read),
    .frame_start    (frame_start),
    .frame_active   (frame_active),
    .layer_ready    (issue_ready),
    .credit_return  (credit_return),
    .issue          (issue),
    .load           (load),
    .column         (column),
    .column_next    (column_next),
    .line_next      (line_next),
    .last_column    (last_column),
    .frame_first    (frame_first),
    .chain_color    (chain_color[0]),
    .chain_marks    (chain_marks[0])
  );

  // layers, bottom first
  for (genvar n = 0; n < LAYERS; n++) begin : g_layer
    wte_layer #(
      .INDEX (n)
    ) u_layer (
      .clock           (core_clk),
      .reset_early     (core_rst_early),
      .scan_enable     (scan_en),
      .params          (layer_params[n]),
      .set_ready_write (set_ready_write[n]),
      .set_take_write  (set_take_write[n]),
      .set_take_read   (set_take_read),
      .fetch_error     (fetch_error[n]),
      .beat_load       (beat_load[n]),
      .beat_data       (beat_data),
      .beat_user       (beat_user),
      .beat_last       (beat_last),
      .receiving       (receiving[n]),
      .words           (layer_words[n]),
      .issue           (issue),
      .load            (load),
      .column          (column),
      .column_next     (column_next),
      .line_next       (line_next),
      .last_column     (last_column),
      .frame_first     (frame_first),
      .ready           (issue_ready[n]),
      .chain_color_in  (chain_color[n]),
      .chain_marks_in  (chain_marks[n]),
      .chain_color_out (chain_color[n+1]),
      .chain_marks_out (chain_marks[n+1])
    );
  end

  // pixel stream
  logic output_valid;

  wte_pixel_output u_pixel_output (
    .clock         (core_clk),
    .reset_early   (core_rst_early),
    .scan_enable   (scan_en),
    .color         (chain_color[LAYERS]),
    .marks         (chain_marks[LAYERS]),
    .output_valid  (output_valid),
    .pixel_tready  (pixel_tready),
    .pixel_tvalid  (pixel_tvalid),
    .pixel_tdata   (pixel_tdata),
    .pixel_tuser   (pixel_tuser),
    .pixel_tlast   (pixel_tlast),
    .credit_return (credit_return)
  );

  // checks
  // The history is sized by the latency limit, so a pipeline over the limit
  // fails to elaborate.
  localparam int LATENCY = 2 * LAYERS + 9;
  localparam int LATENCY_LIMIT = 20;

  logic [LATENCY_LIMIT:1] issue_history;
  logic [LAYERS-1:0]      take_write_previous;
  logic                   take_read_previous;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[LATENCY_LIMIT-1:1], issue};
    end
    take_write_previous <= set_take_write;
    take_read_previous <= set_take_read;
  end

  // The checks start once the reset has acted. Before that, from a power-up
  // state that the reset has not cleared yet (the bench's reset_both run with
  // +verilator+seed+3 starts with a select copy of the fetch input's skid
  // buffer unequal to spare_valid), they would judge a state that the design
  // never reaches after a reset. Yosys reads the RTL without assertions, so
  // the flag then drives nothing and synthesis keeps no cell of it.
  bit checks_armed = 1'b0;
  always @(posedge core_clk) begin
    if (core_rst) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (output_valid == issue_history[LATENCY])
        else $error("output register out of step with the pixels issued %0d cycles before", LATENCY);
      assert ((take_write_previous & set_ready_write) == '0)
        else $error("write parameter set still offered after it was taken");
      assert (!(take_read_previous & set_ready_read))
        else $error("read parameter set still offered after it was taken");
    end
  end

endmodule
