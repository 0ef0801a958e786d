module wte_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= 1'b1;
    end else begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= sync_stage1;
    end
  end

  assign reset = sync_stage2;

endmodule
