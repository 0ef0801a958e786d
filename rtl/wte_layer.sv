module wte_layer
  import wte_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic          clock,
  input  logic          reset_early,
  input  logic          scan_enable,

  input  layer_params_t params,
  input  logic          set_ready_write,
  output logic          set_take_write,
  input  logic          set_take_read,
  output logic          fetch_error,

  input  logic          beat_load,
  input  logic [227:0]  beat_data,
  input  logic          beat_user,
  input  logic          beat_last,
  output logic          receiving,
  output logic [9:0]    words,

  input  logic          issue,
  input  logic          load,
  input  logic [12:0]   column,
  input  logic [12:0]   column_next,
  input  logic [12:0]   line_next,
  input  logic          last_column,
  input  logic          frame_first,
  output logic          ready,

  input  logic [29:0]   chain_color_in,
  input  logic [2:0]    chain_marks_in,
  output logic [29:0]   chain_color_out,
  output logic [2:0]    chain_marks_out
);

  logic reset;

  wte_reset_replica u_reset_replica (
    .clock       (clock),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // layer activity
  // An idle layer stops every clock of its write path, FIFO, read path and
  // alpha. Each of their gates takes the activity into its own enable rather
  // than sitting below a gate for the whole layer, whose enable would be
  // checked against a clock far ahead of the registers that drive it. The
  // blend stage stays on the free clock because the color of the layers
  // below passes through it while this layer is idle.
  logic awake;
  logic drained;
  logic read_active;
  logic read_busy;
  logic alpha_busy;
  logic [8:0] stored;
  logic [2:0] staged;

  assign awake = receiving | !drained | set_ready_write | set_take_read | read_active
               | (stored != 9'd0) | (staged != 3'd0) | read_busy | alpha_busy;

  // write path
  logic         word_valid;
  logic [119:0] word_pixels;
  logic [31:0]  word_keys;
  logic [1:0]   word_marks;
  logic [2:0]   pending;

  wte_layer_write u_write (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .awake       (awake),
    .next_active  (params.active),
    .next_columns (params.fetch_columns),
    .next_lines   (params.fetch_lines),
    .next_step    (params.step_v[11:0]),
    .next_phase   (params.phase_v_start),
    .set_ready   (set_ready_write),
    .set_take    (set_take_write),
    .beat_load   (beat_load),
    .beat_data   (beat_data),
    .beat_user   (beat_user),
    .beat_last   (beat_last),
    .receiving   (receiving),
    .fetch_error (fetch_error),
    .word_valid  (word_valid),
    .word_pixels (word_pixels),
    .word_keys   (word_keys),
    .word_marks  (word_marks),
    .pending     (pending),
    .drained     (drained)
  );

  // fifo
  logic         port_read;
  logic [121:0] pixel_data;
  logic [31:0]  key_data;
  logic [8:0]   written_next;
  logic [2:0]   staged_next;

  wte_layer_fifo u_fifo (
    .clock        (clock),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .awake        (awake),
    .word_valid   (word_valid),
    .word_pixels  (word_pixels),
    .word_keys    (word_keys),
    .word_marks   (word_marks),
    .port_read    (port_read),
    .pixel_data   (pixel_data),
    .key_data     (key_data),
    .written_next (written_next),
    .staged       (staged),
    .staged_next  (staged_next),
    .stored       (stored)
  );

  assign words = 10'(stored) + 10'(staged) + 10'(pending);

  // read path
  logic [10:0] fade;
  logic        read_covered;
  logic        read_first_ahead;
  logic [10:0] wipe_factor;
  logic [9:0]  red;
  logic [9:0]  green;
  logic [9:0]  blue;
  logic [7:0]  key;

  wte_layer_read #(
    .INDEX (INDEX)
  ) u_read (
    .clock        (clock),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .awake        (awake),
    .next_active         (params.active),
    .next_column_start   (params.column_start),
    .next_column_end     (params.column_end),
    .next_line_start     (params.line_start),
    .next_line_end       (params.line_end),
    .next_step           (params.step_h),
    .next_phase_start    (params.phase_h_start),
    .next_fade           (params.fade),
    .next_wipe_edge      (params.wipe_edge),
    .next_wipe_gain      (params.wipe_gain),
    .next_wipe_direction (params.wipe_direction),
    .next_wipe_enable    (params.wipe_enable),
    .take         (set_take_read),
    .active       (read_active),
    .fade         (fade),
    .issue        (issue),
    .load         (load),
    .column       (column),
    .column_next  (column_next),
    .line_next    (line_next),
    .last_column  (last_column),
    .frame_first  (frame_first),
    .ready        (ready),
    .written_next (written_next),
    .staged_next  (staged_next),
    .port_read    (port_read),
    .pixel_data   (pixel_data),
    .key_data     (key_data),
    .covered      (read_covered),
    .first_ahead  (read_first_ahead),
    .wipe         (wipe_factor),
    .red          (red),
    .green        (green),
    .blue         (blue),
    .key          (key),
    .busy         (read_busy)
  );

  // alpha
  logic [29:0] foreground;
  logic [10:0] alpha [3];

  wte_layer_alpha u_alpha (
    .clock         (clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .awake         (awake),
    .fade          (fade),
    .covered       (read_covered),
    .first_ahead   (read_first_ahead),
    .wipe_factor   (wipe_factor),
    .red           (red),
    .green         (green),
    .blue          (blue),
    .key           (key),
    .color         (foreground),
    .alpha         (alpha),
    .busy          (alpha_busy)
  );

  // blend
  wte_blend u_blend (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .foreground  (foreground),
    .alpha       (alpha),
    .background  (chain_color_in),
    .marks_in    (chain_marks_in),
    .color       (chain_color_out),
    .marks_out   (chain_marks_out)
  );

endmodule
