// Command port with word capture, LOAD and START decode, ready and the completion interrupt.
module dsc_cmd_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  output logic        cmd_irq,

  // SEQUENCER
  output logic        store_write,
  output logic [6:0]  store_address,
  output logic [63:0] store_data,
  output logic        start,
  output logic [6:0]  start_first,
  output logic [6:0]  start_last,
  output logic [31:0] start_iterations,
  input  logic        kernel_complete,

  // STATUS
  output logic        kernel_running,
  output logic [31:0] kernel_cycles
);

  localparam logic [3:0] OPCODE_LOAD  = 4'h1;
  localparam logic [3:0] OPCODE_START = 4'h2;

  logic        accept;
  logic        expect_command;
  logic        word_valid;             // capture register holds an accepted word
  logic        word_is_command;
  logic [63:0] word;
  logic        word_clk;
  logic        load_command;
  logic [7:0]  load_left;              // data words still to be accepted
  logic        running_next;

  // CAPTURE
  assign accept         = cmd_valid && cmd_ready;
  assign expect_command = (load_left == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid      <= 1'b0;
      word_is_command <= 1'b0;
    end else begin
      word_valid      <= accept;
      word_is_command <= expect_command;
    end
  end

  dsc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (cmd_ready),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= cmd_data;
  end

  // DECODE
  assign load_command     = word_valid && word_is_command && (word[63:60] == OPCODE_LOAD);
  assign start            = word_valid && word_is_command && (word[63:60] == OPCODE_START);
  assign start_first      = word[6:0];
  assign start_last       = word[14:8];
  assign start_iterations = word[47:16];
  assign store_write      = word_valid && !word_is_command;
  assign store_data       = word;

  // A LOAD count of 0 stands for 128 words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_left <= 8'd0;
    end else if (load_command) begin
      load_left <= (word[7:0] == 8'd0) ? 8'd128 : word[7:0];
    end else if (accept && !expect_command) begin
      load_left <= load_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_command) begin
      store_address <= word[38:32];
    end else if (store_write) begin
      store_address <= store_address + 7'd1;
    end
  end

  // READY
  // Ready drops for one cycle after each command word so that it is decoded before the next
  // word is taken, and stays low from a START until the kernel completes.
  assign running_next = start || (kernel_running && !kernel_complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready      <= 1'b0;
      kernel_running <= 1'b0;
    end else begin
      cmd_ready      <= !(accept && expect_command) && !running_next;
      kernel_running <= running_next;
    end
  end

  // INTERRUPT AND CYCLE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_irq       <= 1'b0;
      kernel_cycles <= 32'd0;
    end else begin
      if (kernel_running && kernel_complete) begin
        cmd_irq <= 1'b1;
      end else if (accept) begin
        cmd_irq <= 1'b0;
      end
      if (start) begin
        kernel_cycles <= 32'd1;
      end else if (kernel_running) begin
        kernel_cycles <= kernel_cycles + 32'd1;
      end
    end
  end

  // Both registers load from the same next state at every edge, so the check starts one edge in.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 1'b1 |=> (kernel_running |-> !cmd_ready));

endmodule
