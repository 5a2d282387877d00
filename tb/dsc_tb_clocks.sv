`timescale 1ns/1ps
module dsc_tb_clocks (
  output logic clk,
  output logic clk_ring
);

  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  int  seed;
  int  clk_high_ps;
  int  clk_low_ps;
  int  ring_high_ps;
  int  ring_low_ps;

  // The ring clock starts at a phase drawn from the seed, and a run may set it slightly off
  // 10 ns so that its phase drifts against clk.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 10.0;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    ring_high_ps = int'(ring_period_ns * 1000.0) / 2;
    ring_low_ps = int'(ring_period_ns * 1000.0) - ring_high_ps;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ring_phase_ns = real'((seed * 7919 + 1234) % int'(ring_period_ns * 1000.0)) / 1000.0;
  end

  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #0.001;
    #(ring_phase_ns);
    forever begin
      #(real'(ring_low_ps) / 1000.0);
      clk_ring = 1'b1;
      #(real'(ring_high_ps) / 1000.0);
      clk_ring = 1'b0;
    end
  end

endmodule
