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

  // LANE ORDER
  // The testbench cannot see the lanes' requests, so a test that keeps lanes waiting on a channel
  // names them here with the lines that each still has to send (channel 0 AR, 1 AW).
  int     order_lines [2][4];
  bit     order_settling [2];            // the next address was chosen before the lanes waited
  int     order_last [2];                // lane of the channel's previous address
  int     order_checks [2];              // addresses taken while two or more lanes waited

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

  // After reset the search starts at lane 0.
  function automatic void clear_order();
    for (int channel = 0; channel < 2; channel++) begin
      for (int lane = 0; lane < 4; lane++) order_lines[channel][lane] = 0;
      order_settling[channel] = 0;
      order_last[channel] = 3;
    end
  endfunction

  function automatic void expect_waiting(int channel, int lines [4]);
    order_lines[channel] = lines;
    order_settling[channel] = 1;
    order_checks[channel] = 0;
  endfunction

  // A lane that waits may be passed over only by lanes that come before it in the search from
  // the lane after the previous one.
  function automatic void check_order(int channel, int lane);
    string name = (channel == 0) ? "AR" : "AW";
    int first = -1;
    int waiting = 0;
    for (int step = 1; step <= 4; step++) begin
      int candidate = (order_last[channel] + step) % 4;
      if (order_lines[channel][candidate] > 0) begin
        waiting++;
        if (first < 0) first = candidate;
      end
    end
    if (!order_settling[channel] && first >= 0) begin
      if ((lane - order_last[channel] + 3) % 4 > (first - order_last[channel] + 3) % 4)
        fail($sformatf("%s from lane %0d after lane %0d, while lane %0d waited", name, lane, order_last[channel],
                       first));
      if (waiting >= 2) order_checks[channel]++;
    end
    order_settling[channel] = 0;
    if (order_lines[channel][lane] > 0) order_lines[channel][lane]--;
    order_last[channel] = lane;
  endfunction

  initial begin
    errors = 0;
    enabled = 0;
    cycles_in_reset = 0;
    cycles_out_of_reset = 0;
    order_checks = '{0, 0};
    clear_order();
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
      clear_order();
      // AXI4 requires the manager's valids low during reset, from the first edge.
      if (enabled && (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0))
        fail("a valid is high while rst_n is low");
      if (enabled && cycles_in_reset > RESET_GRACE) begin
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
      if (arvalid && arready) check_order(0, int'(arid[3:2]));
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
      if (awvalid && awready) begin
        aw_count++;
        check_order(1, int'(awid[3:2]));
      end

      // W follows the order of AW, and a burst's beats are offered from its AWVALID on
      if (wvalid === 1'b1) begin
        if (w_beat_count / 4 >= aw_count + ((awvalid && !awready) ? 1 : 0))
          fail($sformatf("W beat %0d of burst %0d is offered before its AW", w_beat_count % 4, w_beat_count / 4));
        if (wstrb !== 16'hFFFF) fail($sformatf("wstrb 0x%0h, expected all ones", wstrb));
        if (wlast !== (w_beat_count % 4 == 3))
          fail($sformatf("wlast %0b on beat %0d of a burst", wlast, w_beat_count % 4));
        if (w_held && w_payload !== {wdata, wlast, wstrb}) fail("W payload changed before wready");
      end else if (w_held) begin
        fail("wvalid fell before wready");
      end
      w_held = wvalid && !wready;
      w_payload = {wdata, wlast, wstrb};
      if (wvalid && wready) w_beat_count++;
    end
  end

endmodule
