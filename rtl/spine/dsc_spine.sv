// Spine logic between the lane pairs, with one set of port registers beside each lane.
module dsc_spine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clk_ring,
  input  logic               rst_ring_n,
  input  logic               scan_en,

  // AXI4 MANAGER
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [3:0]         axi_awid,
  output logic [39:0]        axi_awaddr,
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [127:0]       axi_wdata,
  output logic               axi_wlast,
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [3:0]         axi_bid,
  input  logic [1:0]         axi_bresp,
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [3:0]         axi_arid,
  output logic [39:0]        axi_araddr,
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [3:0]         axi_rid,
  input  logic [127:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,

  // COMMAND PORT
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [63:0]        cmd_data,
  output logic               cmd_irq,

  // REGISTER RING
  input  logic               ring_in_valid,
  input  logic [31:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [31:0]        ring_out_data,

  // LANES
  output logic [3:0]         lane_rst_n,
  output logic [3:0]         lane_uop_valid,
  output logic [3:0][63:0]   lane_uop_data,
  input  logic [3:0]         lane_uop_credit,
  input  logic [3:0]         lane_uop_done,
  input  logic [3:0]         lane_fab_req_valid,
  input  logic [3:0]         lane_fab_req_write,
  input  logic [3:0][1:0]    lane_fab_req_stream,
  input  logic [3:0][33:0]   lane_fab_req_line,
  output logic [3:0]         lane_fab_req_credit,
  input  logic [3:0]         lane_fab_wd_valid,
  input  logic [3:0][127:0]  lane_fab_wd_data,
  output logic [3:0]         lane_fab_wd_credit,
  output logic [3:0]         lane_fab_rd_valid,
  output logic [3:0][1:0]    lane_fab_rd_stream,
  output logic [3:0][127:0]  lane_fab_rd_data,
  output logic [3:0]         lane_fab_rd_error,
  output logic [3:0]         lane_fab_wr_done,
  output logic [3:0][1:0]    lane_fab_wr_stream,
  output logic [3:0]         lane_fab_wr_error,
  output logic [3:0]         lane_cfg_valid,
  output logic [3:0]         lane_cfg_write,
  output logic [3:0][5:0]    lane_cfg_addr,
  output logic [3:0][31:0]   lane_cfg_wdata,
  input  logic [3:0]         lane_cfg_rvalid,
  input  logic [3:0][31:0]   lane_cfg_rdata
);

  // CORE RESET
  // Two flops without reset. Their output is the synchronous reset of every spine register.
  logic core_rst_n;

  dsc_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  // COMMAND PORT
  logic        store_write;
  logic [6:0]  store_address;
  logic [63:0] store_data;
  logic        start;
  logic [6:0]  start_first;
  logic [6:0]  start_last;
  logic [31:0] start_iterations;
  logic        kernel_complete;
  logic        kernel_running;
  logic [31:0] kernel_cycles;

  dsc_cmd_port u_cmd_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cmd_irq          (cmd_irq),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_data       (store_data),
    .start            (start),
    .start_first      (start_first),
    .start_last       (start_last),
    .start_iterations (start_iterations),
    .kernel_complete  (kernel_complete),
    .kernel_running   (kernel_running),
    .kernel_cycles    (kernel_cycles)
  );

  // SEQUENCER
  logic        issue;
  logic [63:0] issue_data;
  logic        begin_issued;
  logic [3:0]  credit;
  logic [3:0]  done;

  dsc_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_data       (store_data),
    .start            (start),
    .start_first      (start_first),
    .start_last       (start_last),
    .start_iterations (start_iterations),
    .kernel_complete  (kernel_complete),
    .issue            (issue),
    .issue_data       (issue_data),
    .begin_issued     (begin_issued),
    .lane_credit      (credit),
    .lane_done        (done)
  );

  // AXI4 MANAGER
  logic [3:0]        request_valid;
  logic [3:0]        request_write;
  logic [3:0][1:0]   request_stream;
  logic [3:0][33:0]  request_line;
  logic [3:0]        request_pop;
  logic [3:0]        write_beat_valid;
  logic [3:0][127:0] write_beat_data;
  logic [3:0]        write_beat_pop;
  logic              read_valid;
  logic [3:0]        read_id;
  logic [127:0]      read_data;
  logic              read_error;
  logic              write_done;
  logic [3:0]        write_id;
  logic              write_error;
  logic              fabric_error;

  dsc_axi_manager u_axi_manager (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_rst_n        (rst_n),
    .scan_en          (scan_en),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_stream   (request_stream),
    .request_line     (request_line),
    .request_pop      (request_pop),
    .write_beat_valid (write_beat_valid),
    .write_beat_data  (write_beat_data),
    .write_beat_pop   (write_beat_pop),
    .read_valid       (read_valid),
    .read_id          (read_id),
    .read_data        (read_data),
    .read_error       (read_error),
    .write_done       (write_done),
    .write_id         (write_id),
    .write_error      (write_error),
    .error_clear      (begin_issued),
    .error            (fabric_error)
  );

  // RING NODE
  logic [3:0]       config_valid;
  logic             config_write;
  logic [5:0]       config_address;
  logic [31:0]      config_data;
  logic [3:0]       config_read_valid;
  logic [3:0][31:0] config_read_data;

  dsc_ring_node u_ring_node (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .raw_rst_n         (rst_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .config_valid      (config_valid),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_data       (config_data),
    .config_read_valid (config_read_valid),
    .config_read_data  (config_read_data),
    .kernel_running    (kernel_running),
    .interrupt         (cmd_irq),
    .fabric_error      (fabric_error),
    .kernel_cycles     (kernel_cycles)
  );

  // LANE PORT REGISTERS
  // One copy per lane, placed beside that lane's pins. Synthesis must keep the copies apart.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dsc_lane_port #(
      .LANE (2'(lane))
    ) u_lane_port (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .issue             (issue),
      .issue_data        (issue_data),
      .credit            (credit[lane]),
      .done              (done[lane]),
      .request_valid     (request_valid[lane]),
      .request_write     (request_write[lane]),
      .request_stream    (request_stream[lane]),
      .request_line      (request_line[lane]),
      .request_pop       (request_pop[lane]),
      .write_beat_valid  (write_beat_valid[lane]),
      .write_beat_data   (write_beat_data[lane]),
      .write_beat_pop    (write_beat_pop[lane]),
      .read_valid        (read_valid),
      .read_id           (read_id),
      .read_data         (read_data),
      .read_error        (read_error),
      .write_done        (write_done),
      .write_id          (write_id),
      .write_error       (write_error),
      .config_valid      (config_valid[lane]),
      .config_write      (config_write),
      .config_address    (config_address),
      .config_data       (config_data),
      .config_read_valid (config_read_valid[lane]),
      .config_read_data  (config_read_data[lane]),
      .lane_rst_n        (lane_rst_n[lane]),
      .uop_valid         (lane_uop_valid[lane]),
      .uop_data          (lane_uop_data[lane]),
      .uop_credit        (lane_uop_credit[lane]),
      .uop_done          (lane_uop_done[lane]),
      .fab_req_valid     (lane_fab_req_valid[lane]),
      .fab_req_write     (lane_fab_req_write[lane]),
      .fab_req_stream    (lane_fab_req_stream[lane]),
      .fab_req_line      (lane_fab_req_line[lane]),
      .fab_req_credit    (lane_fab_req_credit[lane]),
      .fab_wd_valid      (lane_fab_wd_valid[lane]),
      .fab_wd_data       (lane_fab_wd_data[lane]),
      .fab_wd_credit     (lane_fab_wd_credit[lane]),
      .fab_rd_valid      (lane_fab_rd_valid[lane]),
      .fab_rd_stream     (lane_fab_rd_stream[lane]),
      .fab_rd_data       (lane_fab_rd_data[lane]),
      .fab_rd_error      (lane_fab_rd_error[lane]),
      .fab_wr_done       (lane_fab_wr_done[lane]),
      .fab_wr_stream     (lane_fab_wr_stream[lane]),
      .fab_wr_error      (lane_fab_wr_error[lane]),
      .cfg_valid         (lane_cfg_valid[lane]),
      .cfg_write         (lane_cfg_write[lane]),
      .cfg_addr          (lane_cfg_addr[lane]),
      .cfg_wdata         (lane_cfg_wdata[lane]),
      .cfg_rvalid        (lane_cfg_rvalid[lane]),
      .cfg_rdata         (lane_cfg_rdata[lane])
    );

    // FABRIC LATENCY, HOP 2 (SKID REGISTER TO LANE PORT)
    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      (read_valid && read_id[3:2] == 2'(lane)) |=>
        (lane_fab_rd_valid[lane] && lane_fab_rd_data[lane] == $past(read_data)
         && lane_fab_rd_stream[lane] == $past(read_id[1:0])));

    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      lane_fab_rd_valid[lane] |-> $past(read_valid && read_id[3:2] == 2'(lane)));
  end

  // FABRIC LATENCY, HOP 1 (PORT TO SKID REGISTER)
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    (axi_rvalid && axi_rready) |=> (read_valid && read_id == $past(axi_rid) && read_data == $past(axi_rdata)));

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    read_valid |-> $past(axi_rvalid && axi_rready));

endmodule
