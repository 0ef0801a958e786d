module wte_layer_alpha (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic [10:0] fade,
  input  logic [10:0] wipe_gain,
  input  logic        wipe_enable,

  input  logic        covered,
  input  logic        first,
  input  logic [10:0] distance,
  input  logic [9:0]  red,
  input  logic [9:0]  green,
  input  logic [9:0]  blue,
  input  logic [7:0]  key,

  output logic        alpha_covered,
  output logic [29:0] color,
  output logic [10:0] alpha,
  output logic        busy
);

  // frame values at this stage
  // The read side takes the next parameter set while pixels of the frame
  // before are still in flight, so this stage keeps its own copy from the
  // first pixel of each frame.
  logic        frame_clock;
  logic [10:0] frame_fade;
  logic [10:0] frame_gain;
  logic        frame_wipe;
  logic [10:0] used_fade;
  logic [10:0] used_gain;
  logic        used_wipe;

  wte_clock_gate u_frame_gate (
    .clock       (clock),
    .enable      (first),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_fade <= fade;
    frame_gain <= wipe_gain;
    frame_wipe <= wipe_enable;
  end

  assign used_fade = first ? fade : frame_fade;
  assign used_gain = first ? wipe_gain : frame_gain;
  assign used_wipe = first ? wipe_enable : frame_wipe;

  // key alpha and fade, wipe factor
  logic        level_clock;
  logic        level_covered;
  logic [29:0] level_color;
  logic [10:0] level;
  logic [10:0] wipe;
  logic [2:0]  key_round;
  logic [21:0] fade_product;
  logic [21:0] wipe_product;

  // (key * 1028 + 128) >> 8 equals 4 * key + ((key + 32) >> 6)
  assign key_round = 3'((9'(key) + 9'd32) >> 6);
  assign fade_product = ({12'd0, key, 2'b00} * 22'(used_fade)) + (22'(key_round) * 22'(used_fade)) + 22'd512;
  assign wipe_product = 22'(distance) * 22'(used_gain);

  wte_clock_gate u_level_gate (
    .clock       (clock),
    .enable      (covered),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (level_clock)
  );

  always_ff @(posedge level_clock) begin
    level_color <= {red, green, blue};
    level <= 11'(fade_product >> 10);
    if (!used_wipe) begin
      wipe <= 11'd1024;
    end else if (wipe_product > 22'd1024) begin
      wipe <= 11'd1024;
    end else begin
      wipe <= wipe_product[10:0];
    end
  end

  // alpha
  logic        alpha_clock;
  logic [21:0] alpha_product;

  assign alpha_product = (22'(level) * 22'(wipe)) + 22'd512;

  wte_clock_gate u_alpha_gate (
    .clock       (clock),
    .enable      (level_covered),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (alpha_clock)
  );

  always_ff @(posedge alpha_clock) begin
    color <= level_color;
    alpha <= 11'(alpha_product >> 10);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      level_covered <= 1'b0;
      alpha_covered <= 1'b0;
    end else begin
      level_covered <= covered;
      alpha_covered <= level_covered;
    end
  end

  assign busy = level_covered | alpha_covered;

endmodule
