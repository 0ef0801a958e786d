module wte_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_rst_early,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  logic        reg_rst;
  logic        request_held;
  logic        write_held;
  logic [9:0]  address_held;
  logic [31:0] data_held;
  logic        capture_clock;
  logic        request_forward;
  logic        core_reset_seen;
  logic        acknowledge_sync;
  logic        read_data_load;
  logic        read_data_clock;
  logic        request_sync;
  logic        handshake_reset;
  logic        access_start;
  logic        core_ack;
  logic        access_clock;

  // register port reset
  wte_reset_sync u_reset_sync (
    .clock   (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_rst)
  );

  // request capture at the pins
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      request_held <= 1'b0;
    else
      request_held <= reg_req;
  end

  // the fields are held from the request edge until the port is idle again,
  // so they stay stable while the core domain can see the request. The gate
  // takes no reset input, because a reset empties the port and so opens the
  // gate one cycle later, after the request toward the core has fallen.
  wte_clock_gate u_capture_gate (
    .clock       (reg_clk),
    .enable      (~request_forward & ~reg_ack & ~request_held),
    .reset       (1'b0),
    .scan_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write_held   <= reg_write;
    address_held <= reg_addr;
    data_held    <= reg_wdata;
  end

  // core reset into reg_clk, set by the core domain's early reset so that
  // reg_ack is cleared at the first reg_clk edge of a core reset
  wte_reset_sync u_core_reset_sync (
    .clock   (reg_clk),
    .reset_n (~core_rst_early),
    .reset   (core_reset_seen)
  );

  // acknowledge into reg_clk
  wte_sync u_acknowledge_sync (
    .clock    (reg_clk),
    .data_in  (core_ack),
    .data_out (acknowledge_sync)
  );

  // handshake toward the core domain
  // a request is forwarded only after the core acknowledge of the previous
  // one has fallen, and the forward falls once reg_ack is given, so a late
  // acknowledge never answers a newer request. During a core reset the
  // forward falls at the same edge as the capture, so a request lowered in
  // the reset is not performed after it. It rises only behind the capture, to
  // give the acknowledge of a lowered request time to fall.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_forward <= 1'b0;
      reg_ack         <= 1'b0;
    end else if (core_reset_seen) begin
      request_forward <= reg_req & (request_forward | request_held);
      reg_ack         <= 1'b0;
    end else if (reg_ack) begin
      request_forward <= 1'b0;
      reg_ack         <= request_held;
    end else if (request_forward) begin
      request_forward <= request_held & ~acknowledge_sync;
      reg_ack         <= request_held & acknowledge_sync;
    end else begin
      request_forward <= request_held & ~acknowledge_sync;
      reg_ack         <= 1'b0;
    end
  end

  // read data, held by the core domain while its acknowledge is high
  assign read_data_load = request_forward & request_held & acknowledge_sync & ~core_reset_seen;

  wte_clock_gate u_read_data_gate (
    .clock       (reg_clk),
    .enable      (read_data_load),
    .reset       (reg_rst),
    .scan_enable (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (reg_rst)
      reg_rdata <= '0;
    else
      reg_rdata <= read_data;
  end

  // request into core_clk
  wte_sync u_request_sync (
    .clock    (core_clk),
    .data_in  (request_forward),
    .data_out (request_sync)
  );

  // core side of the handshake, one access per request
  assign handshake_reset = core_rst_early | core_rst;
  assign access_start    = request_sync & ~core_ack & ~access_valid;

  always_ff @(posedge core_clk) begin
    if (handshake_reset) begin
      access_valid <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      access_valid <= access_start;
      core_ack     <= request_sync & (core_ack | access_valid);
    end
  end

  wte_clock_gate u_access_gate (
    .clock       (core_clk),
    .enable      (access_start),
    .reset       (core_rst),
    .scan_enable (scan_en),
    .gated_clock (access_clock)
  );

  // the write data is cleared in reset because the register file takes
  // its own reset from it
  always_ff @(posedge access_clock) begin
    access_write   <= write_held;
    access_address <= address_held;
    if (core_rst)
      access_data <= '0;
    else
      access_data <= data_held;
  end

endmodule
