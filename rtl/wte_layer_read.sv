module wte_layer_read #(
  parameter int INDEX = 0
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_enable,
  input  logic          awake,

  input  logic               next_active,
  input  logic [12:0]        next_column_start,
  input  logic [12:0]        next_column_end,
  input  logic [12:0]        next_line_start,
  input  logic [12:0]        next_line_end,
  input  logic [14:0]        next_step,
  input  logic [11:0]        next_phase_start,
  input  logic [10:0]        next_fade,
  input  logic signed [13:0] next_wipe_edge,
  input  logic [10:0]        next_wipe_gain,
  input  logic               next_wipe_direction,
  input  logic               next_wipe_enable,
  input  logic          take,
  output logic          active,
  output logic [10:0]   fade,

  input  logic          issue,
  input  logic          load,
  input  logic [12:0]   column,
  input  logic [12:0]   column_next,
  input  logic [12:0]   line_next,
  input  logic          last_column,
  input  logic          frame_first,
  output logic          ready,

  input  logic [8:0]    written_next,
  input  logic [2:0]    staged_next,
  output logic          port_read,
  input  logic [121:0]  pixel_data,
  input  logic [31:0]   key_data,

  output logic          covered,
  output logic          first_ahead,
  output logic [10:0]   wipe,
  output logic [9:0]    red,
  output logic [9:0]    green,
  output logic [9:0]    blue,
  output logic [7:0]    key,
  output logic          busy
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

  // slot positions after the issue cycle
  localparam int PORT = 2 * INDEX + 1;
  localparam int DATA = 2 * INDEX + 2;
  localparam int WINDOW = 2 * INDEX + 3;

  // Reads of this layer stop while its staged words and its reads not yet at
  // the port number four, which keeps the staging buffer at five words.
  localparam int READ_LIMIT = 4;

  typedef struct packed {
    logic [1:0]  pixel;
    logic [5:0]  phase;
    logic        older;
    logic        line_last;
    logic        straddle;
  } slot_t;

  // parameter set of the output frame
  logic                params_clock;
  logic [12:0]         column_start;
  logic [12:0]         column_end;
  logic [12:0]         line_start;
  logic [12:0]         line_end;
  logic [14:0]         step;
  logic [11:0]         phase_start;
  logic signed [13:0]  wipe_edge;
  logic [10:0]         wipe_gain;
  logic                wipe_direction;
  logic                wipe_enable;

  wte_clock_gate u_params_gate (
    .clock       (clock),
    .enable      (awake & take),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (params_clock)
  );

  always_ff @(posedge params_clock) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= next_active;
    end
  end

  always_ff @(posedge params_clock) begin
    column_start <= next_column_start;
    column_end <= next_column_end;
    line_start <= next_line_start;
    line_end <= next_line_end;
    step <= next_step;
    phase_start <= next_phase_start;
    fade <= next_fade;
    wipe_edge <= next_wipe_edge;
    wipe_gain <= next_wipe_gain;
    wipe_direction <= next_wipe_direction;
    wipe_enable <= next_wipe_enable;
  end

  // candidate pixel
  logic        line_inside;
  logic        column_inside;
  logic [13:0] position;
  logic [8:0]  word;
  logic [8:0]  reads;
  logic        read_open;
  logic [2:0]  reads_pending;

  logic        covers;
  logic [1:0]  pixel_index;
  logic [5:0]  phase;
  logic        straddle;
  logic [1:0]  window_count;
  logic        read;
  logic        held;
  logic        fetched;

  // window_count is the number of words read at or after the candidate's word
  assign covers = active & line_inside & column_inside;
  assign pixel_index = position[13:12];
  assign phase = position[11:6];
  assign straddle = (pixel_index == 2'd3) & (phase != 6'd0);
  assign window_count = reads[1:0] - word[1:0];
  assign read = read_open & (window_count != 2'd2);
  assign held = (window_count == 2'd2) | ((window_count == 2'd1) & !straddle);
  assign fetched = read & ((window_count == 2'd1) | !straddle);

  function automatic logic readiness(input logic candidate_covers, input logic candidate_straddle,
                                     input logic [1:0] candidate_window, input logic candidate_open);
    logic candidate_read;
    candidate_read = candidate_open & (candidate_window != 2'd2);
    return !candidate_covers | (candidate_window == 2'd2) | ((candidate_window == 2'd1) & !candidate_straddle)
         | (candidate_read & ((candidate_window == 2'd1) | !candidate_straddle));
  endfunction

  // next candidate
  logic        column_inside_next;
  logic        line_inside_next;
  logic        continues;
  logic [14:0] position_sum;
  logic [13:0] position_next;
  logic [8:0]  word_next;

  assign column_inside_next = (column_next >= column_start) & (column_next < column_end);
  assign line_inside_next = (line_next >= line_start) & (line_next < line_end);
  assign continues = column_inside_next & !last_column;
  assign position_sum = {1'b0, position} + step;

  assign position_next = (covers & continues) ? position_sum[13:0] : {2'b00, phase_start};
  assign word_next = !covers ? word
                   : continues ? word + 9'(position_sum[14])
                   : word + 9'd1 + 9'(straddle);

  // readiness one cycle ahead
  // Readiness is a register, so that the issue decision starts from registers
  // in every layer. It is computed for each outcome of the issue unit (hold,
  // frame load, issue), and issue only selects. The register holds the
  // inverse, so that registers of zero before the first reset agree with it.
  logic        active_after;
  logic [8:0]  reads_after;
  logic [2:0]  pending_after;
  logic        open_after;
  logic        straddle_issue;
  logic        ready_hold;
  logic        ready_load;
  logic        ready_issue;
  logic        waiting;

  assign active_after = take ? next_active : active;
  assign reads_after = reads + 9'(read);
  assign pending_after = reads_pending + 3'(read) - 3'(port_read);
  assign open_after = (written_next != reads_after) & !read
                    & ((4'(staged_next) + 4'(pending_after)) < 4'(READ_LIMIT));
  assign straddle_issue = (position_next[13:12] == 2'd3) & (position_next[11:6] != 6'd0);

  assign ready_hold = readiness(active_after & line_inside & column_inside, straddle,
                                reads_after[1:0] - word[1:0], open_after);
  assign ready_load = readiness(active_after & line_inside_next & column_inside_next, 1'b0,
                                reads_after[1:0] - word[1:0], open_after);
  assign ready_issue = readiness(active_after & line_inside_next & column_inside_next, straddle_issue,
                                 reads_after[1:0] - word_next[1:0], open_after);

  assign ready = !waiting;

  always_ff @(posedge awake_clock) begin
    if (reset) begin
      line_inside <= 1'b0;
      column_inside <= 1'b0;
      position <= '0;
      word <= '0;
      reads <= '0;
      read_open <= 1'b0;
      reads_pending <= '0;
      waiting <= 1'b0;
    end else begin
      reads <= reads_after;
      read_open <= open_after;
      reads_pending <= pending_after;
      waiting <= !(issue ? ready_issue : (load ? ready_load : ready_hold));
      if (load) begin
        line_inside <= line_inside_next;
        column_inside <= column_inside_next;
        position <= {2'b00, phase_start};
      end else if (issue) begin
        line_inside <= line_inside_next;
        column_inside <= column_inside_next;
        position <= position_next;
        word <= word_next;
      end
    end
  end

  // wipe distance of the candidate
  // The distance is computed from the next column and kept in a register, so
  // that the issue cycle takes it without arithmetic.
  logic [10:0] candidate_distance;

  function automatic logic [10:0] wipe_distance(input logic [12:0] candidate_column);
    logic signed [15:0] offset;
    offset = wipe_direction ? (16'(wipe_edge) - $signed({3'b000, candidate_column}))
                            : ($signed({3'b000, candidate_column}) - 16'(wipe_edge));
    return (offset <= 16'sd0) ? 11'd0
         : (offset >= 16'sd1024) ? 11'd1024
         : offset[10:0];
  endfunction

  always_ff @(posedge awake_clock) begin
    if (load | issue) begin
      candidate_distance <= wipe_distance(column_next);
    end
  end

  // slot of the issue cycle
  slot_t slot;

  assign slot.pixel = pixel_index;
  assign slot.phase = phase;
  assign slot.older = (window_count == 2'd2) | ((window_count == 2'd1) & read);
  assign slot.line_last = !continues;
  assign slot.straddle = straddle;

  // slot line to the window
  // Layer n blends 2n cycles after layer 0, so its slots wait those cycles
  // here, ahead of the SRAM, where they are narrow.
  logic [WINDOW:1] line_read;
  logic [WINDOW:1] line_covered;
  logic [WINDOW:1] line_first;
  slot_t           line_slot [WINDOW:1];
  logic            line_clock;
  logic            line_enable;

  assign line_enable = (issue & covers) | (|line_covered[WINDOW-1:1]);

  wte_clock_gate u_line_gate (
    .clock       (clock),
    .enable      (awake & line_enable),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (line_clock)
  );

  always_ff @(posedge awake_clock) begin
    if (reset) begin
      line_read <= '0;
      line_covered <= '0;
      line_first <= '0;
    end else begin
      line_read <= {line_read[WINDOW-1:1], read};
      line_covered <= {line_covered[WINDOW-1:1], issue & covers};
      line_first <= {line_first[WINDOW-1:1], issue & frame_first};
    end
  end

  always_ff @(posedge line_clock) begin
    line_slot[1] <= slot;
    for (int k = 2; k <= WINDOW; k++) begin
      line_slot[k] <= line_slot[k-1];
    end
  end

  // wipe factor on the slot line
  // The product of distance and gain is formed in the cycle after the issue,
  // while the parameter set of the pixel is still in place, and limited to
  // 1024 in the cycle after that. With the wipe off the product is 1024.
  logic [10:0] line_distance;
  logic [21:0] line_product;
  logic [10:0] line_wipe [WINDOW:3];

  always_ff @(posedge line_clock) begin
    line_distance <= candidate_distance;
    line_product <= wipe_enable ? (22'(line_distance) * 22'(wipe_gain)) : 22'd1024;
    line_wipe[3] <= (line_product > 22'd1024) ? 11'd1024 : line_product[10:0];
    for (int k = 4; k <= WINDOW; k++) begin
      line_wipe[k] <= line_wipe[k-1];
    end
  end

  assign port_read = line_read[PORT];

  // two-word read window
  logic         window_clock;
  logic [121:0] newer_pixels;
  logic [31:0]  newer_keys;
  logic [121:0] older_pixels;
  logic [31:0]  older_keys;

  wte_clock_gate u_window_gate (
    .clock       (clock),
    .enable      (awake & line_read[DATA]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    newer_pixels <= pixel_data;
    newer_keys <= key_data;
    older_pixels <= newer_pixels;
    older_keys <= newer_keys;
  end

  // straddle mux
  slot_t       window_slot;
  logic [37:0] near_sample;
  logic [37:0] far_sample;
  logic [1:0]  far_index;

  assign window_slot = line_slot[WINDOW];
  assign far_index = window_slot.pixel + 2'd1;

  function automatic logic [37:0] sample(input logic [121:0] pixels, input logic [31:0] keys,
                                         input logic [1:0] index);
    return {pixels[30 * index +: 30], keys[8 * index +: 8]};
  endfunction

  assign near_sample = window_slot.older ? sample(older_pixels, older_keys, window_slot.pixel)
                                         : sample(newer_pixels, newer_keys, window_slot.pixel);
  assign far_sample = (window_slot.phase == 6'd0) ? near_sample
                    : (window_slot.older & (window_slot.pixel != 2'd3)) ? sample(older_pixels, older_keys, far_index)
                    : sample(newer_pixels, newer_keys, far_index);

  // horizontal interpolation
  logic              pair_clock;
  logic              pair_covered;
  logic              pair_first;
  logic [37:0]       pair_near;
  logic [37:0]       pair_far;
  logic [5:0]        pair_phase;
  logic [10:0]       pair_wipe;

  logic              difference_clock;
  logic              difference_covered;
  logic              difference_first;
  logic [10:0]       difference_wipe;

  logic              result_clock;
  logic [9:0]        result [4];
  logic [10:0]       result_wipe;

  wte_clock_gate u_pair_gate (
    .clock       (clock),
    .enable      (awake & line_covered[WINDOW]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (pair_clock)
  );

  wte_clock_gate u_difference_gate (
    .clock       (clock),
    .enable      (awake & pair_covered),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (difference_clock)
  );

  wte_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (awake & difference_covered),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge awake_clock) begin
    if (reset) begin
      pair_covered <= 1'b0;
      pair_first <= 1'b0;
      difference_covered <= 1'b0;
      difference_first <= 1'b0;
      covered <= 1'b0;
    end else begin
      pair_covered <= line_covered[WINDOW];
      pair_first <= line_first[WINDOW];
      difference_covered <= pair_covered;
      difference_first <= pair_first;
      covered <= difference_covered;
    end
  end

  always_ff @(posedge pair_clock) begin
    pair_near <= near_sample;
    pair_far <= far_sample;
    pair_phase <= window_slot.phase;
    pair_wipe <= line_wipe[WINDOW];
  end

  // lanes: red, green, blue, key
  function automatic logic [9:0] lane(input logic [37:0] value, input int index);
    logic [9:0] field;
    case (index)
      0: field = value[37:28];
      1: field = value[27:18];
      2: field = value[17:8];
      default: field = {2'b00, value[7:0]};
    endcase
    return field;
  endfunction

  always_ff @(posedge difference_clock) begin
    difference_wipe <= pair_wipe;
  end

  always_ff @(posedge result_clock) begin
    result_wipe <= difference_wipe;
  end

  // Each lane keeps its own copy of the phase behind its own clock gate, so
  // that one phase register drives one multiplier.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic               lane_clock;
    logic [9:0]         base;
    logic signed [10:0] difference;
    logic [5:0]         phase_copy;

    wte_clock_gate u_lane_gate (
      .clock       (clock),
      .enable      (awake & pair_covered),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      base <= lane(pair_near, i);
      difference <= $signed({1'b0, lane(pair_far, i)}) - $signed({1'b0, lane(pair_near, i)});
      phase_copy <= pair_phase;
    end

    always_ff @(posedge result_clock) begin
      result[i] <= 10'((($signed({1'b0, base, 6'b000000}) + difference * $signed({1'b0, phase_copy})
                        + 18'sd32) >>> 6));
    end
  end

  assign red = result[0];
  assign green = result[1];
  assign blue = result[2];
  assign key = result[3][7:0];
  assign wipe = result_wipe;
  assign first_ahead = difference_first;

  assign busy = (|line_read) | (|line_covered) | pair_covered | difference_covered | covered;

  // checks
  logic last_word_mark;
  logic take_previous;

  always_ff @(posedge awake_clock) begin
    take_previous <= take;
  end

  assign last_word_mark = (window_slot.older & !window_slot.straddle) ? older_pixels[120] : newer_pixels[120];

  // The checks start once the reset has acted. Before that, from a power-up
  // state that the reset has not cleared yet (the bench's reset_both run with
  // +verilator+seed+3 starts with a select copy of the fetch input's skid
  // buffer unequal to spare_valid), they would judge a state that the design
  // never reaches after a reset. Yosys reads the RTL without assertions, so
  // the flag then drives nothing and synthesis keeps no cell of it.
  bit checks_armed = 1'b0;
  always @(posedge awake_clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (window_count != 2'd3)
        else $error("layer %0d: read window holds three words", INDEX);
      assert (!(issue & covers) | held | fetched)
        else $error("layer %0d: pixel issued without its words", INDEX);
      assert (ready == readiness(covers, straddle, window_count, read_open))
        else $error("layer %0d: registered readiness out of step", INDEX);
      assert (!(issue & covers) | (candidate_distance == wipe_distance(column)))
        else $error("layer %0d: wipe distance out of step", INDEX);
      assert (!(line_covered[1] & take_previous))
        else $error("layer %0d: wipe product formed with the next parameter set", INDEX);
      assert (!(line_covered[WINDOW] & window_slot.line_last) | last_word_mark)
        else $error("layer %0d: last pixel of a line is not on the last word of the line", INDEX);
      assert (reads_pending <= 3'(INDEX + 1))
        else $error("layer %0d: more reads in flight than the read limit allows", INDEX);
    end
  end

endmodule
