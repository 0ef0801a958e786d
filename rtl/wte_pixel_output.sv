module wte_pixel_output #(
  parameter int DEPTH = 24
) (
  input  logic        clock,
  input  logic        reset_early,
  input  logic        scan_enable,

  input  logic [29:0] color,
  input  logic [2:0]  marks,
  output logic        output_valid,

  input  logic        pixel_tready,
  output logic        pixel_tvalid,
  output logic [31:0] pixel_tdata,
  output logic        pixel_tuser,
  output logic        pixel_tlast,
  output logic        credit_return
);

  localparam int POINTER = $clog2(DEPTH);

  logic reset;

  wte_reset_replica u_reset_replica (
    .clock       (clock),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // output register
  logic        output_clock;
  logic [31:0] output_entry;

  wte_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (marks[2]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_entry <= {marks[1], marks[0], color};
  end

  // output buffer
  logic [31:0]        entry [DEPTH];
  logic [POINTER-1:0] write_slot;
  logic [POINTER-1:0] read_slot;
  logic [POINTER:0]   count;
  logic               port_load;
  logic               buffer_read;
  logic               buffer_write;
  logic               bypass;

  // pixel_tready drives the port load and the read pointer without a register
  assign port_load = !pixel_tvalid | pixel_tready;
  assign buffer_read = port_load & (count != '0);
  assign bypass = port_load & (count == '0) & output_valid;
  assign buffer_write = output_valid & !bypass;

  // An entry is written whenever a pixel arrives, even one that bypasses the
  // buffer, because the free slot may take it. This keeps pixel_tready off
  // the entry gates, which sit early on the clock tree.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    wte_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (output_valid & (write_slot == POINTER'(i))),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    logic [31:0] entry_register;

    always_ff @(posedge entry_clock) begin
      entry_register <= output_entry;
    end

    assign entry[i] = entry_register;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      output_valid <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
      credit_return <= 1'b0;
    end else begin
      output_valid <= marks[2];
      if (buffer_write) begin
        write_slot <= (write_slot == POINTER'(DEPTH - 1)) ? '0 : write_slot + 1'b1;
      end
      if (buffer_read) begin
        read_slot <= (read_slot == POINTER'(DEPTH - 1)) ? '0 : read_slot + 1'b1;
      end
      count <= count + (POINTER + 1)'(buffer_write) - (POINTER + 1)'(buffer_read);
      credit_return <= pixel_tvalid & pixel_tready;
    end
  end

  // port register
  logic [31:0] port_entry;

  assign port_entry = (count != '0) ? entry[read_slot] : output_entry;

  // The port register takes an enable on its data pins rather than a clock
  // gate, since the enable follows pixel_tready within the cycle. It also
  // loads in reset, so that the frame marks leave reset known.
  always_ff @(posedge clock) begin
    if (reset | buffer_read | bypass) begin
      pixel_tuser <= port_entry[31];
      pixel_tlast <= port_entry[30];
      pixel_tdata <= {2'b00, port_entry[29:0]};
    end
  end

  // the valid port is held low one stage ahead of the logic behind it
  always_ff @(posedge clock) begin
    if (reset_early) begin
      pixel_tvalid <= 1'b0;
    end else if (reset) begin
      pixel_tvalid <= 1'b0;
    end else if (port_load) begin
      pixel_tvalid <= (count != '0) | output_valid;
    end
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
      assert (!(buffer_write & !buffer_read & (count == (POINTER + 1)'(DEPTH))))
        else $error("output buffer overflow");
    end
  end

endmodule
