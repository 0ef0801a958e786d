module wte_layer_write (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_enable,
  input  logic          awake,

  input  logic          next_active,
  input  logic [14:0]   next_columns,
  input  logic [12:0]   next_lines,
  input  logic [11:0]   next_step,
  input  logic [11:0]   next_phase,
  input  logic          set_ready,
  output logic          set_take,

  input  logic          beat_load,
  input  logic [227:0]  beat_data,
  input  logic          beat_user,
  input  logic          beat_last,
  output logic          receiving,
  output logic          fetch_error,

  output logic          word_valid,
  output logic [119:0]  word_pixels,
  output logic [31:0]   word_keys,
  output logic [1:0]    word_marks,
  output logic [2:0]    pending,
  output logic          drained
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

  // parameter set of the fetch frame
  logic        params_clock;
  logic [14:0] columns;
  logic [12:0] lines;
  logic [11:0] step;

  assign set_take = set_ready & !receiving & drained;

  wte_clock_gate u_params_gate (
    .clock       (clock),
    .enable      (awake & set_take),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (params_clock)
  );

  always_ff @(posedge params_clock) begin
    columns <= next_columns;
    lines <= next_lines;
    step <= next_step;
  end

  // line and beat count
  logic [14:0] column_count;
  logic [12:0] line_count;
  logic [11:0] phase;
  logic        first_beat;
  logic [15:0] remaining;
  logic        line_last;
  logic        frame_last;
  logic [1:0]  beat_columns;

  assign remaining = {1'b0, columns} - {1'b0, column_count};
  assign line_last = remaining <= 16'd3;
  assign frame_last = line_last & (line_count + 13'd1 == lines);
  assign beat_columns = line_last ? remaining[1:0] : 2'd3;

  always_ff @(posedge awake_clock) begin
    if (reset) begin
      receiving <= 1'b0;
      column_count <= '0;
      line_count <= '0;
      phase <= '0;
      first_beat <= 1'b0;
      fetch_error <= 1'b0;
    end else begin
      fetch_error <= beat_load & ((beat_user != first_beat) | (beat_last != line_last));
      if (set_take) begin
        receiving <= next_active & (next_columns != '0) & (next_lines != '0);
        column_count <= '0;
        line_count <= '0;
        phase <= next_phase;
        first_beat <= 1'b1;
      end else if (beat_load) begin
        first_beat <= 1'b0;
        if (line_last) begin
          column_count <= '0;
          line_count <= line_count + 13'd1;
          phase <= phase + step;
          if (frame_last) begin
            receiving <= 1'b0;
          end
        end else begin
          column_count <= column_count + 15'd3;
        end
      end
    end
  end

  // capture
  logic         capture_clock;
  logic         capture_valid;
  logic [227:0] capture_data;
  logic [1:0]   capture_columns;
  logic         capture_line_last;
  logic         capture_frame_first;
  logic [5:0]   capture_phase;

  wte_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (awake & beat_load),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= beat_data;
    capture_columns <= beat_columns;
    capture_line_last <= line_last;
    capture_frame_first <= first_beat;
    capture_phase <= phase[11:6];
  end

  // vertical interpolation
  // u * (64 - pv) + l * pv is taken as 64 * u + (l - u) * pv, with the
  // difference and the product in separate stages. Each lane keeps its own
  // copy of the phase behind its own clock gate, so that one phase register
  // drives one multiplier instead of twelve.
  logic        difference_clock;
  logic        difference_valid;
  logic [1:0]  difference_columns;
  logic        difference_line_last;
  logic        difference_frame_first;
  logic        mixed_clock;
  logic        mixed_valid;
  logic [37:0] mixed [3];
  logic [1:0]  mixed_columns;
  logic        mixed_line_last;
  logic        mixed_frame_first;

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

  wte_clock_gate u_difference_gate (
    .clock       (clock),
    .enable      (awake & capture_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (difference_clock)
  );

  wte_clock_gate u_mixed_gate (
    .clock       (clock),
    .enable      (awake & difference_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (mixed_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference_columns <= capture_columns;
    difference_line_last <= capture_line_last;
    difference_frame_first <= capture_frame_first;
  end

  always_ff @(posedge mixed_clock) begin
    mixed_columns <= difference_columns;
    mixed_line_last <= difference_line_last;
    mixed_frame_first <= difference_frame_first;
  end

  for (genvar i = 0; i < 3; i++) begin : g_column
    logic [9:0] result [4];

    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic               lane_clock;
      logic [9:0]         upper;
      logic signed [10:0] difference;
      logic [5:0]         phase_copy;

      wte_clock_gate u_lane_gate (
        .clock       (clock),
        .enable      (awake & capture_valid),
        .reset       (reset),
        .scan_enable (scan_enable),
        .gated_clock (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        upper <= lane(capture_data[76 * i +: 38], k);
        difference <= $signed({1'b0, lane(capture_data[76 * i + 38 +: 38], k)}) - $signed({1'b0, lane(capture_data[76 * i +: 38], k)});
        phase_copy <= capture_phase;
      end

      assign result[k] = 10'(($signed({2'b00, upper, 6'b000000}) + difference * $signed({1'b0, phase_copy}) + 18'sd32) >>> 6);
    end

    always_ff @(posedge mixed_clock) begin
      mixed[i] <= {result[0], result[1], result[2], result[3][7:0]};
    end
  end

  // packing
  // A line that ends with a full word and a remainder gives two words from one
  // beat. The remainder goes out in the next cycle, which can only bring the
  // first beat of the next line of the same frame, and that beat completes no
  // word. A new frame is taken only once the packer has drained.
  logic        packing_clock;
  logic [37:0] held [3];
  logic [1:0]  fill;
  logic        flush;
  logic        frame_mark;
  logic [1:0]  fill_used;
  logic [2:0]  total;
  logic [37:0] sequence_pixel [6];
  logic [37:0] word [4];

  assign fill_used = flush ? 2'd0 : fill;
  assign total = 3'(fill_used) + 3'(mixed_columns);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (k < int'(fill_used)) begin
        sequence_pixel[k] = held[k % 3];
      end else if (k - int'(fill_used) < 3) begin
        sequence_pixel[k] = mixed[k - int'(fill_used)];
      end else begin
        sequence_pixel[k] = mixed[2];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (flush) begin
        word[p] = held[p % 3];
      end else begin
        word[p] = sequence_pixel[p];
      end
    end
  end

  assign word_valid = flush | (mixed_valid & ((total >= 3'd4) | mixed_line_last));
  assign word_marks[0] = flush | (mixed_line_last & (total <= 3'd4));
  assign word_marks[1] = frame_mark | (mixed_valid & mixed_frame_first & !flush);

  for (genvar p = 0; p < 4; p++) begin : g_word
    assign word_pixels[30 * p +: 30] = word[p][37:8];
    assign word_keys[8 * p +: 8] = word[p][7:0];
  end

  wte_clock_gate u_packing_gate (
    .clock       (clock),
    .enable      (awake & mixed_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (packing_clock)
  );

  always_ff @(posedge packing_clock) begin
    for (int k = 0; k < 3; k++) begin
      if (total >= 3'd4) begin
        held[k] <= sequence_pixel[(k + 4) % 6];
      end else begin
        held[k] <= sequence_pixel[k];
      end
    end
  end

  always_ff @(posedge awake_clock) begin
    if (reset) begin
      capture_valid <= 1'b0;
      difference_valid <= 1'b0;
      mixed_valid <= 1'b0;
      fill <= '0;
      flush <= 1'b0;
      frame_mark <= 1'b0;
    end else begin
      capture_valid <= beat_load;
      difference_valid <= capture_valid;
      mixed_valid <= difference_valid;
      if (mixed_valid) begin
        if (total >= 3'd4) begin
          fill <= 2'(total - 3'd4);
          flush <= mixed_line_last & (total > 3'd4);
        end else begin
          fill <= mixed_line_last ? 2'd0 : 2'(total);
          flush <= 1'b0;
        end
      end else begin
        fill <= flush ? 2'd0 : fill;
        flush <= 1'b0;
      end
      frame_mark <= !word_valid & (frame_mark | (mixed_valid & mixed_frame_first));
    end
  end

  assign pending = 3'(capture_valid) + 3'(difference_valid) + 3'(mixed_valid) + 3'((fill != 2'd0) | flush);
  assign drained = !capture_valid & !difference_valid & !mixed_valid & !flush;

  // checks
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
      assert (!(flush & mixed_valid & mixed_line_last))
        else $error("a line remainder and a one-beat line meet at the packer");
      assert (!beat_load | receiving)
        else $error("beat captured while the write side waits for its parameter set");
    end
  end

endmodule
