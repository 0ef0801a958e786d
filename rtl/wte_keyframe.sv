module wte_keyframe
  import wte_pkg::*;
#(
  parameter int LAYERS = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 frame_sync,

  input  logic                 arm,
  input  logic [12:0]          raster_width,
  input  logic [12:0]          raster_height,
  input  logic [10:0]          transition_rate,
  input  logic [LAYERS-1:0]    layer_enable,
  input  logic [9:0][13:0]     field_start [LAYERS],
  input  logic [9:0][13:0]     field_end [LAYERS],
  input  logic [12:0]          wipe [LAYERS],
  output logic                 copy,
  output logic                 overrun,
  output logic                 busy,
  output logic [10:0]          progress,
  output logic [5:0][31:0]     geometry [LAYERS],

  output layer_params_t        layer_params [LAYERS],
  output logic [LAYERS-1:0]    set_ready_write,
  output logic                 set_ready_read,
  input  logic [LAYERS-1:0]    set_take_write,
  input  logic                 set_take_read
);

  typedef enum logic [3:0] {
    IDLE,
    INTERPOLATE,
    CLIP_SUM,
    CLIP_LIMIT,
    CLIP_SIZE,
    DECIMATE,
    DIVIDE_HORIZONTAL,
    MULTIPLY_FIRST_COLUMN,
    MULTIPLY_LAST_COLUMN,
    DIVIDE_VERTICAL,
    MULTIPLY_FIRST_LINE,
    STORE,
    ADVANCE
  } state_t;

  // interpolated fields, in the order of the keyframe registers
  localparam logic [3:0] FIELD_X    = 4'd0;
  localparam logic [3:0] FIELD_Y    = 4'd1;
  localparam logic [3:0] FIELD_W    = 4'd2;
  localparam logic [3:0] FIELD_H    = 4'd3;
  localparam logic [3:0] FIELD_CX   = 4'd4;
  localparam logic [3:0] FIELD_CY   = 4'd5;
  localparam logic [3:0] FIELD_CW   = 4'd6;
  localparam logic [3:0] FIELD_CH   = 4'd7;
  localparam logic [3:0] FIELD_FADE = 4'd8;
  localparam logic [3:0] FIELD_EDGE = 4'd9;

  localparam logic [4:0] MULTIPLY_STEPS          = 5'd7;
  localparam logic [4:0] INTERPOLATE_LAST        = 5'd8;
  localparam logic [4:0] DIVIDE_HORIZONTAL_STEPS = 5'd17;
  localparam logic [4:0] DIVIDE_VERTICAL_STEPS   = 5'd22;
  localparam logic [9:0] COMMIT_LIMIT            = 10'd1000;
  localparam int         LAYER_BITS              = 2;

  state_t      state;
  state_t      state_next;
  logic [LAYER_BITS-1:0] layer;
  logic [LAYER_BITS-1:0] layer_next;
  logic [3:0]  field;
  logic [3:0]  field_next;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        frame_sync_q;
  logic        set_pending;
  logic        start;
  logic        last_layer;
  logic        result_ready;
  logic [3:0]  result_field;

  // operands of the current field
  logic [13:0] start_raw;
  logic [13:0] end_raw;
  logic        signed_field;
  logic [14:0] start_value;
  logic [14:0] end_value;
  logic        operand_clock;
  logic [14:0] start_operand;
  logic [14:0] end_operand;
  logic [14:0] difference;

  // shared multiplier, radix-4 Booth, two bits of the multiplier per cycle
  logic        multiply_active;
  logic        multiply_load;
  logic        multiplicand_clock;
  logic        product_clock;
  logic [20:0] multiplicand;
  logic [24:0] product_high;
  logic [13:0] product_low;
  logic        booth_previous;
  logic        booth_one;
  logic        booth_two;
  logic        booth_negate;
  logic [24:0] booth_multiple;
  logic [24:0] booth_sum;
  logic [31:0] product;
  logic [13:0] interpolated;
  logic [14:0] columns;

  // serial divider, restoring, one quotient bit per cycle
  logic        divide_active;
  logic        divider_clock;
  logic [19:0] divisor;
  logic [19:0] remainder;
  logic [8:0]  dividend_feed;
  logic [21:0] quotient;
  logic [19:0] trial;
  logic        trial_borrow;
  logic        quotient_bit;
  logic [14:0] step_h_value;
  logic [19:0] step_v_value;

  // interpolated fields held for the geometry
  logic [1:0][13:0] held_position;
  logic [4:0][12:0] held_size;
  logic [13:0] window_x;
  logic [13:0] window_y;
  logic [12:0] window_w;
  logic [12:0] window_h;
  logic [12:0] crop_x;
  logic [12:0] crop_w;
  logic [12:0] crop_h;

  // window and clip
  logic        clip_sum_clock;
  logic        clip_limit_clock;
  logic        clip_size_clock;
  logic [14:0] end_x;
  logic [14:0] end_y;
  logic [12:0] start_x;
  logic [12:0] start_y;
  logic [13:0] first_column;
  logic [13:0] first_line;
  logic [12:0] limit_x;
  logic [12:0] limit_y;
  logic        visible_x;
  logic        visible_y;
  logic        active_value;
  logic        active_now;
  logic [12:0] columns_minus_one;
  logic [12:0] lines;

  // decimation
  logic        decimation_clock;
  logic        decimation_found;
  logic [21:0] shifted_width;
  logic [2:0]  decimation;

  // progress
  logic [11:0] progress_sum;

  // commit time check
  logic [9:0]  commit_cycles;

  // sequencer
  assign busy        = (state != IDLE);
  assign set_pending = (|set_ready_write) | set_ready_read;
  assign start       = frame_sync_q & ~busy & ~set_pending;
  assign overrun     = frame_sync_q & ~start;
  assign copy        = start & arm;
  assign last_layer  = (layer == LAYER_BITS'(LAYERS - 1));

  always_ff @(posedge core_clk) begin
    if (core_rst)
      frame_sync_q <= 1'b0;
    else
      frame_sync_q <= frame_sync;
  end

  always_comb begin
    state_next = state;
    layer_next = layer;
    field_next = field;
    count_next = count + 5'd1;
    case (state)
      IDLE: begin
        count_next = '0;
        layer_next = '0;
        field_next = FIELD_X;
        if (start)
          state_next = INTERPOLATE;
      end
      INTERPOLATE: begin
        if (count == INTERPOLATE_LAST) begin
          count_next = '0;
          if (field == FIELD_EDGE) begin
            field_next = FIELD_X;
            state_next = CLIP_SUM;
          end else begin
            field_next = field + 4'd1;
          end
        end
      end
      CLIP_SUM: begin
        state_next = CLIP_LIMIT;
      end
      CLIP_LIMIT: begin
        state_next = CLIP_SIZE;
      end
      CLIP_SIZE: begin
        count_next = '0;
        if (active_now) begin
          state_next = DECIMATE;
        end else if (last_layer) begin
          state_next = ADVANCE;
        end else begin
          layer_next = layer + 1'b1;
          state_next = INTERPOLATE;
        end
      end
      DECIMATE: begin
        count_next = '0;
        if (decimation_found)
          state_next = DIVIDE_HORIZONTAL;
      end
      DIVIDE_HORIZONTAL: begin
        if (count == DIVIDE_HORIZONTAL_STEPS) begin
          count_next = '0;
          state_next = MULTIPLY_FIRST_COLUMN;
        end
      end
      MULTIPLY_FIRST_COLUMN: begin
        if (count == MULTIPLY_STEPS) begin
          count_next = '0;
          state_next = MULTIPLY_LAST_COLUMN;
        end
      end
      MULTIPLY_LAST_COLUMN: begin
        if (count == MULTIPLY_STEPS) begin
          count_next = '0;
          state_next = DIVIDE_VERTICAL;
        end
      end
      DIVIDE_VERTICAL: begin
        if (count == DIVIDE_VERTICAL_STEPS) begin
          count_next = '0;
          state_next = MULTIPLY_FIRST_LINE;
        end
      end
      MULTIPLY_FIRST_LINE: begin
        if (count == MULTIPLY_STEPS) begin
          count_next = '0;
          state_next = STORE;
        end
      end
      STORE: begin
        count_next = '0;
        if (last_layer) begin
          state_next = ADVANCE;
        end else begin
          layer_next = layer + 1'b1;
          state_next = INTERPOLATE;
        end
      end
      ADVANCE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      layer <= '0;
      field <= FIELD_X;
      count <= '0;
    end else begin
      state <= state_next;
      layer <= layer_next;
      field <= field_next;
      count <= count_next;
    end
  end

  // an interpolation result is stored in the cycle after its last step
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      result_ready <= 1'b0;
      result_field <= FIELD_X;
    end else begin
      result_ready <= (state == INTERPOLATE) & (count == INTERPOLATE_LAST);
      result_field <= field;
    end
  end

  // field operands
  // The working keyframes are selected by a copy of the layer index, so that
  // the sequencer's own index does not drive the wide operand mux. The copy
  // is loaded only on the way into INTERPOLATE, which keeps synthesis from
  // merging it with the index.
  logic [LAYER_BITS-1:0] operand_layer;

  always_ff @(posedge core_clk) begin
    if (state_next == INTERPOLATE)
      operand_layer <= layer_next;
  end

  assign start_raw    = field_start[operand_layer][field];
  assign end_raw      = field_end[operand_layer][field];
  assign signed_field = (field == FIELD_X) | (field == FIELD_Y) | (field == FIELD_EDGE);
  assign start_value  = {signed_field & start_raw[13], start_raw};
  assign end_value    = {signed_field & end_raw[13], end_raw};

  // the operands are fetched one cycle ahead of the multiplier load
  wte_clock_gate u_operand_gate (
    .clock       (core_clk),
    .enable      ((state == INTERPOLATE) & (count == '0)),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    start_operand <= start_value;
    end_operand   <= end_value;
  end

  assign difference = end_operand - start_operand;

  // multiplier
  assign multiply_active = (state == INTERPOLATE) | (state == MULTIPLY_FIRST_COLUMN) | (state == MULTIPLY_LAST_COLUMN) | (state == MULTIPLY_FIRST_LINE);
  assign multiply_load   = (state == INTERPOLATE) ? (count == 5'd1) : (multiply_active & (count == '0));

  assign booth_one      = product_low[0] ^ booth_previous;
  assign booth_two      = (product_low[1] & ~product_low[0] & ~booth_previous) | (~product_low[1] & product_low[0] & booth_previous);
  assign booth_negate   = product_low[1];
  assign booth_multiple = booth_two ? {{3{multiplicand[20]}}, multiplicand, 1'b0} : (booth_one ? {{4{multiplicand[20]}}, multiplicand} : '0);
  assign booth_sum      = product_high + (booth_multiple ^ {25{booth_negate}}) + 25'(booth_negate);

  assign product      = {product_high[17:0], product_low};
  assign interpolated = product[23:10];
  assign columns      = product[26:12] + ((product[11:6] != '0) ? 15'd2 : 15'd1);

  wte_clock_gate u_multiplicand_gate (
    .clock       (core_clk),
    .enable      (multiply_load & (state != MULTIPLY_LAST_COLUMN)),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (multiplicand_clock)
  );

  always_ff @(posedge multiplicand_clock) begin
    case (state)
      MULTIPLY_FIRST_COLUMN: multiplicand <= {6'd0, step_h_value};
      MULTIPLY_FIRST_LINE:   multiplicand <= {1'b0, step_v_value};
      default:               multiplicand <= {{6{difference[14]}}, difference};
    endcase
  end

  wte_clock_gate u_product_gate (
    .clock       (core_clk),
    .enable      (multiply_active & ~((state == INTERPOLATE) & (count == '0))),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (product_clock)
  );

  // the start value and the rounding constant are preset into the product,
  // so the last step leaves start + ((difference * t + 512) >> 10) in bits
  // 23:10, and the horizontal fraction is added to (NX - 1) * step_h alike
  always_ff @(posedge product_clock) begin
    if (multiply_load) begin
      booth_previous <= 1'b0;
      case (state)
        MULTIPLY_FIRST_COLUMN: begin
          product_high <= '0;
          product_low  <= first_column;
        end
        MULTIPLY_LAST_COLUMN: begin
          product_high <= {13'd0, product_low[11:0]};
          product_low  <= {1'b0, columns_minus_one};
        end
        MULTIPLY_FIRST_LINE: begin
          product_high <= '0;
          product_low  <= first_line;
        end
        default: begin
          product_high <= {start_operand, 10'h200};
          product_low  <= {3'd0, progress};
        end
      endcase
    end else begin
      booth_previous <= product_low[1];
      product_high   <= {{2{booth_sum[24]}}, booth_sum[24:2]};
      product_low    <= {booth_sum[1:0], product_low[13:2]};
    end
  end

  // divider
  assign divide_active = (state == DIVIDE_HORIZONTAL) | (state == DIVIDE_VERTICAL);
  assign {trial_borrow, trial} = {1'b0, remainder[18:0], dividend_feed[8]} - {1'b0, divisor};
  assign quotient_bit  = remainder[19] | ~trial_borrow;

  wte_clock_gate u_divider_gate (
    .clock       (core_clk),
    .enable      (divide_active),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (divider_clock)
  );

  // the first step tests the quotient bit above the kept ones, which is set
  // exactly when the step saturates, and the bits after it are then unused
  always_ff @(posedge divider_clock) begin
    if (count == '0) begin
      divisor <= (state == DIVIDE_VERTICAL) ? {7'd0, window_h} : shifted_width[21:2];
      if (state == DIVIDE_VERTICAL) begin
        remainder     <= {16'd0, crop_h[12:9]};
        dividend_feed <= crop_h[8:0];
      end else begin
        remainder     <= {11'd0, crop_w[12:4]};
        dividend_feed <= {crop_w[3:0], 5'd0};
      end
    end else begin
      remainder     <= quotient_bit ? trial : {remainder[18:0], dividend_feed[8]};
      dividend_feed <= {dividend_feed[7:0], 1'b0};
      quotient      <= {quotient[20:0], quotient_bit};
    end
  end

  // steps rounded half up and limited
  always_comb begin
    if (quotient[16] | quotient[15])
      step_h_value = 15'd16384;
    else
      step_h_value = {1'b0, quotient[14:1]} + {14'd0, quotient[0]};
    if (quotient[21] | (&quotient[20:0]))
      step_v_value = 20'hfffff;
    else
      step_v_value = quotient[20:1] + {19'd0, quotient[0]};
  end

  // interpolated fields held for the clip, decimation and divisions
  // cy is not held, because it is stored with cx as soon as it is known
  for (genvar slot = 0; slot < 2; slot++) begin : g_position
    localparam logic [3:0] FIELD = (slot == 0) ? FIELD_X : FIELD_Y;
    logic        held_clock;
    logic [13:0] value;

    wte_clock_gate u_held_gate (
      .clock       (core_clk),
      .enable      (result_ready & (result_field == FIELD)),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock)
      value <= interpolated;

    assign held_position[slot] = value;
  end

  for (genvar slot = 0; slot < 5; slot++) begin : g_size
    localparam logic [3:0] FIELD = (slot == 0) ? FIELD_W : (slot == 1) ? FIELD_H : (slot == 2) ? FIELD_CX : (slot == 3) ? FIELD_CW : FIELD_CH;
    logic        held_clock;
    logic [12:0] value;

    wte_clock_gate u_held_gate (
      .clock       (core_clk),
      .enable      (result_ready & (result_field == FIELD)),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock)
      value <= interpolated[12:0];

    assign held_size[slot] = value;
  end

  assign window_x = held_position[0];
  assign window_y = held_position[1];
  assign window_w = held_size[0];
  assign window_h = held_size[1];
  assign crop_x   = held_size[2];
  assign crop_w   = held_size[3];
  assign crop_h   = held_size[4];

  // window and clip, one adder deep per cycle
  wte_clock_gate u_clip_sum_gate (
    .clock       (core_clk),
    .enable      (state == CLIP_SUM),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (clip_sum_clock)
  );

  always_ff @(posedge clip_sum_clock) begin
    end_x        <= {window_x[13], window_x} + {2'd0, window_w};
    end_y        <= {window_y[13], window_y} + {2'd0, window_h};
    start_x      <= window_x[13] ? 13'd0 : window_x[12:0];
    start_y      <= window_y[13] ? 13'd0 : window_y[12:0];
    first_column <= window_x[13] ? 14'd0 - window_x : 14'd0;
    first_line   <= window_y[13] ? 14'd0 - window_y : 14'd0;
  end

  wte_clock_gate u_clip_limit_gate (
    .clock       (core_clk),
    .enable      (state == CLIP_LIMIT),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (clip_limit_clock)
  );

  // min(end, raster) > start is tested as two compares beside the limit
  assign visible_x    = (signed'(end_x) > signed'({2'd0, start_x})) & (raster_width > start_x);
  assign visible_y    = (signed'(end_y) > signed'({2'd0, start_y})) & (raster_height > start_y);
  assign active_value = layer_enable[layer] & (window_w != '0) & (window_h != '0) & (crop_w != '0) & (crop_h != '0) & visible_x & visible_y;

  always_ff @(posedge clip_limit_clock) begin
    limit_x    <= (signed'(end_x) > signed'({2'd0, raster_width})) ? raster_width : end_x[12:0];
    limit_y    <= (signed'(end_y) > signed'({2'd0, raster_height})) ? raster_height : end_y[12:0];
    active_now <= active_value;
  end

  wte_clock_gate u_clip_size_gate (
    .clock       (core_clk),
    .enable      (state == CLIP_SIZE),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (clip_size_clock)
  );

  always_ff @(posedge clip_size_clock) begin
    columns_minus_one <= limit_x + ~start_x;
    lines             <= limit_y - start_y;
  end

  // decimation, least d with cw <= 4 * w * 2^d
  assign decimation_found = ({9'd0, crop_w} <= shifted_width) | (decimation == 3'd7);

  wte_clock_gate u_decimation_gate (
    .clock       (core_clk),
    .enable      ((state == CLIP_SUM) | (((state == CLIP_LIMIT) | (state == CLIP_SIZE) | (state == DECIMATE)) & ~decimation_found)),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (decimation_clock)
  );

  always_ff @(posedge decimation_clock) begin
    if (state == CLIP_SUM) begin
      shifted_width <= {7'd0, window_w, 2'd0};
      decimation    <= 3'd0;
    end else begin
      shifted_width <= {shifted_width[20:0], 1'b0};
      decimation    <= decimation + 3'd1;
    end
  end

  // pending parameter set, one gate per layer and write step
  for (genvar index = 0; index < LAYERS; index++) begin : g_pending
    logic        this_layer;
    logic        clip_clock;
    logic        fade_clock;
    logic        edge_clock;
    logic        origin_clock;
    logic        step_h_clock;
    logic        column_clock;
    logic        size_clock;
    logic        step_v_clock;
    logic        line_clock;
    logic        active;
    logic [12:0] column_start;
    logic [12:0] column_end;
    logic [12:0] line_start;
    logic [12:0] line_end;
    logic [12:0] wipe_control;
    logic [10:0] fade;
    logic [13:0] wipe_edge;
    logic [25:0] origin;
    logic [14:0] step_h;
    logic [14:0] first_decimated;
    logic [2:0]  decimation_used;
    logic [11:0] phase_h_start;
    logic [14:0] fetch_columns;
    logic [12:0] fetch_lines;
    logic [19:0] step_v;
    logic [19:0] line_high;
    logic [11:0] phase_v_start;
    layer_params_t params;
    logic        clear;

    assign this_layer = (layer == LAYER_BITS'(index));

    // an idle layer gets zero fetch geometry, cleared in its CLIP_SIZE cycle
    always_ff @(posedge core_clk) begin
      if (core_rst)
        clear <= 1'b0;
      else
        clear <= (state == CLIP_LIMIT) & this_layer & ~active_value;
    end

    wte_clock_gate u_clip_gate (
      .clock       (core_clk),
      .enable      (this_layer & (state == CLIP_SIZE)),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (clip_clock)
    );

    always_ff @(posedge clip_clock) begin
      if (core_rst) begin
        active       <= 1'b0;
        column_start <= '0;
        column_end   <= '0;
        line_start   <= '0;
        line_end     <= '0;
        wipe_control <= '0;
      end else begin
        active       <= active_now;
        column_start <= start_x;
        column_end   <= limit_x;
        line_start   <= start_y;
        line_end     <= limit_y;
        wipe_control <= wipe[index];
      end
    end

    wte_clock_gate u_fade_gate (
      .clock       (core_clk),
      .enable      (this_layer & result_ready & (result_field == FIELD_FADE)),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (fade_clock)
    );

    always_ff @(posedge fade_clock) begin
      if (core_rst)
        fade <= '0;
      else if (interpolated[10] & (interpolated[9:0] != '0))
        fade <= 11'd1024;
      else
        fade <= interpolated[10:0];
    end

    wte_clock_gate u_edge_gate (
      .clock       (core_clk),
      .enable      (this_layer & result_ready & (result_field == FIELD_EDGE)),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (edge_clock)
    );

    always_ff @(posedge edge_clock) begin
      if (core_rst)
        wipe_edge <= '0;
      else
        wipe_edge <= interpolated[13:0];
    end

    wte_clock_gate u_origin_gate (
      .clock       (core_clk),
      .enable      (this_layer & result_ready & (result_field == FIELD_CY)),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (origin_clock)
    );

    always_ff @(posedge origin_clock) begin
      if (core_rst)
        origin <= '0;
      else
        origin <= {interpolated[12:0], crop_x};
    end

    wte_clock_gate u_step_h_gate (
      .clock       (core_clk),
      .enable      ((this_layer & (state == MULTIPLY_FIRST_COLUMN) & (count == '0)) | clear),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (step_h_clock)
    );

    always_ff @(posedge step_h_clock) begin
      if (core_rst | clear)
        step_h <= '0;
      else
        step_h <= step_h_value;
    end

    wte_clock_gate u_column_gate (
      .clock       (core_clk),
      .enable      ((this_layer & (state == MULTIPLY_LAST_COLUMN) & (count == '0)) | clear),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (column_clock)
    );

    always_ff @(posedge column_clock) begin
      if (core_rst | clear) begin
        first_decimated <= '0;
        decimation_used <= '0;
        phase_h_start   <= '0;
      end else begin
        first_decimated <= product[26:12];
        decimation_used <= decimation;
        phase_h_start   <= product[11:0];
      end
    end

    wte_clock_gate u_size_gate (
      .clock       (core_clk),
      .enable      ((this_layer & (state == DIVIDE_VERTICAL) & (count == '0)) | clear),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (size_clock)
    );

    always_ff @(posedge size_clock) begin
      if (core_rst | clear) begin
        fetch_columns <= '0;
        fetch_lines   <= '0;
      end else begin
        fetch_columns <= columns;
        fetch_lines   <= lines;
      end
    end

    wte_clock_gate u_step_v_gate (
      .clock       (core_clk),
      .enable      ((this_layer & (state == MULTIPLY_FIRST_LINE) & (count == '0)) | clear),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (step_v_clock)
    );

    always_ff @(posedge step_v_clock) begin
      if (core_rst | clear)
        step_v <= '0;
      else
        step_v <= step_v_value;
    end

    wte_clock_gate u_line_gate (
      .clock       (core_clk),
      .enable      ((this_layer & (state == STORE)) | clear),
      .reset       (core_rst),
      .scan_enable (scan_en),
      .gated_clock (line_clock)
    );

    always_ff @(posedge line_clock) begin
      if (core_rst | clear) begin
        line_high     <= '0;
        phase_v_start <= '0;
      end else begin
        line_high     <= product[31:12];
        phase_v_start <= product[11:0];
      end
    end

    assign params.active         = active;
    assign params.column_start   = column_start;
    assign params.column_end     = column_end;
    assign params.line_start     = line_start;
    assign params.line_end       = line_end;
    assign params.step_h         = step_h;
    assign params.phase_h_start  = phase_h_start;
    assign params.fetch_columns  = fetch_columns;
    assign params.fetch_lines    = fetch_lines;
    assign params.step_v         = step_v;
    assign params.phase_v_start  = phase_v_start;
    assign params.fade           = fade;
    assign params.wipe_edge      = wipe_edge;
    assign params.wipe_gain      = wipe_control[10:0];
    assign params.wipe_direction = wipe_control[11];
    assign params.wipe_enable    = wipe_control[12];

    assign layer_params[index] = params;

    assign geometry[index][0] = {5'd0, decimation_used, 9'd0, first_decimated};
    assign geometry[index][1] = {3'd0, fetch_lines, 1'b0, fetch_columns};
    assign geometry[index][2] = {line_high, phase_v_start};
    assign geometry[index][3] = {17'd0, step_h};
    assign geometry[index][4] = {12'd0, step_v};
    assign geometry[index][5] = {3'd0, origin[25:13], 3'd0, origin[12:0]};
  end

  // progress, restarted by the copy
  assign progress_sum = {1'b0, progress} + {1'b0, transition_rate};

  always_ff @(posedge core_clk) begin
    if (core_rst | copy)
      progress <= '0;
    else if (state == ADVANCE)
      progress <= (progress_sum > 12'd1024) ? 11'd1024 : progress_sum[10:0];
  end

  // set ready per user
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      set_ready_write <= '0;
      set_ready_read  <= 1'b0;
    end else if (state == ADVANCE) begin
      set_ready_write <= '1;
      set_ready_read  <= 1'b1;
    end else begin
      set_ready_write <= set_ready_write & ~set_take_write;
      set_ready_read  <= set_ready_read & ~set_take_read;
    end
  end

  // commit time check, counted from the frame sync pulse at the pin
  always_ff @(posedge core_clk) begin
    if (core_rst)
      commit_cycles <= '0;
    else if (start)
      commit_cycles <= 10'd2;
    else if (busy)
      commit_cycles <= commit_cycles + 10'd1;
  end

  // The checks start once the reset has acted. Before that, from a power-up
  // state that the reset has not cleared yet (the bench's reset_both run with
  // +verilator+seed+3 starts with a select copy of the fetch input's skid
  // buffer unequal to spare_valid), they would judge a state that the design
  // never reaches after a reset. Yosys reads the RTL without assertions, so
  // the flag then drives nothing and synthesis keeps no cell of it.
  bit checks_armed = 1'b0;
  always_ff @(posedge core_clk) begin
    if (core_rst)
      checks_armed <= 1'b1;
    else if (checks_armed && busy)
      assert (commit_cycles < COMMIT_LIMIT)
      else $error("parameter set not complete within %0d cycles of the frame sync", COMMIT_LIMIT);
  end

endmodule
