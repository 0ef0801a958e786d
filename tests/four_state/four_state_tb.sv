`timescale 1ns/1ps

module four_state_tb;

  localparam int LAYERS = 4;
  localparam realtime CORE_HIGH = 0.470;
  localparam realtime CORE_LOW = 0.471;
  localparam realtime REG_HALF = 5.0;
  localparam int IDLE_CYCLES = 400;
  localparam int FRAME_CYCLES = 2000;
  localparam int ACK_TIMEOUT = 40;
  localparam int RASTER_WIDTH = 16;
  localparam int RASTER_HEIGHT = 2;
  localparam logic [29:0] BACKGROUND = {10'h2a5, 10'h0c3, 10'h1e4};

  // ports
  logic              core_clk;
  logic              core_rst_n;
  logic              reg_clk;
  logic              reg_rst_n;
  logic              fetch_tvalid;
  wire               fetch_tready;
  logic [255:0]      fetch_tdata;
  logic [1:0]        fetch_tdest;
  logic              fetch_tuser;
  logic              fetch_tlast;
  wire  [LAYERS-1:0] fetch_space;
  wire               pixel_tvalid;
  logic              pixel_tready;
  wire  [31:0]       pixel_tdata;
  wire               pixel_tuser;
  wire               pixel_tlast;
  logic              frame_sync;
  logic              reg_req;
  logic              reg_write;
  logic [9:0]        reg_addr;
  logic [31:0]       reg_wdata;
  wire  [31:0]       reg_rdata;
  wire               reg_ack;
  logic              scan_en;
  logic [7:0]        scan_in;
  wire  [7:0]        scan_out;

  wte #(
    .LAYERS (LAYERS)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .fetch_tvalid (fetch_tvalid),
    .fetch_tready (fetch_tready),
    .fetch_tdata  (fetch_tdata),
    .fetch_tdest  (fetch_tdest),
    .fetch_tuser  (fetch_tuser),
    .fetch_tlast  (fetch_tlast),
    .fetch_space  (fetch_space),
    .pixel_tvalid (pixel_tvalid),
    .pixel_tready (pixel_tready),
    .pixel_tdata  (pixel_tdata),
    .pixel_tuser  (pixel_tuser),
    .pixel_tlast  (pixel_tlast),
    .frame_sync   (frame_sync),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  // both clocks stay X for the first nanosecond, and reg_clk runs at an
  // offset that keeps its edges away from core_clk edges
  initial begin
    #1.0;
    forever begin
      core_clk = 1'b0;
      #CORE_LOW;
      core_clk = 1'b1;
      #CORE_HIGH;
    end
  end

  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b0;
      #REG_HALF;
      reg_clk = 1'b1;
      #REG_HALF;
    end
  end

  // output checks
  localparam int OUTPUTS = 6;

  function automatic string output_name(input int index);
    case (index)
      0: return "fetch_tready";
      1: return "fetch_space";
      2: return "pixel_tvalid";
      3: return "pixel_tuser";
      4: return "pixel_tlast";
      default: return "reg_ack";
    endcase
  endfunction

  bit checking;
  int unknown_samples [OUTPUTS];
  int control_unknown;
  int ack_unknown;
  int data_unknown_valid;
  int data_unknown_idle;
  int pixels;
  int pixels_wrong;

  // the first X or Z of each output is printed, the rest only counted
  task automatic note_control(input int index, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        $display("FAIL %s is %0b at %0.3f ns", output_name(index), value, $realtime);
      end
      unknown_samples[index]++;
      control_unknown++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      note_control(0, {7'b0, fetch_tready});
      note_control(1, {{(8 - LAYERS){1'b0}}, fetch_space});
      note_control(2, {7'b0, pixel_tvalid});
      note_control(3, {7'b0, pixel_tuser});
      note_control(4, {7'b0, pixel_tlast});
      note_control(5, {7'b0, reg_ack});
      if (pixel_tvalid === 1'b1 && $isunknown(pixel_tdata)) begin
        data_unknown_valid++;
      end
      if (pixel_tvalid !== 1'b1 && $isunknown(pixel_tdata)) begin
        data_unknown_idle++;
      end
    end
  end

  // pixels taken
  always @(posedge core_clk) begin
    if (checking && pixel_tvalid === 1'b1 && pixel_tready === 1'b1) begin
      pixels++;
      if (pixel_tdata !== {2'b00, BACKGROUND}) begin
        pixels_wrong++;
      end
    end
  end

  // register access
  task automatic register_access(input bit write, input logic [9:0] address,
                                 input logic [31:0] data, output logic [31:0] read_value);
    int waited;

    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'bx;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("FAIL no reg_ack within %0d reg_clk cycles for address 0x%03h", ACK_TIMEOUT, address);
        $display("FOUR-STATE FAIL");
        $fatal(1);
      end
    end
    read_value = reg_rdata;
    if (!write && $isunknown(read_value)) begin
      $display("FAIL reg_rdata is %h while reg_ack is high", read_value);
      ack_unknown++;
    end
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 10'bx;
    reg_wdata = 32'bx;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("FAIL reg_ack stays high after reg_req fell");
        $display("FOUR-STATE FAIL");
        $fatal(1);
      end
    end
  endtask

  task automatic report_outputs(input string phase);
    $display("%s: fetch_tready=%b fetch_space=%b pixel_tvalid=%b pixel_tuser=%b pixel_tlast=%b reg_ack=%b scan_out=%b",
             phase, fetch_tready, fetch_space, pixel_tvalid, pixel_tuser, pixel_tlast, reg_ack, scan_out);
    $display("%s: pixel_tdata=%h reg_rdata=%h", phase, pixel_tdata, reg_rdata);
  endtask

  // reset at minimum length
  // both resets fall from X together. each rises just after the last edge
  // that its minimum length counts, which is 8 core_clk and 3 reg_clk edges
  // for core_rst_n and 4 reg_clk edges for reg_rst_n.
  int core_edges;
  int reg_edges;

  always @(posedge core_clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  initial begin
    logic [31:0] status;
    logic [31:0] unused;
    int core_release;
    int reg_release;

    fetch_tdata = 'x;
    fetch_tdest = 'x;
    fetch_tuser = 1'bx;
    fetch_tlast = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_in = 'x;

    #2.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fetch_tvalid = 1'b0;
    pixel_tready = 1'b1;
    reg_req = 1'b0;
    frame_sync = 1'b0;
    scan_en = 1'b0;
    core_edges = 0;
    reg_edges = 0;

    fork
      begin
        wait (core_edges >= 8 && reg_edges >= 3);
        #0.2;
        core_rst_n = 1'b1;
        core_release = core_edges;
      end
      begin
        wait (reg_edges >= 4);
        #0.2;
        reg_rst_n = 1'b1;
        reg_release = reg_edges;
      end
    join
    $display("core_rst_n low for %0d core_clk edges, reg_rst_n low for %0d reg_clk edges",
             core_release, reg_release);

    // idle
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    report_outputs("idle");

    // register access and frame sync
    register_access(1'b1, 10'h010, {3'b0, 13'(RASTER_HEIGHT), 3'b0, 13'(RASTER_WIDTH)}, unused);
    register_access(1'b1, 10'h011, {2'b0, BACKGROUND}, unused);
    register_access(1'b1, 10'h000, 32'h1, unused);
    register_access(1'b0, 10'h001, 32'bx, status);
    $display("STATUS read 0x%08h", status);

    @(negedge core_clk);
    frame_sync = 1'b1;
    @(negedge core_clk);
    frame_sync = 1'b0;
    repeat (FRAME_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    report_outputs("frame");

    // verdict
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-13s X or Z in %0d samples", output_name(index), unknown_samples[index]);
    end
    $display("pixel_tdata X while pixel_tvalid: %0d samples, while idle: %0d samples",
             data_unknown_valid, data_unknown_idle);
    $display("pixels taken: %0d of %0d, %0d not the background", pixels,
             RASTER_WIDTH * RASTER_HEIGHT, pixels_wrong);
    if (control_unknown == 0 && ack_unknown == 0 && data_unknown_valid == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end else begin
      $display("FOUR-STATE FAIL");
      $fatal(1);
    end
  end

endmodule
