// Stream DSP core: four stream lanes around the spine, and the pixel-tile pipeline.
module dsc_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // AXI4 MANAGER
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // COMMAND PORT
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         cmd_irq,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // PIXEL-TILE BUS
  input  logic         pix_in_valid,
  input  logic         pix_in_last,
  input  logic [255:0] pix_in_data,
  output logic         pix_out_valid,
  output logic         pix_out_last,
  output logic [255:0] pix_out_data,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // AXI4 CONSTANT FIELDS
  // Every burst is one 64-byte line of four full 16-byte beats.
  assign axi_awlen   = 8'd3;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_wstrb   = '1;
  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'd1;

  // LANE CONNECTIONS
  logic [3:0]        lane_rst_n;
  logic [3:0]        lane_uop_valid;
  logic [3:0][63:0]  lane_uop_data;
  logic [3:0]        lane_uop_credit;
  logic [3:0]        lane_uop_done;
  logic [3:0]        lane_fab_req_valid;
  logic [3:0]        lane_fab_req_write;
  logic [3:0][1:0]   lane_fab_req_stream;
  logic [3:0][33:0]  lane_fab_req_line;
  logic [3:0]        lane_fab_req_credit;
  logic [3:0]        lane_fab_wd_valid;
  logic [3:0][127:0] lane_fab_wd_data;
  logic [3:0]        lane_fab_wd_credit;
  logic [3:0]        lane_fab_rd_valid;
  logic [3:0][1:0]   lane_fab_rd_stream;
  logic [3:0][127:0] lane_fab_rd_data;
  logic [3:0]        lane_fab_rd_error;
  logic [3:0]        lane_fab_wr_done;
  logic [3:0][1:0]   lane_fab_wr_stream;
  logic [3:0]        lane_fab_wr_error;
  logic [3:0]        lane_cfg_valid;
  logic [3:0]        lane_cfg_write;
  logic [3:0][5:0]   lane_cfg_addr;
  logic [3:0][31:0]  lane_cfg_wdata;
  logic [3:0]        lane_cfg_rvalid;
  logic [3:0][31:0]  lane_cfg_rdata;
  logic [3:0][3:0]   lane_scan_out;

  // SPINE
  dsc_spine u_spine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clk_ring            (clk_ring),
    .rst_ring_n          (rst_ring_n),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_irq             (cmd_irq),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .lane_rst_n          (lane_rst_n),
    .lane_uop_valid      (lane_uop_valid),
    .lane_uop_data       (lane_uop_data),
    .lane_uop_credit     (lane_uop_credit),
    .lane_uop_done       (lane_uop_done),
    .lane_fab_req_valid  (lane_fab_req_valid),
    .lane_fab_req_write  (lane_fab_req_write),
    .lane_fab_req_stream (lane_fab_req_stream),
    .lane_fab_req_line   (lane_fab_req_line),
    .lane_fab_req_credit (lane_fab_req_credit),
    .lane_fab_wd_valid   (lane_fab_wd_valid),
    .lane_fab_wd_data    (lane_fab_wd_data),
    .lane_fab_wd_credit  (lane_fab_wd_credit),
    .lane_fab_rd_valid   (lane_fab_rd_valid),
    .lane_fab_rd_stream  (lane_fab_rd_stream),
    .lane_fab_rd_data    (lane_fab_rd_data),
    .lane_fab_rd_error   (lane_fab_rd_error),
    .lane_fab_wr_done    (lane_fab_wr_done),
    .lane_fab_wr_stream  (lane_fab_wr_stream),
    .lane_fab_wr_error   (lane_fab_wr_error),
    .lane_cfg_valid      (lane_cfg_valid),
    .lane_cfg_write      (lane_cfg_write),
    .lane_cfg_addr       (lane_cfg_addr),
    .lane_cfg_wdata      (lane_cfg_wdata),
    .lane_cfg_rvalid     (lane_cfg_rvalid),
    .lane_cfg_rdata      (lane_cfg_rdata)
  );

  // STREAM LANES
  dsc_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .uop_valid      (lane_uop_valid[0]),
    .uop_data       (lane_uop_data[0]),
    .uop_credit     (lane_uop_credit[0]),
    .uop_done       (lane_uop_done[0]),
    .fab_req_valid  (lane_fab_req_valid[0]),
    .fab_req_write  (lane_fab_req_write[0]),
    .fab_req_stream (lane_fab_req_stream[0]),
    .fab_req_line   (lane_fab_req_line[0]),
    .fab_req_credit (lane_fab_req_credit[0]),
    .fab_wd_valid   (lane_fab_wd_valid[0]),
    .fab_wd_data    (lane_fab_wd_data[0]),
    .fab_wd_credit  (lane_fab_wd_credit[0]),
    .fab_rd_valid   (lane_fab_rd_valid[0]),
    .fab_rd_stream  (lane_fab_rd_stream[0]),
    .fab_rd_data    (lane_fab_rd_data[0]),
    .fab_rd_error   (lane_fab_rd_error[0]),
    .fab_wr_done    (lane_fab_wr_done[0]),
    .fab_wr_stream  (lane_fab_wr_stream[0]),
    .fab_wr_error   (lane_fab_wr_error[0]),
    .cfg_valid      (lane_cfg_valid[0]),
    .cfg_write      (lane_cfg_write[0]),
    .cfg_addr       (lane_cfg_addr[0]),
    .cfg_wdata      (lane_cfg_wdata[0]),
    .cfg_rvalid     (lane_cfg_rvalid[0]),
    .cfg_rdata      (lane_cfg_rdata[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (lane_scan_out[0])
  );

  dsc_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .uop_valid      (lane_uop_valid[1]),
    .uop_data       (lane_uop_data[1]),
    .uop_credit     (lane_uop_credit[1]),
    .uop_done       (lane_uop_done[1]),
    .fab_req_valid  (lane_fab_req_valid[1]),
    .fab_req_write  (lane_fab_req_write[1]),
    .fab_req_stream (lane_fab_req_stream[1]),
    .fab_req_line   (lane_fab_req_line[1]),
    .fab_req_credit (lane_fab_req_credit[1]),
    .fab_wd_valid   (lane_fab_wd_valid[1]),
    .fab_wd_data    (lane_fab_wd_data[1]),
    .fab_wd_credit  (lane_fab_wd_credit[1]),
    .fab_rd_valid   (lane_fab_rd_valid[1]),
    .fab_rd_stream  (lane_fab_rd_stream[1]),
    .fab_rd_data    (lane_fab_rd_data[1]),
    .fab_rd_error   (lane_fab_rd_error[1]),
    .fab_wr_done    (lane_fab_wr_done[1]),
    .fab_wr_stream  (lane_fab_wr_stream[1]),
    .fab_wr_error   (lane_fab_wr_error[1]),
    .cfg_valid      (lane_cfg_valid[1]),
    .cfg_write      (lane_cfg_write[1]),
    .cfg_addr       (lane_cfg_addr[1]),
    .cfg_wdata      (lane_cfg_wdata[1]),
    .cfg_rvalid     (lane_cfg_rvalid[1]),
    .cfg_rdata      (lane_cfg_rdata[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (lane_scan_out[1])
  );

  dsc_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .uop_valid      (lane_uop_valid[2]),
    .uop_data       (lane_uop_data[2]),
    .uop_credit     (lane_uop_credit[2]),
    .uop_done       (lane_uop_done[2]),
    .fab_req_valid  (lane_fab_req_valid[2]),
    .fab_req_write  (lane_fab_req_write[2]),
    .fab_req_stream (lane_fab_req_stream[2]),
    .fab_req_line   (lane_fab_req_line[2]),
    .fab_req_credit (lane_fab_req_credit[2]),
    .fab_wd_valid   (lane_fab_wd_valid[2]),
    .fab_wd_data    (lane_fab_wd_data[2]),
    .fab_wd_credit  (lane_fab_wd_credit[2]),
    .fab_rd_valid   (lane_fab_rd_valid[2]),
    .fab_rd_stream  (lane_fab_rd_stream[2]),
    .fab_rd_data    (lane_fab_rd_data[2]),
    .fab_rd_error   (lane_fab_rd_error[2]),
    .fab_wr_done    (lane_fab_wr_done[2]),
    .fab_wr_stream  (lane_fab_wr_stream[2]),
    .fab_wr_error   (lane_fab_wr_error[2]),
    .cfg_valid      (lane_cfg_valid[2]),
    .cfg_write      (lane_cfg_write[2]),
    .cfg_addr       (lane_cfg_addr[2]),
    .cfg_wdata      (lane_cfg_wdata[2]),
    .cfg_rvalid     (lane_cfg_rvalid[2]),
    .cfg_rdata      (lane_cfg_rdata[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (lane_scan_out[2])
  );

  dsc_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .uop_valid      (lane_uop_valid[3]),
    .uop_data       (lane_uop_data[3]),
    .uop_credit     (lane_uop_credit[3]),
    .uop_done       (lane_uop_done[3]),
    .fab_req_valid  (lane_fab_req_valid[3]),
    .fab_req_write  (lane_fab_req_write[3]),
    .fab_req_stream (lane_fab_req_stream[3]),
    .fab_req_line   (lane_fab_req_line[3]),
    .fab_req_credit (lane_fab_req_credit[3]),
    .fab_wd_valid   (lane_fab_wd_valid[3]),
    .fab_wd_data    (lane_fab_wd_data[3]),
    .fab_wd_credit  (lane_fab_wd_credit[3]),
    .fab_rd_valid   (lane_fab_rd_valid[3]),
    .fab_rd_stream  (lane_fab_rd_stream[3]),
    .fab_rd_data    (lane_fab_rd_data[3]),
    .fab_rd_error   (lane_fab_rd_error[3]),
    .fab_wr_done    (lane_fab_wr_done[3]),
    .fab_wr_stream  (lane_fab_wr_stream[3]),
    .fab_wr_error   (lane_fab_wr_error[3]),
    .cfg_valid      (lane_cfg_valid[3]),
    .cfg_write      (lane_cfg_write[3]),
    .cfg_addr       (lane_cfg_addr[3]),
    .cfg_wdata      (lane_cfg_wdata[3]),
    .cfg_rvalid     (lane_cfg_rvalid[3]),
    .cfg_rdata      (lane_cfg_rdata[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (lane_scan_out[3])
  );

  // PIXEL-TILE PIPELINE
  logic         pix_west_valid;
  logic         pix_west_last;
  logic [255:0] pix_west_data;
  logic         pix_spine_valid;
  logic         pix_spine_last;
  logic [255:0] pix_spine_data;

  dsc_pixel_stage u_pix_west (
    .clk       (clk),
    .in_valid  (pix_in_valid),
    .in_last   (pix_in_last),
    .in_data   (pix_in_data),
    .out_valid (pix_west_valid),
    .out_last  (pix_west_last),
    .out_data  (pix_west_data)
  );

  dsc_pixel_stage u_pix_spine (
    .clk       (clk),
    .in_valid  (pix_west_valid),
    .in_last   (pix_west_last),
    .in_data   (pix_west_data),
    .out_valid (pix_spine_valid),
    .out_last  (pix_spine_last),
    .out_data  (pix_spine_data)
  );

  dsc_pixel_stage u_pix_east (
    .clk       (clk),
    .in_valid  (pix_spine_valid),
    .in_last   (pix_spine_last),
    .in_data   (pix_spine_data),
    .out_valid (pix_out_valid),
    .out_last  (pix_out_last),
    .out_data  (pix_out_data)
  );

  // SCAN
  // Chains are stitched after placement. Chains 16 to 19 belong to the spine.
  assign scan_out = 20'd0;

  // UNUSED INPUTS
  // The lanes count R beats themselves, so axi_rlast is not needed.
  logic unused_inputs;

  assign unused_inputs = ^{axi_rlast, scan_in[19:16], lane_scan_out};

endmodule
