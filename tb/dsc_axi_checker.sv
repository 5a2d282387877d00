`timescale 1ns/1ps
module dsc_axi_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         awvalid,
  input  logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         bvalid,
  input  logic         bready,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         rvalid,
  input  logic         rready
);

  localparam int RESET_GRACE = 4;       // cycles that the reset synchronizer may take

  int     errors;
  bit     enabled;                      // set once the first reset has acted
  int     cycles_in_reset;
  int     cycles_out_of_reset;
  longint aw_count;
  longint w_beat_count;
  bit     ar_held;
  bit     aw_held;
  bit     w_held;
  logic [56:0]  ar_payload;
  logic [56:0]  aw_payload;
  logic [144:0] w_payload;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t axi: %s", $realtime, text);
  endfunction

  function automatic void check_address(string channel, logic [39:0] address, logic [7:0] len,
                                        logic [2:0] size, logic [1:0] burst);
    if (address[5:0] != 6'h0) fail($sformatf("%s address 0x%0h is not 64-byte aligned", channel, address));
    if (len != 8'd3) fail($sformatf("%s len %0d, expected 3", channel, len));
    if (size != 3'd4) fail($sformatf("%s size %0d, expected 4", channel, size));
    if (burst != 2'd1) fail($sformatf("%s burst %0d, expected INCR", channel, burst));
  endfunction

  initial begin
    errors = 0;
    enabled = 0;
    cycles_in_reset = 0;
    cycles_out_of_reset = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycles_in_reset++;
      cycles_out_of_reset = 0;
      if (cycles_in_reset > RESET_GRACE) enabled = 1;
      aw_count = 0;
      w_beat_count = 0;
      ar_held = 0;
      aw_held = 0;
      w_held = 0;
      if (enabled && cycles_in_reset > RESET_GRACE) begin
        if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0)
          fail("a valid is high while rst_n is low");
        if (rready !== 1'b0 || bready !== 1'b0) fail("rready or bready is high while rst_n is low");
      end
    end else if (enabled) begin
      cycles_in_reset = 0;
      cycles_out_of_reset++;

      // ready outputs
      if (cycles_out_of_reset > RESET_GRACE + 1) begin
        if (rready !== 1'b1) fail("rready is low while the core is out of reset");
        if (bready !== 1'b1) fail("bready is low while the core is out of reset");
      end
      if ($isunknown({awvalid, wvalid, arvalid, rready, bready})) fail("a control output is unknown");

      // AR
      if (arvalid === 1'b1) begin
        check_address("AR", araddr, arlen, arsize, arburst);
        if (ar_held && ar_payload !== {arid, araddr, arlen, arsize, arburst})
          fail($sformatf("AR payload changed before arready: 0x%0h to 0x%0h", ar_payload,
                         {arid, araddr, arlen, arsize, arburst}));
      end else if (ar_held) begin
        fail("arvalid fell before arready");
      end
      ar_held = arvalid && !arready;
      ar_payload = {arid, araddr, arlen, arsize, arburst};

      // AW
      if (awvalid === 1'b1) begin
        check_address("AW", awaddr, awlen, awsize, awburst);
        if (aw_held && aw_payload !== {awid, awaddr, awlen, awsize, awburst})
          fail($sformatf("AW payload changed before awready: 0x%0h to 0x%0h", aw_payload,
                         {awid, awaddr, awlen, awsize, awburst}));
      end else if (aw_held) begin
        fail("awvalid fell before awready");
      end
      aw_held = awvalid && !awready;
      aw_payload = {awid, awaddr, awlen, awsize, awburst};
      if (awvalid && awready) aw_count++;

      // W follows its AW
      if (wvalid === 1'b1) begin
        if (wstrb !== 16'hFFFF) fail($sformatf("wstrb 0x%0h, expected all ones", wstrb));
        if (wlast !== (w_beat_count % 4 == 3))
          fail($sformatf("wlast %0b on beat %0d of a burst", wlast, w_beat_count % 4));
        if (w_held && w_payload !== {wdata, wlast, wstrb}) fail("W payload changed before wready");
      end else if (w_held) begin
        fail("wvalid fell before wready");
      end
      w_held = wvalid && !wready;
      w_payload = {wdata, wlast, wstrb};
      if (wvalid && wready) begin
        if (w_beat_count / 4 >= aw_count)
          fail($sformatf("W beat %0d of burst %0d leads its AW", w_beat_count % 4, w_beat_count / 4));
        w_beat_count++;
      end
    end
  end

endmodule
