// Fabric-latency monitor around the top-level testbench.
module dsc_latency_top;

  dsc_tb tb ();

  longint unsigned cycle;
  longint unsigned accepted_at [4][$];
  logic [127:0]    accepted_data [4][$];
  int              beats;
  int              worst;
  int              mismatches;

  initial begin
    cycle      = 0;
    beats      = 0;
    worst      = 0;
    mismatches = 0;
  end

  // R BEATS AT THE PORT
  always @(posedge tb.dut.clk) begin
    cycle <= cycle + 1;
    if (tb.dut.axi_rvalid && tb.dut.axi_rready) begin
      accepted_at[tb.dut.axi_rid[3:2]].push_back(cycle);
      accepted_data[tb.dut.axi_rid[3:2]].push_back(tb.dut.axi_rdata);
    end
  end

  // FILL WRITES AT EACH SRAM PAIR
  task automatic record_fill(input int lane, input logic [127:0] data);
    longint unsigned latency;
    if (accepted_at[lane].size() == 0) begin
      $display("LATENCY ERROR lane %0d fill with no accepted beat at cycle %0d", lane, cycle);
      mismatches++;
      return;
    end
    latency = cycle - accepted_at[lane].pop_front() + 1;
    if (accepted_data[lane].pop_front() !== data) begin
      $display("LATENCY ERROR lane %0d fill data differs from the beat at cycle %0d", lane, cycle);
      mismatches++;
    end
    beats++;
    if (int'(latency) > worst) begin
      worst = int'(latency);
    end
  endtask

  always @(posedge tb.dut.clk) begin
    if (tb.dut.u_lane0.g_pair[0].u_pair.fill_write) record_fill(0, tb.dut.u_lane0.g_pair[0].u_pair.fill_data);
    if (tb.dut.u_lane0.g_pair[1].u_pair.fill_write) record_fill(0, tb.dut.u_lane0.g_pair[1].u_pair.fill_data);
    if (tb.dut.u_lane1.g_pair[0].u_pair.fill_write) record_fill(1, tb.dut.u_lane1.g_pair[0].u_pair.fill_data);
    if (tb.dut.u_lane1.g_pair[1].u_pair.fill_write) record_fill(1, tb.dut.u_lane1.g_pair[1].u_pair.fill_data);
    if (tb.dut.u_lane2.g_pair[0].u_pair.fill_write) record_fill(2, tb.dut.u_lane2.g_pair[0].u_pair.fill_data);
    if (tb.dut.u_lane2.g_pair[1].u_pair.fill_write) record_fill(2, tb.dut.u_lane2.g_pair[1].u_pair.fill_data);
    if (tb.dut.u_lane3.g_pair[0].u_pair.fill_write) record_fill(3, tb.dut.u_lane3.g_pair[0].u_pair.fill_data);
    if (tb.dut.u_lane3.g_pair[1].u_pair.fill_write) record_fill(3, tb.dut.u_lane3.g_pair[1].u_pair.fill_data);
  end

  // A core reset drops the beats in flight, so the count starts again.
  always @(posedge tb.dut.clk) begin
    if (!tb.dut.rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        accepted_at[lane].delete();
        accepted_data[lane].delete();
      end
    end
  end

  final begin
    $display("LATENCY beats %0d worst %0d mismatches %0d", beats, worst, mismatches);
  end

endmodule
