module wte_fetch_input #(
  parameter int LAYERS = 4
) (
  input  logic                   clock,
  input  logic                   reset_early,
  input  logic                   scan_enable,

  input  logic                   fetch_tvalid,
  output logic                   fetch_tready,
  input  logic [227:0]           fetch_tdata,
  input  logic [1:0]             fetch_tdest,
  input  logic                   fetch_tuser,
  input  logic                   fetch_tlast,

  input  logic [LAYERS-1:0]      layer_ready,
  output logic [LAYERS-1:0]      beat_load,
  output logic [227:0]           beat_data,
  output logic                   beat_user,
  output logic                   beat_last,
  output logic [LAYERS-1:0][1:0] skid_beats
);

  logic reset;

  wte_reset_replica u_reset_replica (
    .clock       (clock),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // head and spare entries
  logic         head_valid;
  logic [1:0]   head_dest;
  logic         spare_valid;
  logic [1:0]   spare_dest;
  logic         spare_user;
  logic         spare_last;
  logic [227:0] spare_data;
  logic         accept;
  logic         head_pop;
  logic         head_load;
  logic         spare_load;
  logic         spare_valid_next;

  assign accept = fetch_tvalid & fetch_tready;
  assign head_pop = head_valid & ((32'(head_dest) >= LAYERS) | layer_ready[head_dest]);
  assign head_load = !head_valid | head_pop;
  assign spare_load = accept & !(head_load & !spare_valid);
  assign spare_valid_next = spare_valid ? !head_load | accept : spare_load;

  for (genvar n = 0; n < LAYERS; n++) begin : g_layer
    assign beat_load[n] = head_valid & (head_dest == 2'(n)) & layer_ready[n];
    assign skid_beats[n] = 2'(head_valid & (head_dest == 2'(n))) + 2'(spare_valid & (spare_dest == 2'(n)));
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // the ready port is held low one stage ahead of the logic behind it
  always_ff @(posedge clock) begin
    if (reset_early) begin
      fetch_tready <= 1'b0;
    end else begin
      fetch_tready <= !reset & !spare_valid_next;
    end
  end

  logic head_clock;
  logic spare_clock;

  wte_clock_gate u_head_gate (
    .clock       (clock),
    .enable      (head_load & (spare_valid | accept)),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (head_clock)
  );

  wte_clock_gate u_spare_gate (
    .clock       (clock),
    .enable      (spare_load),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spare_valid) begin
      head_dest <= spare_dest;
      beat_user <= spare_user;
      beat_last <= spare_last;
    end else begin
      head_dest <= fetch_tdest;
      beat_user <= fetch_tuser;
      beat_last <= fetch_tlast;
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

  // head data, one select copy per pixel
  // spare_valid alone would drive all 228 bits of the mux, so each pixel of
  // the beat gets its own copy. A copy feeds back on itself, which keeps
  // synthesis from merging it with the others.
  for (genvar k = 0; k < 6; k++) begin : g_pixel
    logic spare_copy;

    always_ff @(posedge clock) begin
      if (reset) begin
        spare_copy <= 1'b0;
      end else begin
        spare_copy <= spare_copy ? (!head_load | accept) : (accept & !head_load);
      end
    end

    always_ff @(posedge head_clock) begin
      beat_data[38 * k +: 38] <= spare_copy ? spare_data[38 * k +: 38] : fetch_tdata[38 * k +: 38];
    end

    always @(posedge clock) begin
      if (!reset && checks_armed) begin
        assert (spare_copy == spare_valid)
          else $error("select copy %0d differs from spare_valid", k);
      end
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_dest <= fetch_tdest;
    spare_user <= fetch_tuser;
    spare_last <= fetch_tlast;
    spare_data <= fetch_tdata;
  end

  // checks
  always @(posedge clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(accept & spare_valid & !head_load))
        else $error("fetch beat accepted with both skid entries full");
    end
  end

endmodule
