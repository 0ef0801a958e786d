module wte_layer_fifo (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         awake,

  input  logic         word_valid,
  input  logic [119:0] word_pixels,
  input  logic [31:0]  word_keys,
  input  logic [1:0]   word_marks,

  input  logic         port_read,
  output logic [121:0] pixel_data,
  output logic [31:0]  key_data,

  output logic [8:0]   written_next,
  output logic [2:0]   staged,
  output logic [2:0]   staged_next,
  output logic [8:0]   stored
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

  localparam int SLOTS = 5;

  // staging
  // The oldest staged word waits in the write register, which drives the
  // SRAM write data directly, and the younger ones wait in the slots. A word
  // that finds the slots empty and the register free goes straight to the
  // register.
  logic [153:0] slot_word [SLOTS];
  logic [2:0]   write_slot;
  logic [2:0]   head_slot;
  logic [2:0]   slot_count;
  logic         write_valid;
  logic         write_free;
  logic         slot_push;
  logic         slot_pop;
  logic         port_write;

  assign write_free = !write_valid | port_write;
  assign slot_pop = write_free & (slot_count != 3'd0);
  assign slot_push = word_valid & !(write_free & (slot_count == 3'd0));

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clock;

    wte_clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (awake & (slot_push & (write_slot == 3'(i)))),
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

  logic         write_clock;
  logic [153:0] write_word;

  wte_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (awake & (write_free & (word_valid | (slot_count != 3'd0)))),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (slot_count != 3'd0) begin
      write_word <= slot_word[head_slot];
    end else begin
      write_word <= {word_marks, word_keys, word_pixels};
    end
  end

  // port schedule, reads first
  logic [8:0] written;
  logic [8:0] read_count;

  assign staged = slot_count + 3'(write_valid);
  assign port_write = !port_read & write_valid & (stored != 9'd256);
  assign written_next = written + 9'(port_write);
  assign staged_next = staged + 3'(word_valid) - 3'(port_write);

  always_ff @(posedge awake_clock) begin
    if (reset) begin
      write_slot <= '0;
      head_slot <= '0;
      slot_count <= '0;
      write_valid <= 1'b0;
      written <= '0;
      read_count <= '0;
      stored <= '0;
    end else begin
      if (slot_push) begin
        write_slot <= (write_slot == 3'(SLOTS - 1)) ? 3'd0 : write_slot + 3'd1;
      end
      if (slot_pop) begin
        head_slot <= (head_slot == 3'(SLOTS - 1)) ? 3'd0 : head_slot + 3'd1;
      end
      slot_count <= slot_count + 3'(slot_push) - 3'(slot_pop);
      if (write_free) begin
        write_valid <= word_valid | (slot_count != 3'd0);
      end
      written <= written_next;
      if (port_read) begin
        read_count <= read_count + 9'd1;
      end
      stored <= stored + 9'(port_write) - 9'(port_read);
    end
  end

  // bits 127:122 of a pixel word are zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] pixel_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pixel_data = pixel_word[121:0];

  wte_sram_pixel u_pixel_sram (
    .clock        (awake_clock),
    .enable       (port_read | port_write),
    .write_enable (port_write),
    .address      (port_read ? read_count[7:0] : written[7:0]),
    .write_data   ({6'b000000, write_word[153:152], write_word[119:0]}),
    .read_data    (pixel_word)
  );

  wte_sram_key u_key_sram (
    .clock        (awake_clock),
    .enable       (port_read | port_write),
    .write_enable (port_write),
    .address      (port_read ? read_count[7:0] : written[7:0]),
    .write_data   (write_word[151:120]),
    .read_data    (key_data)
  );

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
      assert (!(slot_push & !slot_pop & (slot_count == 3'(SLOTS))))
        else $error("staging overflow");
      assert (write_valid | (slot_count == 3'd0))
        else $error("staged word behind an empty write register");
      assert (!(port_read & (stored == 9'd0)))
        else $error("fifo underflow");
      assert (stored <= 9'd256)
        else $error("fifo overflow");
      assert (stored == written - read_count)
        else $error("stored word count out of step");
    end
  end

endmodule
