module wte_regfile #(
  parameter int LAYERS = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [9:0]           access_address,
  input  logic [31:0]          access_data,
  output logic [31:0]          read_data,

  output logic                 arm,
  input  logic                 copy,
  input  logic                 overrun,
  input  logic                 busy,
  input  logic [10:0]          progress,
  input  logic [5:0][31:0]     geometry [LAYERS],

  output logic [12:0]          raster_width,
  output logic [12:0]          raster_height,
  output logic [29:0]          background,
  output logic [10:0]          transition_rate,
  output logic [LAYERS-1:0]    layer_enable,
  output logic [9:0][13:0]     field_start [LAYERS],
  output logic [9:0][13:0]     field_end [LAYERS],
  output logic [12:0]          wipe [LAYERS],

  input  logic [LAYERS-1:0]    fetch_error,
  input  logic                 frame_start,
  input  logic                 frame_active
);

  localparam int LAYER_WORDS = 11;
  localparam int GLOBAL_WORDS = 4;

  // defined bits of the shadow registers
  function automatic logic [31:0] layer_mask(input int word);
    case (word)
      0, 5:    layer_mask = 32'h3fff_3fff;
      4, 9:    layer_mask = 32'h3fff_07ff;
      10:      layer_mask = 32'h0003_07ff;
      default: layer_mask = 32'h1fff_1fff;
    endcase
  endfunction

  function automatic logic [31:0] global_mask(input int word);
    case (word)
      0:       global_mask = 32'h1fff_1fff;
      1:       global_mask = 32'h3fff_ffff;
      2:       global_mask = 32'h0000_07ff;
      default: global_mask = 32'((1 << LAYERS) - 1);
    endcase
  endfunction

  logic                                write_strobe;
  logic [LAYERS-1:0]                   layer_hit;
  logic [5:0]                          offset;
  logic [LAYERS-1:0][LAYER_WORDS-1:0]  layer_shadow_write;
  logic [GLOBAL_WORDS-1:0]             global_shadow_write;
  logic                                shadow_write;
  logic                                control_write;
  logic                                status_write;
  logic                                overrun_write;
  logic [LAYER_WORDS-1:0][31:0]        layer_shadow [LAYERS];
  logic [LAYER_WORDS-1:0][31:0]        layer_working [LAYERS];
  logic [GLOBAL_WORDS-1:0][31:0]       global_shadow;
  logic [GLOBAL_WORDS-1:0][31:0]       global_working;
  logic [LAYERS-1:0]                   fetch_error_held;
  logic [15:0]                         overrun_count;
  logic                                overrun_clock;
  logic [15:0]                         frame_count;
  logic                                frame_count_clock;
  logic [31:0]                         status_word;
  logic [31:0]                         global_word;
  logic [31:0]                         layer_word [LAYERS];
  logic [31:0]                         read_next;
  logic                                read_clock;

  // write decode
  assign write_strobe  = access_valid & access_write;
  assign offset        = access_address[5:0];
  assign control_write = write_strobe & (access_address == 10'h000);
  assign status_write  = write_strobe & (access_address == 10'h001);
  assign overrun_write = write_strobe & (access_address == 10'h002);

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_decode
    assign layer_hit[layer] = (access_address[9:6] == 4'(layer + 1));

    for (genvar word = 0; word < LAYER_WORDS; word++) begin : g_word
      assign layer_shadow_write[layer][word] = write_strobe & layer_hit[layer] & (offset == 6'(word));
    end
  end

  for (genvar word = 0; word < GLOBAL_WORDS; word++) begin : g_global_decode
    assign global_shadow_write[word] = write_strobe & (access_address == 10'(16 + word));
  end

  assign shadow_write = (|layer_shadow_write) | (|global_shadow_write);

  // arm bit
  // a write to CONTROL wins over the copy, so ARM written in the copy cycle
  // counts for the next frame sync
  always_ff @(posedge core_clk) begin
    if (core_rst)
      arm <= 1'b0;
    else if (control_write)
      arm <= access_data[0];
    else if (shadow_write | copy)
      arm <= 1'b0;
  end

  // shadow and working registers
  // these have no reset term. Their gates are open in reset and the write
  // data is cleared, so the shadow set is zero from the second edge in reset
  // and the working set, copied from it, from the third.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic                         working_clock;
    logic [LAYER_WORDS-1:0][31:0] working_value;

    for (genvar word = 0; word < LAYER_WORDS; word++) begin : g_word
      logic        shadow_clock;
      logic [31:0] shadow_value;

      wte_clock_gate u_shadow_gate (
        .clock       (core_clk),
        .enable      (layer_shadow_write[layer][word]),
        .reset       (core_rst),
        .scan_enable (scan_en),
        .gated_clock (shadow_clock)
      );

      always_ff @(posedge shadow_clock)
        shadow_value <= access_data & layer_mask(word);

      assign layer_shadow[layer][word] = shadow_value;
    end

    wte_clock_gate u_working_gate (
      .clock       (core_clk),
      .enable      (copy),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (working_clock)
    );

    always_ff @(posedge working_clock)
      working_value <= layer_shadow[layer];

    assign layer_working[layer] = working_value;

    for (genvar word = 0; word < 5; word++) begin : g_field
      assign field_start[layer][2 * word]     = layer_working[layer][word][13:0];
      assign field_start[layer][2 * word + 1] = layer_working[layer][word][29:16];
      assign field_end[layer][2 * word]       = layer_working[layer][word + 5][13:0];
      assign field_end[layer][2 * word + 1]   = layer_working[layer][word + 5][29:16];
    end

    assign wipe[layer] = {layer_working[layer][10][17:16], layer_working[layer][10][10:0]};
  end

  for (genvar word = 0; word < GLOBAL_WORDS; word++) begin : g_global
    logic        shadow_clock;
    logic [31:0] shadow_value;

    wte_clock_gate u_shadow_gate (
      .clock       (core_clk),
      .enable      (global_shadow_write[word]),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (shadow_clock)
    );

    always_ff @(posedge shadow_clock)
      shadow_value <= access_data & global_mask(word);

    assign global_shadow[word] = shadow_value;
  end

  logic global_working_clock;

  wte_clock_gate u_global_working_gate (
    .clock       (core_clk),
    .enable      (copy),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (global_working_clock)
  );

  always_ff @(posedge global_working_clock)
    global_working <= global_shadow;

  assign raster_width    = global_working[0][12:0];
  assign raster_height   = global_working[0][28:16];
  assign background      = global_working[1][29:0];
  assign transition_rate = global_working[2][10:0];
  assign layer_enable    = global_working[3][LAYERS-1:0];

  // fetch errors
  // an error in the cycle of a clearing write stays set
  always_ff @(posedge core_clk) begin
    if (core_rst)
      fetch_error_held <= '0;
    else if (status_write)
      fetch_error_held <= fetch_error | (fetch_error_held & ~access_data[4 +: LAYERS]);
    else
      fetch_error_held <= fetch_error | fetch_error_held;
  end

  // overrun count
  // a clearing write takes effect first, so an overrun in the same cycle
  // leaves a count of one
  wte_clock_gate u_overrun_gate (
    .clock       (core_clk),
    .enable      (overrun | overrun_write),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (overrun_clock)
  );

  always_ff @(posedge overrun_clock) begin
    if (core_rst)
      overrun_count <= '0;
    else if (overrun_write)
      overrun_count <= {15'd0, overrun};
    else if (overrun_count != 16'hffff)
      overrun_count <= overrun_count + 16'd1;
  end

  // output frames started
  wte_clock_gate u_frame_count_gate (
    .clock       (core_clk),
    .enable      (frame_start),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (frame_count_clock)
  );

  always_ff @(posedge frame_count_clock) begin
    if (core_rst)
      frame_count <= '0;
    else
      frame_count <= frame_count + 16'd1;
  end

  // read mux
  always_comb begin
    status_word = '0;
    status_word[0] = arm;
    status_word[1] = busy;
    status_word[2] = frame_active;
    status_word[4 +: LAYERS] = fetch_error_held;
    status_word[26:16] = progress;
  end

  always_comb begin
    case (access_address)
      10'h000: global_word = {31'd0, arm};
      10'h001: global_word = status_word;
      10'h002: global_word = {16'd0, overrun_count};
      10'h003: global_word = {16'd0, frame_count};
      10'h004: global_word = 32'(LAYERS);
      10'h010: global_word = global_shadow[0];
      10'h011: global_word = global_shadow[1];
      10'h012: global_word = global_shadow[2];
      10'h013: global_word = global_shadow[3];
      10'h020: global_word = global_working[0];
      10'h021: global_word = global_working[1];
      10'h022: global_word = global_working[2];
      10'h023: global_word = global_working[3];
      default: global_word = '0;
    endcase
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_read
    always_comb begin
      case (offset)
        6'h00: layer_word[layer] = layer_shadow[layer][0];
        6'h01: layer_word[layer] = layer_shadow[layer][1];
        6'h02: layer_word[layer] = layer_shadow[layer][2];
        6'h03: layer_word[layer] = layer_shadow[layer][3];
        6'h04: layer_word[layer] = layer_shadow[layer][4];
        6'h05: layer_word[layer] = layer_shadow[layer][5];
        6'h06: layer_word[layer] = layer_shadow[layer][6];
        6'h07: layer_word[layer] = layer_shadow[layer][7];
        6'h08: layer_word[layer] = layer_shadow[layer][8];
        6'h09: layer_word[layer] = layer_shadow[layer][9];
        6'h0a: layer_word[layer] = layer_shadow[layer][10];
        6'h10: layer_word[layer] = layer_working[layer][0];
        6'h11: layer_word[layer] = layer_working[layer][1];
        6'h12: layer_word[layer] = layer_working[layer][2];
        6'h13: layer_word[layer] = layer_working[layer][3];
        6'h14: layer_word[layer] = layer_working[layer][4];
        6'h15: layer_word[layer] = layer_working[layer][5];
        6'h16: layer_word[layer] = layer_working[layer][6];
        6'h17: layer_word[layer] = layer_working[layer][7];
        6'h18: layer_word[layer] = layer_working[layer][8];
        6'h19: layer_word[layer] = layer_working[layer][9];
        6'h1a: layer_word[layer] = layer_working[layer][10];
        6'h20: layer_word[layer] = geometry[layer][0];
        6'h21: layer_word[layer] = geometry[layer][1];
        6'h22: layer_word[layer] = geometry[layer][2];
        6'h23: layer_word[layer] = geometry[layer][3];
        6'h24: layer_word[layer] = geometry[layer][4];
        6'h25: layer_word[layer] = geometry[layer][5];
        default: layer_word[layer] = '0;
      endcase
    end
  end

  always_comb begin
    read_next = global_word;
    for (int layer = 0; layer < LAYERS; layer++)
      if (layer_hit[layer])
        read_next = layer_word[layer];
  end

  wte_clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (access_valid & ~access_write),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock)
    read_data <= read_next;

endmodule
