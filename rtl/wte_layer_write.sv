module wte_layer_write (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_enable,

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
  output logic [1:0]    pending,
  output logic          drained
);

  // parameter set of the fetch frame
  logic        params_clock;
  logic [14:0] columns;
  logic [12:0] lines;
  logic [11:0] step;

  assign set_take = set_ready & !receiving & drained;

  wte_clock_gate u_params_gate (
    .clock       (clock),
    .enable      (set_take),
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

  always_ff @(posedge clock) begin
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
    .enable      (beat_load),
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
  logic        mixed_clock;
  logic        mixed_valid;
  logic [37:0] mixed [3];
  logic [1:0]  mixed_columns;
  logic        mixed_line_last;
  logic        mixed_frame_first;

  // u * (64 - pv) + l * pv taken as 64 * u + (l - u) * pv
  function automatic logic [9:0] mix(input logic [9:0] upper, input logic [9:0] lower, input logic [5:0] weight);
    logic signed [10:0] difference;
    logic signed [17:0] total;
    difference = $signed({1'b0, lower}) - $signed({1'b0, upper});
    total = $signed({2'b00, upper, 6'b000000}) + (difference * $signed({1'b0, weight})) + 18'sd32;
    return 10'(total >>> 6);
  endfunction

  wte_clock_gate u_mixed_gate (
    .clock       (clock),
    .enable      (capture_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (mixed_clock)
  );

  always_ff @(posedge mixed_clock) begin
    for (int i = 0; i < 3; i++) begin
      mixed[i][37:28] <= mix(capture_data[76 * i + 28 +: 10], capture_data[76 * i + 66 +: 10], capture_phase);
      mixed[i][27:18] <= mix(capture_data[76 * i + 18 +: 10], capture_data[76 * i + 56 +: 10], capture_phase);
      mixed[i][17:8] <= mix(capture_data[76 * i + 8 +: 10], capture_data[76 * i + 46 +: 10], capture_phase);
      mixed[i][7:0] <= 8'(mix({2'b00, capture_data[76 * i +: 8]}, {2'b00, capture_data[76 * i + 38 +: 8]}, capture_phase));
    end
    mixed_columns <= capture_columns;
    mixed_line_last <= capture_line_last;
    mixed_frame_first <= capture_frame_first;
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
    .enable      (mixed_valid),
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

  always_ff @(posedge clock) begin
    if (reset) begin
      capture_valid <= 1'b0;
      mixed_valid <= 1'b0;
      fill <= '0;
      flush <= 1'b0;
      frame_mark <= 1'b0;
    end else begin
      capture_valid <= beat_load;
      mixed_valid <= capture_valid;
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

  assign pending = 2'(capture_valid) + 2'(mixed_valid) + 2'((fill != 2'd0) | flush);
  assign drained = !capture_valid & !mixed_valid & !flush;

  // checks
  always @(posedge clock) begin
    if (!reset) begin
      assert (!(flush & mixed_valid & mixed_line_last))
        else $error("a line remainder and a one-beat line meet at the packer");
      assert (!beat_load | receiving)
        else $error("beat captured while the write side waits for its parameter set");
    end
  end

endmodule
