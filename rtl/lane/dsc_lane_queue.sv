// Register queue of 64-bit words, with an optional 128-bit prefetch register ahead of it.
module dsc_lane_queue #(
  parameter int DEPTH    = 4,
  parameter bit PREFETCH = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  // WRITES
  input  logic         result_push,
  input  logic [63:0]  result_data,
  input  logic         reserve,              // an issued micro-op will write here
  input  logic         prefetch_load,
  input  logic [1:0]   prefetch_load_count,
  input  logic [127:0] prefetch_load_data,

  // READS
  input  logic         pop_issue,
  input  logic         pop_other,
  output logic [63:0]  head_data,

  // STATUS
  output logic         nonempty,
  output logic         room,
  output logic         empty_if_hold,
  output logic         empty_if_pop,
  output logic         prefetch_free,
  output logic [1:0]   moved_words
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 3);

  logic [DEPTH-1:0]                     entry_write;
  logic [DEPTH-1:0]                     entry_clock;
  logic [DEPTH-1:0][63:0]               entry_data;
  logic [POINTER_WIDTH-1:0]             write_pointer;
  logic [POINTER_WIDTH-1:0]             write_pointer_next;
  logic [POINTER_WIDTH-1:0]             read_pointer;
  logic [COUNT_WIDTH-1:0]               count;
  logic [COUNT_WIDTH-1:0]               reserved;
  logic [1:0]                           prefetch_count;
  logic [127:0]                         prefetch_data;
  logic                                 prefetch_fits;
  logic                                 prefetch_move;
  logic                                 pop;
  logic [COUNT_WIDTH-1:0]               push_count;
  logic [COUNT_WIDTH-1:0]               count_held;
  logic [COUNT_WIDTH-1:0]               count_next;
  logic [COUNT_WIDTH-1:0]               reserved_next;
  logic [1:0]                           prefetch_count_next;
  logic [COUNT_WIDTH-1:0]               reserved_held;
  logic [COUNT_WIDTH-1:0]               claimed_held;
  logic                                 nonempty_next;
  logic                                 fits_next;
  logic                                 room_next;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    advance = (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + POINTER_WIDTH'(1);
  endfunction

  // PUSH AND POP
  assign pop           = pop_issue || pop_other;
  assign prefetch_move = PREFETCH && prefetch_count != 2'd0 && prefetch_fits && !result_push;
  assign push_count    = result_push ? COUNT_WIDTH'(1) : (prefetch_move ? COUNT_WIDTH'(prefetch_count) : '0);
  assign moved_words   = prefetch_move ? prefetch_count : 2'd0;
  assign prefetch_free = prefetch_count == 2'd0 || prefetch_move;

  // ENTRY STORAGE
  assign write_pointer_next = advance(write_pointer);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i] = (result_push && write_pointer == POINTER_WIDTH'(i))
                    || (prefetch_move && write_pointer == POINTER_WIDTH'(i))
                    || (prefetch_move && prefetch_count == 2'd2 && write_pointer_next == POINTER_WIDTH'(i));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    dsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic [63:0] word;

    always_ff @(posedge entry_clock[i]) begin
      if (result_push) begin
        word <= result_data;
      end else if (write_pointer == POINTER_WIDTH'(i)) begin
        word <= prefetch_data[63:0];
      end else begin
        word <= prefetch_data[127:64];
      end
    end

    assign entry_data[i] = word;
  end

  // The head is an AND-OR select, so that a depth short of a power of two reads no missing entry.
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ((read_pointer == POINTER_WIDTH'(i)) ? entry_data[i] : '0);
    end
  end

  // PREFETCH REGISTER
  if (PREFETCH) begin : g_prefetch
    logic prefetch_clock;

    dsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (prefetch_load),
      .scan_en   (scan_en),
      .gated_clk (prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
      prefetch_data <= prefetch_load_data;
    end
  end else begin : g_no_prefetch
    logic unused_prefetch_data;

    assign unused_prefetch_data = ^prefetch_load_data;
    assign prefetch_data        = '0;
  end

  // COUNTS
  // The issue decision arrives late in the cycle, so every count and flag is formed for each of its
  // outcomes first and selected by pop_issue and reserve at the end.
  assign count_held          = count + push_count - COUNT_WIDTH'(pop_other);
  assign count_next          = pop_issue ? count_held - COUNT_WIDTH'(1) : count_held;
  assign reserved_held       = reserved + (prefetch_move ? COUNT_WIDTH'(prefetch_count) : '0) - COUNT_WIDTH'(pop_other);
  assign prefetch_count_next = prefetch_load ? prefetch_load_count : (prefetch_move ? 2'd0 : prefetch_count);
  assign claimed_held        = reserved_held + (PREFETCH ? COUNT_WIDTH'(prefetch_count_next) : '0);
  assign empty_if_hold       = count_held == '0;
  assign empty_if_pop        = count_held == COUNT_WIDTH'(1);
  assign nonempty_next       = pop_issue ? !empty_if_hold && !empty_if_pop : !empty_if_hold;

  always_comb begin
    if (reserve && !pop_issue) begin
      reserved_next = reserved_held + COUNT_WIDTH'(1);
      fits_next     = claimed_held < COUNT_WIDTH'(DEPTH);
      room_next     = claimed_held < COUNT_WIDTH'(DEPTH - 1);
    end else if (pop_issue && !reserve) begin
      reserved_next = reserved_held - COUNT_WIDTH'(1);
      fits_next     = claimed_held <= COUNT_WIDTH'(DEPTH + 1);
      room_next     = claimed_held <= COUNT_WIDTH'(DEPTH);
    end else begin
      reserved_next = reserved_held;
      fits_next     = claimed_held <= COUNT_WIDTH'(DEPTH);
      room_next     = claimed_held < COUNT_WIDTH'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      count          <= '0;
      reserved       <= '0;
      prefetch_count <= '0;
      prefetch_fits  <= 1'b0;
      nonempty       <= 1'b0;
      room           <= 1'b1;
    end else begin
      if (result_push) begin
        write_pointer <= write_pointer_next;
      end else if (prefetch_move && prefetch_count == 2'd2) begin
        write_pointer <= advance(write_pointer_next);
      end else if (prefetch_move) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count          <= count_next;
      reserved       <= reserved_next;
      prefetch_count <= prefetch_count_next;
      prefetch_fits  <= fits_next;
      nonempty       <= nonempty_next;
      room           <= room_next;
    end
  end

endmodule
