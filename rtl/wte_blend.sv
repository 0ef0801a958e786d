module wte_blend (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic [29:0] foreground,
  input  logic [10:0] alpha [3],

  input  logic [29:0] background,
  input  logic [2:0]  marks_in,
  output logic [29:0] color,
  output logic [2:0]  marks_out
);

  // a * fg + (1024 - a) * bg + 512 is below 2^20, so the tree works modulo
  // 2^20. There (1024 - a) * bg is taken as a * (1023 - bg) + 1024 * (2047 - a)
  // + 1024 * bg + a + 1024, with 1023 - bg and 2047 - a as inverted bits, so
  // that no subtraction stands ahead of the tree.
  localparam int WIDTH = 20;
  localparam int ROWS = 26;
  localparam int LEVELS = 7;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int row_base(input int level);
    int base;
    base = 0;
    for (int i = 0; i < level; i++) begin
      base = base + rows_after(i);
    end
    return base;
  endfunction

  localparam int TOTAL = row_base(LEVELS + 1);

  // carry-save tree
  logic              sum_clock;
  logic [2:0]        sum_marks;
  logic [WIDTH-1:0]  sum_row [3];
  logic [WIDTH-1:0]  carry_row [3];

  for (genvar component = 0; component < 3; component++) begin : g_component
    logic [WIDTH-1:0] tree [TOTAL];
    logic [WIDTH-1:0] front;
    logic [WIDTH-1:0] back;
    logic [WIDTH-1:0] back_inverse;

    assign front = WIDTH'(foreground[10 * component +: 10]);
    assign back = WIDTH'(background[10 * component +: 10]);
    assign back_inverse = back ^ WIDTH'(1023);

    for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_product
      assign tree[2 * bit_index] = alpha[component][bit_index] ? (front << bit_index) : '0;
      assign tree[2 * bit_index + 1] = alpha[component][bit_index] ? (back_inverse << bit_index) : '0;
    end
    assign tree[22] = (WIDTH'(alpha[component]) ^ WIDTH'(2047)) << 10;
    assign tree[23] = back << 10;
    assign tree[24] = WIDTH'(alpha[component]);
    assign tree[25] = WIDTH'(512 + 1024);

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;
      localparam int FROM = row_base(level - 1);
      localparam int TO = row_base(level);

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = tree[FROM + 3 * group];
        assign y = tree[FROM + 3 * group + 1];
        assign z = tree[FROM + 3 * group + 2];
        assign tree[TO + 2 * group] = x ^ y ^ z;
        assign tree[TO + 2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign tree[TO + 2 * GROUPS + rest - 3 * GROUPS] = tree[FROM + rest];
      end
    end

    always_ff @(posedge sum_clock) begin
      sum_row[component] <= tree[row_base(LEVELS)];
      carry_row[component] <= tree[row_base(LEVELS) + 1];
    end
  end

  wte_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (marks_in[2]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (sum_clock)
  );

  // carry-propagate add
  logic color_clock;

  wte_clock_gate u_color_gate (
    .clock       (clock),
    .enable      (sum_marks[2]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (color_clock)
  );

  always_ff @(posedge color_clock) begin
    for (int component = 0; component < 3; component++) begin
      color[10 * component +: 10] <= 10'((sum_row[component] + carry_row[component]) >> 10);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_marks <= '0;
      marks_out <= '0;
    end else begin
      sum_marks <= marks_in;
      marks_out <= sum_marks;
    end
  end

endmodule
