module wte_layer_alpha (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        awake,

  input  logic [10:0] fade,

  input  logic        covered,
  input  logic        first_ahead,
  input  logic [10:0] wipe_factor,
  input  logic [9:0]  red,
  input  logic [9:0]  green,
  input  logic [9:0]  blue,
  input  logic [7:0]  key,

  output logic [29:0] color,
  output logic [10:0] alpha [3],
  output logic        busy
);

  // clock of the registers without a gate of their own
  logic awake_clock;

  wte_clock_gate u_awake_gate (
    .clock       (clock),
    .enable      (awake),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (awake_clock)
  );

  // fade of the frame at this stage
  // The read side takes the next parameter set while pixels of the frame
  // before are still in flight, so this stage keeps its own copy. It is
  // loaded as the first pixel of a frame enters the stage before, so that no
  // pixel has to choose between the copy and the new set.
  logic        frame_clock;
  logic [10:0] frame_fade;
  logic [11:0] frame_fade_triple;

  wte_clock_gate u_frame_gate (
    .clock       (clock),
    .enable      (awake & first_ahead),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_fade <= fade;
    frame_fade_triple <= {1'b0, fade} + {fade, 1'b0};
  end

  // key alpha and fade
  // (key * 1028 + 128) >> 8 equals 4 * key + ((key + 32) >> 6), and its
  // product with the fade is summed in radix 4. Each pair of key bits selects
  // 0, 1, 2 or 3 times the fade, and the triple is kept with the frame copy.
  logic        level_clock;
  logic        level_covered;
  logic        alpha_covered;
  logic [29:0] level_color;
  logic [10:0] level;
  logic [10:0] wipe;
  logic [11:0] wipe_triple;
  logic [2:0]  key_round;
  logic [11:0] fade_multiple [4];
  logic [21:0] fade_term [6];
  logic [21:0] fade_product;

  assign key_round = 3'((9'(key) + 9'd32) >> 6);
  assign fade_multiple[0] = '0;
  assign fade_multiple[1] = 12'(frame_fade);
  assign fade_multiple[2] = {frame_fade, 1'b0};
  assign fade_multiple[3] = frame_fade_triple;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fade_term[j] = 22'(fade_multiple[key[2 * j +: 2]]) << (2 * j + 2);
    end
    fade_term[4] = 22'(fade_multiple[key_round[1:0]]);
    fade_term[5] = key_round[2] ? (22'(frame_fade) << 2) : 22'd0;
  end
  assign fade_product = fade_term[0] + fade_term[1] + fade_term[2] + fade_term[3] + fade_term[4] + fade_term[5] + 22'd512;

  wte_clock_gate u_level_gate (
    .clock       (clock),
    .enable      (awake & covered),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (level_clock)
  );

  always_ff @(posedge level_clock) begin
    level_color <= {red, green, blue};
    level <= 11'(fade_product >> 10);
    wipe <= wipe_factor;
    wipe_triple <= {1'b0, wipe_factor} + {wipe_factor, 1'b0};
  end

  // alpha
  // level * wipe is summed in radix 4. Each pair of level bits selects 0, 1,
  // 2 or 3 times the wipe factor, and the triple comes from the stage before.
  // A pixel that the layer does not cover gets alpha 0 here, so that the
  // blend stage takes its weight straight from a register. Each color
  // component of the blend has its own copy behind its own clock gate.
  logic        color_clock;
  logic [11:0] level_pairs;
  logic [21:0] alpha_term [6];
  logic [21:0] alpha_product;
  logic [10:0] alpha_value;

  assign level_pairs = {1'b0, level};

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      case (level_pairs[2 * j +: 2])
        2'd1: alpha_term[j] = 22'(wipe) << (2 * j);
        2'd2: alpha_term[j] = 22'(wipe) << (2 * j + 1);
        2'd3: alpha_term[j] = 22'(wipe_triple) << (2 * j);
        default: alpha_term[j] = '0;
      endcase
    end
  end

  assign alpha_product = alpha_term[0] + alpha_term[1] + alpha_term[2] + alpha_term[3] + alpha_term[4] + alpha_term[5] + 22'd512;

  assign alpha_value = level_covered ? 11'(alpha_product >> 10) : 11'd0;

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic        alpha_clock;
    logic [10:0] alpha_copy;

    wte_clock_gate u_alpha_gate (
      .clock       (clock),
      .enable      (awake & (level_covered | alpha_covered)),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (alpha_clock)
    );

    always_ff @(posedge alpha_clock) begin
      if (reset) begin
        alpha_copy <= '0;
      end else begin
        alpha_copy <= alpha_value;
      end
    end

    assign alpha[c] = alpha_copy;
  end

  wte_clock_gate u_color_gate (
    .clock       (clock),
    .enable      (awake & level_covered),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (color_clock)
  );

  always_ff @(posedge color_clock) begin
    color <= level_color;
  end

  always_ff @(posedge awake_clock) begin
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
