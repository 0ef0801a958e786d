module wte_fetch_space #(
  parameter int LAYERS = 4
) (
  input  logic                   clock,
  input  logic                   reset_early,

  input  logic [LAYERS-1:0]      receiving,
  input  logic [LAYERS-1:0][9:0] layer_words,
  input  logic [LAYERS-1:0][1:0] skid_beats,
  output logic [LAYERS-1:0]      room,
  output logic [LAYERS-1:0]      fetch_space
);

  // Every accepted beat holds one word from the skid buffer through capture
  // and the two interpolation stages until it is packed, and a part-filled
  // word holds one more. The count misses the beats of the two cycles before
  // the reader sees the bit fall, and the reader may then start a run of four
  // up to four cycles later, so the bit keeps ten words in hand.
  localparam int WORDS = 256;
  localparam int MARGIN = 10;

  logic reset;

  wte_reset_replica u_reset_replica (
    .clock       (clock),
    .reset_early (reset_early),
    .reset       (reset)
  );

  for (genvar n = 0; n < LAYERS; n++) begin : g_layer
    logic [10:0] total;

    assign total = 11'(layer_words[n]) + 11'(skid_beats[n]);

    // a layer takes the head beat while its own words leave room for it
    always_ff @(posedge clock) begin
      if (reset) begin
        room[n] <= 1'b0;
      end else begin
        room[n] <= layer_words[n] <= 10'(WORDS - 2);
      end
    end

    always_ff @(posedge clock) begin
      if (reset_early) begin
        fetch_space[n] <= 1'b0;
      end else begin
        fetch_space[n] <= !reset & receiving[n] & (total <= 11'(WORDS - MARGIN));
      end
    end
  end

endmodule
