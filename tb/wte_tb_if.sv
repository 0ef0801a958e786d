`timescale 1ns/1ps

interface wte_tb_if #(parameter int LAYERS = 4);
  bit core_clk;
  bit core_rst_n;
  bit reg_clk;
  bit reg_rst_n;
  bit fetch_tvalid;
  logic fetch_tready;
  bit [255:0] fetch_tdata;
  bit [1:0] fetch_tdest;
  bit fetch_tuser;
  bit fetch_tlast;
  logic [LAYERS-1:0] fetch_space;
  logic pixel_tvalid;
  bit pixel_tready;
  logic [31:0] pixel_tdata;
  logic pixel_tuser;
  logic pixel_tlast;
  bit frame_sync;
  bit reg_req;
  bit reg_write;
  bit [9:0] reg_addr;
  bit [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;
  bit scan_en;
  bit [7:0] scan_in;
  logic [7:0] scan_out;
endinterface
