// Both resets at their minimum lengths from an unknown start, then idle ports.
`timescale 1ns/1ps
module dsc_reset_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int PIXEL_LATENCY = 3;
  localparam int CHECK_CYCLES = 400;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #0.5555 clk = ~clk;
  always #5 clk_ring = ~clk_ring;

  // OUTPUTS
  logic         axi_awvalid;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic         cmd_ready;
  logic         cmd_irq;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         pix_out_valid;
  logic         pix_out_last;
  logic [255:0] pix_out_data;
  logic [19:0]  scan_out;

  // DESIGN
  // Every input is idle and known: no valid, no ready, zero data, and the
  // test ports in functional mode.
  dsc_core u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b0),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        (4'd0),
    .axi_bresp      (2'd0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rid        (4'd0),
    .axi_rdata      (128'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'd0),
    .cmd_irq        (cmd_irq),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pix_in_valid   (1'b0),
    .pix_in_last    (1'b0),
    .pix_in_data    (256'd0),
    .pix_out_valid  (pix_out_valid),
    .pix_out_last   (pix_out_last),
    .pix_out_data   (pix_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  logic [9:0] control;
  assign control = {cmd_ready, cmd_irq, axi_awvalid, axi_wvalid, axi_wlast, axi_arvalid, axi_rready,
                    axi_bready, ring_out_valid, pix_out_valid};
  string control_names [10] = '{"cmd_ready", "cmd_irq", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_arvalid",
                                "axi_rready", "axi_bready", "ring_out_valid", "pix_out_valid"};

  int unknown = 0;
  int samples = 0;
  bit checking = 1'b0;
  int clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  // The pixel pipeline has no reset: its valid is checked from its latency
  // on, the rest once both resets have been released.
  always @(negedge clk) begin
    if (clk_cycles >= PIXEL_LATENCY && $isunknown(pix_out_valid)) begin
      $display("RESET UNKNOWN %0t pix_out_valid", $time);
      unknown++;
    end
    if (checking) begin
      samples++;
      for (int index = 0; index < 9; index++) begin
        if ($isunknown(control[9 - index])) begin
          $display("RESET UNKNOWN %0t %s", $time, control_names[index]);
          unknown++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        #0.1 rst_ring_n = 1'b1;
      end
    join
    @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    $display("RESET CHECK DONE samples %0d unknown %0d", samples, unknown);
    $finish;
  end

endmodule
