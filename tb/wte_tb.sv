`timescale 1ns/1ps

module wte_tb;

  import wte_model_pkg::*;
  import wte_tb_pkg::*;
  import wte_bench_pkg::*;

  wte_tb_if #(.LAYERS(LAYERS)) bus ();

  wte dut (
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .reg_clk(bus.reg_clk),
    .reg_rst_n(bus.reg_rst_n),
    .fetch_tvalid(bus.fetch_tvalid),
    .fetch_tready(bus.fetch_tready),
    .fetch_tdata(bus.fetch_tdata),
    .fetch_tdest(bus.fetch_tdest),
    .fetch_tuser(bus.fetch_tuser),
    .fetch_tlast(bus.fetch_tlast),
    .fetch_space(bus.fetch_space),
    .pixel_tvalid(bus.pixel_tvalid),
    .pixel_tready(bus.pixel_tready),
    .pixel_tdata(bus.pixel_tdata),
    .pixel_tuser(bus.pixel_tuser),
    .pixel_tlast(bus.pixel_tlast),
    .frame_sync(bus.frame_sync),
    .reg_req(bus.reg_req),
    .reg_write(bus.reg_write),
    .reg_addr(bus.reg_addr),
    .reg_wdata(bus.reg_wdata),
    .reg_rdata(bus.reg_rdata),
    .reg_ack(bus.reg_ack),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  wte_bench bench;
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = longint'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    bus.core_clk = 0;
    forever begin
      #(low_ns) bus.core_clk = 1;
      #(high_ns) bus.core_clk = 0;
    end
  end

  // the odd phase keeps reg_clk edges off the core_clk grid
  initial begin
    bus.reg_clk = 0;
    #(REG_PHASE_NS);
    forever begin
      bus.reg_clk = 1;
      #5.0;
      bus.reg_clk = 0;
      #5.0;
    end
  end

  initial begin
    bus.core_rst_n = 1;
    bus.reg_rst_n = 1;
    bus.fetch_tvalid = 0;
    bus.fetch_tdata = 0;
    bus.fetch_tdest = 0;
    bus.fetch_tuser = 0;
    bus.fetch_tlast = 0;
    bus.pixel_tready = 0;
    bus.frame_sync = 0;
    bus.reg_req = 0;
    bus.reg_write = 0;
    bus.reg_addr = 0;
    bus.reg_wdata = 0;
    bus.scan_en = 0;
    bus.scan_in = 0;
    bench = new(bus, period_ns);
    bench.main();
  end

  always @(negedge bus.core_clk)
    if (bench != null)
      bench.sample_core();

  always @(negedge bus.reg_clk)
    if (bench != null)
      bench.sample_reg();

  always @(posedge bus.core_clk)
    if (bench != null)
      bench.core_edge();

  always @(posedge bus.reg_clk)
    if (bench != null)
      bench.reg_edge();

endmodule
