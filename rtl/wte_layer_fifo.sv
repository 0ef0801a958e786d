module wte_layer_fifo (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         word_valid,
  input  logic [119:0] word_pixels,
  input  logic [31:0]  word_keys,
  input  logic [1:0]   word_marks,

  input  logic         port_read,
  output logic [121:0] pixel_data,
  output logic [31:0]  key_data,

  output logic [8:0]   written,
  output logic [2:0]   staged,
  output logic [8:0]   stored
);

  localparam int SLOTS = 6;

  // staging
  logic [153:0] slot_word [SLOTS];
  logic [2:0]   write_slot;
  logic [2:0]   head_slot;
  logic [153:0] head_word;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clock;

    wte_clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (word_valid & (write_slot == 3'(i))),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (slot_clock)
    );

    logic [153:0] slot_register;

    always_ff @(posedge slot_clock) begin
      slot_register <= {word_marks, word_keys, word_pixels};
    end

    assign slot_word[i] = slot_register;
  end

  assign head_word = slot_word[head_slot];

  // port schedule, reads first
  logic [8:0] read_count;
  logic       port_write;

  assign stored = written - read_count;
  assign port_write = !port_read & (staged != 3'd0) & (stored != 9'd256);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_slot <= '0;
      head_slot <= '0;
      staged <= '0;
      written <= '0;
      read_count <= '0;
    end else begin
      if (word_valid) begin
        write_slot <= (write_slot == 3'(SLOTS - 1)) ? 3'd0 : write_slot + 3'd1;
      end
      if (port_write) begin
        head_slot <= (head_slot == 3'(SLOTS - 1)) ? 3'd0 : head_slot + 3'd1;
        written <= written + 9'd1;
      end
      if (port_read) begin
        read_count <= read_count + 9'd1;
      end
      staged <= staged + 3'(word_valid) - 3'(port_write);
    end
  end

  // bits 127:122 of a pixel word are zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] pixel_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pixel_data = pixel_word[121:0];

  wte_sram_pixel u_pixel_sram (
    .clock        (clock),
    .enable       (port_read | port_write),
    .write_enable (port_write),
    .address      (port_read ? read_count[7:0] : written[7:0]),
    .write_data   ({6'b000000, head_word[153:152], head_word[119:0]}),
    .read_data    (pixel_word)
  );

  wte_sram_key u_key_sram (
    .clock        (clock),
    .enable       (port_read | port_write),
    .write_enable (port_write),
    .address      (port_read ? read_count[7:0] : written[7:0]),
    .write_data   (head_word[151:120]),
    .read_data    (key_data)
  );

  // checks
  always @(posedge clock) begin
    if (!reset) begin
      assert (!(word_valid & !port_write & (staged == 3'(SLOTS))))
        else $error("staging overflow");
      assert (!(port_read & (stored == 9'd0)))
        else $error("fifo underflow");
      assert (stored <= 9'd256)
        else $error("fifo overflow");
    end
  end

endmodule
