module wte_issue
  import wte_pkg::*;
#(
  parameter int LAYERS = 4,
  parameter int CREDITS = 25
) (
  input  logic              clock,
  input  logic              reset_early,
  input  logic              scan_enable,

  input  frame_params_t     frame_params,
  input  logic              set_ready_read,
  output logic              set_take_read,
  output logic              frame_start,
  output logic              frame_active,

  input  logic [LAYERS-1:0] layer_ready,
  input  logic              credit_return,
  output logic              issue,
  output logic              load,
  output logic [12:0]       column,
  output logic [12:0]       column_next,
  output logic [12:0]       line_next,
  output logic              last_column,
  output logic              frame_first,

  output logic [29:0]       chain_color,
  output logic [2:0]        chain_marks
);

  // Later stages copy a frame's parameters when its first pixel passes, so
  // the next set is taken only after that pixel has passed the last of them.
  localparam int SETTLE = 16;
  localparam int BLEND_INPUT = 8;

  logic reset;

  wte_reset_replica u_reset_replica (
    .clock       (clock),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // frame parameters
  logic        params_clock;
  logic [12:0] width;
  logic [12:0] height;
  logic [29:0] background;
  logic        running;
  logic [4:0]  settle_count;
  logic        empty_frame;

  assign empty_frame = (frame_params.raster_width == '0) | (frame_params.raster_height == '0);
  assign set_take_read = set_ready_read & !running & !load & (settle_count == 5'(SETTLE));
  assign frame_start = set_take_read;
  assign frame_active = running | load;

  wte_clock_gate u_params_gate (
    .clock       (clock),
    .enable      (set_take_read),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (params_clock)
  );

  always_ff @(posedge params_clock) begin
    width <= frame_params.raster_width;
    height <= frame_params.raster_height;
    background <= frame_params.background;
  end

  // position counter
  // The incremented column and line, and whether the next column is 0 (load
  // or last column), are kept in registers of their own, so that the next
  // position is a select between registers.
  logic [12:0] line;
  logic        last_line;
  logic [12:0] column_following;
  logic [12:0] line_following;
  logic        column_restart;
  logic [4:0]  credits;
  logic        next_last_column;
  logic        next_last_line;

  assign issue = running & (&layer_ready) & (credits != 5'd0);
  assign column_next = column_restart ? 13'd0 : column_following;
  assign line_next = load ? 13'd0 : (last_column ? line_following : line);
  assign next_last_column = column_next == width - 13'd1;
  assign next_last_line = line_next == height - 13'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      load <= 1'b0;
      settle_count <= 5'(SETTLE);
      column <= '0;
      line <= '0;
      column_following <= 13'd1;
      line_following <= 13'd1;
      column_restart <= 1'b0;
      last_column <= 1'b0;
      last_line <= 1'b0;
      frame_first <= 1'b0;
      credits <= 5'(CREDITS);
    end else begin
      load <= set_take_read & !empty_frame;
      column_restart <= (set_take_read & !empty_frame) | ((load | issue) ? next_last_column : last_column);
      if (issue & frame_first) begin
        settle_count <= '0;
      end else if (settle_count != 5'(SETTLE)) begin
        settle_count <= settle_count + 5'd1;
      end
      if (load) begin
        running <= 1'b1;
        column <= column_next;
        line <= line_next;
        column_following <= column_next + 13'd1;
        line_following <= line_next + 13'd1;
        last_column <= next_last_column;
        last_line <= next_last_line;
        frame_first <= 1'b1;
      end else if (issue) begin
        running <= !(last_column & last_line);
        column <= column_next;
        line <= line_next;
        column_following <= column_next + 13'd1;
        line_following <= line_next + 13'd1;
        last_column <= next_last_column;
        last_line <= next_last_line;
        frame_first <= 1'b0;
      end
      credits <= credits - 5'(issue) + 5'(credit_return);
    end
  end

  // marks and background toward the bottom blend stage
  // The background of a frame is copied as its first pixel enters the last
  // mark stage, so that the bottom blend stage reads it from a register. The
  // next parameter set is taken only after that pixel has passed.
  logic [2:0]  marks [BLEND_INPUT];
  logic        chain_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int k = 0; k < BLEND_INPUT; k++) begin
        marks[k] <= '0;
      end
    end else begin
      marks[0] <= {issue, issue & frame_first, issue & last_column};
      for (int k = 1; k < BLEND_INPUT; k++) begin
        marks[k] <= marks[k-1];
      end
    end
  end

  assign chain_marks = marks[BLEND_INPUT-1];

  wte_clock_gate u_chain_gate (
    .clock       (clock),
    .enable      (marks[BLEND_INPUT-2][1]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain_color <= background;
  end

  // checks
  // The checks start once the reset has acted. Before that, from a power-up
  // state that the reset has not cleared yet (the bench's reset_both run with
  // +verilator+seed+3 starts with a select copy of the fetch input's skid
  // buffer unequal to spare_valid), they would judge a state that the design
  // never reaches after a reset. Yosys reads the RTL without assertions, so
  // the flag then drives nothing and synthesis keeps no cell of it.
  bit checks_armed = 1'b0;
  always @(posedge clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (credits <= 5'(CREDITS))
        else $error("more output credits returned than issued");
      assert (!running | ((column_following == column + 13'd1) & (line_following == line + 13'd1)))
        else $error("incremented position out of step");
      assert (column_restart == (load | last_column))
        else $error("column restart out of step");
    end
  end

endmodule
