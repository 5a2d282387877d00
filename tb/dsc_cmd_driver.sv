`timescale 1ns/1ps
module dsc_cmd_driver
  import dsc_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,
  input  logic        cmd_irq
);

  localparam int RESET_GRACE = 4;
  localparam int END_SLACK   = 2;       // edges from a kernel's completion to cmd_irq rising

  int gap_percent = 0;                  // chance of an idle cycle before each word

  bit [63:0] words [$];
  int        errors;
  bit        enabled;
  int        cycles_in_reset;
  int        cycles_out_of_reset;

  // Decoding of the accepted word stream, to tell commands from LOAD data.
  int     load_words_left;
  bit     kernel_running;               // a START was accepted and its cmd_irq has not risen
  longint start_cycles [$];             // acceptance edges of STARTs whose kernel has not completed
  longint start_cycle;                  // acceptance edge of the last START
  longint kernel_cycles;                // START to cmd_irq of the last completed kernel
  longint accept_cycle;                 // last acceptance edge
  longint accepted_words;
  longint stalled_cycles;               // cycles with a word offered and not taken
  longint waiting_command_cycle;        // LOAD or START accepted late in a kernel, not yet excused
  int     running_accepts;              // LOAD or START taken just before cmd_irq rose
  bit     irq_last;
  longint irq_rise_cycle;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t command port: %s", $realtime, text);
  endfunction

  function automatic void push(bit [63:0] word);
    words.push_back(word);
  endfunction

  task automatic wait_sent();
    while (words.size() > 0 || cmd_valid) @(posedge clk);
  endtask

  // Waits for the kernel started last to raise cmd_irq. Returns the cycles from START to cmd_irq.
  task automatic wait_kernel(input longint limit, output longint cycles);
    longint begin_wait = cycle;
    wait_sent();
    while (kernel_running) begin
      @(posedge clk);
      if (cycle - begin_wait > limit) begin
        fail($sformatf("the kernel did not complete within %0d cycles", limit));
        break;
      end
    end
    cycles = kernel_cycles;
  endtask

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    errors = 0;
    enabled = 0;
    cycles_in_reset = 0;
    cycles_out_of_reset = 0;
    load_words_left = 0;
    kernel_running = 0;
    accepted_words = 0;
    stalled_cycles = 0;
    waiting_command_cycle = -1;
    running_accepts = 0;
    irq_last = 0;
    accept_cycle = -100;
    irq_rise_cycle = -100;
  end

  // DRIVER
  always @(posedge clk) begin
    automatic bit accepted = cmd_valid && cmd_ready;

    if (accepted) void'(words.pop_front());
    if ((accepted || !cmd_valid) && words.size() > 0 && !($urandom_range(0, 99) < gap_percent)) begin
      cmd_valid <= 1'b1;
      cmd_data <= words[0];
    end else if (accepted || !cmd_valid) begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end
  end

  // PORT RULES
  always @(posedge clk) begin
    automatic bit accepted = cmd_valid && cmd_ready;

    if (!rst_n) begin
      cycles_in_reset++;
      cycles_out_of_reset = 0;
      if (cycles_in_reset > RESET_GRACE) begin
        enabled = 1;
        if (cmd_ready !== 1'b0) fail("cmd_ready is high while rst_n is low");
        if (cmd_irq !== 1'b0) fail("cmd_irq is high while rst_n is low");
        load_words_left = 0;
        kernel_running = 0;
        start_cycles.delete();
        waiting_command_cycle = -1;
      end
      irq_last = 0;
    end else if (enabled) begin
      cycles_in_reset = 0;
      cycles_out_of_reset++;
      if ($isunknown({cmd_ready, cmd_irq})) fail("cmd_ready or cmd_irq is unknown");

      // cmd_irq rises only when a kernel completes, and falls only after a word is taken
      if (cmd_irq && !irq_last) begin
        irq_rise_cycle = cycle;
        if (start_cycles.size() == 0) begin
          fail("cmd_irq rose with no kernel running");
        end else begin
          kernel_cycles = cycle - 1 - start_cycles.pop_front();
          kernel_running = start_cycles.size() > 0;
        end
        waiting_command_cycle = -1;
      end
      if (!cmd_irq && irq_last && accept_cycle < irq_rise_cycle - 1)
        fail("cmd_irq fell with no command word taken");
      if (cmd_irq && accept_cycle >= irq_rise_cycle && cycle >= accept_cycle + 2 && accept_cycle >= 0)
        fail("cmd_irq is still high two cycles after a command word was taken");
      if (waiting_command_cycle >= 0 && cycle > waiting_command_cycle + END_SLACK) begin
        fail($sformatf("a LOAD or START was taken at %0d while the kernel started at %0d ran",
                       waiting_command_cycle, start_cycle));
        waiting_command_cycle = -1;
      end
      irq_last = cmd_irq;

      if (cmd_valid && !cmd_ready && cycles_out_of_reset > RESET_GRACE) stalled_cycles++;

      // word stream
      if (accepted) begin
        accept_cycle = cycle;
        accepted_words++;
        if (load_words_left > 0) begin
          load_words_left--;
        end else begin
          automatic bit [3:0] opcode = cmd_data[63:60];
          if ((opcode == CMD_LOAD || opcode == CMD_START) && kernel_running) begin
            running_accepts++;
            waiting_command_cycle = cycle;
          end
          if (opcode == CMD_LOAD) load_words_left = (cmd_data[7:0] == 0) ? 128 : int'(cmd_data[7:0]);
          if (opcode == CMD_START) begin
            kernel_running = 1;
            start_cycle = cycle;
            start_cycles.push_back(cycle);
          end
        end
      end
    end
  end

endmodule
