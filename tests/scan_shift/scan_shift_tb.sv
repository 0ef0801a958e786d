`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 64;
  localparam int MAX_SHIFTS = 8192;
  localparam realtime PERIOD = 10.0;
  localparam realtime REG_LEAD = 2.0;

  logic         core_clk;
  logic         reg_clk;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire          fetch_tready;
  wire  [3:0]   fetch_space;
  wire          pixel_tvalid;
  wire  [31:0]  pixel_tdata;
  wire          pixel_tuser;
  wire          pixel_tlast;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;

  wte dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .fetch_tvalid (1'b0),
    .fetch_tready (fetch_tready),
    .fetch_tdata  (256'b0),
    .fetch_tdest  (2'b0),
    .fetch_tuser  (1'b0),
    .fetch_tlast  (1'b0),
    .fetch_space  (fetch_space),
    .pixel_tvalid (pixel_tvalid),
    .pixel_tready (1'b1),
    .pixel_tdata  (pixel_tdata),
    .pixel_tuser  (pixel_tuser),
    .pixel_tlast  (pixel_tlast),
    .frame_sync   (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (10'b0),
    .reg_wdata    (32'b0),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // chain table
  int flops [CHAINS];
  int inversions [CHAINS];
  int shifts;

  initial begin
    string table_file;
    int file;
    int chain;
    int flop_count;
    int inversion_count;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN-SHIFT FAIL: no +chains=FILE");
      $fatal(1);
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL: cannot read %s", table_file);
      $fatal(1);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, flop_count, inversion_count) != 3 || chain != line) begin
        $display("SCAN-SHIFT FAIL: chain table %s is incomplete at chain %0d", table_file, line);
        $fatal(1);
      end
      flops[chain] = flop_count;
      inversions[chain] = inversion_count;
    end
    $fclose(file);
  end

  // clocks
  // both clocks run at 100 MHz with reg_clk 2 ns ahead. a reg_clk flop that
  // fed a core_clk flop directly would pass its new bit on at the same edge,
  // so the chain that joins the two segments comes out one short unless its
  // lockup latch holds the bit.
  initial begin
    core_clk = 1'b0;
    #(PERIOD / 2);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(PERIOD / 2 - REG_LEAD);
    forever begin
      reg_clk = 1'b1;
      #(PERIOD / 2);
      reg_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // shift
  // bit t enters every chain at core_clk edge t. the flops start from X, so
  // nothing but the shifted stream can match.
  logic [CHAINS-1:0] stream [MAX_SHIFTS];
  logic [CHAINS-1:0] seen [MAX_SHIFTS];

  initial begin
    int longest;
    int unsigned seed;

    #0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (flops[chain] > longest) ? flops[chain] : longest;
    end
    shifts = longest + PATTERN + 8;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN-SHIFT FAIL: a chain of %0d flops is longer than this bench allows", longest);
      $fatal(1);
    end
    seed = 32'h5eed_2a7c;
    for (int t = 0; t < shifts; t++) begin
      seed = seed * 1664525 + 1013904223;
      stream[t] = seed[23:16];
    end

    scan_in = stream[0];
    for (int t = 0; t < shifts; t++) begin
      @(posedge core_clk);
      #(PERIOD / 4);
      seen[t] = scan_out;
      if (t + 1 < shifts) begin
        scan_in = stream[t + 1];
      end
      if (t % 500 == 0) begin
        $display("shift %0d of %0d", t, shifts);
      end
    end
    judge();
  end

  // verdict
  // after edge t the last flop of a chain of n flops holds bit t - n + 1,
  // inverted once for every SDFH. the search reports the delay and polarity
  // at which scan_out repeats the stream, so a miss shows what was seen.
  function automatic string polarity(input int inverted);
    return inverted ? "inverted" : "true";
  endfunction

  task automatic judge();
    int failures;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found_delay;
      int found_inverted;
      int expect_inverted;

      found_delay = -1;
      found_inverted = 0;
      expect_inverted = inversions[chain] % 2;
      for (int delay = 1; delay + PATTERN <= shifts && found_delay < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found_delay < 0; inverted++) begin
          bit match;

          match = 1'b1;
          for (int index = 0; index < PATTERN && match; index++) begin
            if (seen[delay - 1 + index][chain] !== (stream[index][chain] ^ inverted[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found_delay = delay;
            found_inverted = inverted;
          end
        end
      end

      if (found_delay == flops[chain] && found_inverted == expect_inverted) begin
        $display("chain %0d: %0d flops, stream at scan_out after %0d shifts, %s, PASS",
                 chain, flops[chain], found_delay, polarity(found_inverted));
      end else if (found_delay < 0) begin
        $display("chain %0d: %0d flops, stream never seen at scan_out, FAIL", chain, flops[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, stream at scan_out after %0d shifts, %s, expected %0d, %s, FAIL",
                 chain, flops[chain], found_delay, polarity(found_inverted),
                 flops[chain], polarity(expect_inverted));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  endtask

endmodule
