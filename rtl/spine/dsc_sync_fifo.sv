// Single-clock FIFO whose head entry is a register, with one clock gate per entry.
module dsc_sync_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,       // the head register and DEPTH - 1 stored entries
  parameter bit REFILL_ON_POP = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int STORED       = DEPTH - 1;
  localparam int POINTER_BITS = (STORED > 1) ? $clog2(STORED) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]        entry [STORED];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored_count;
  logic                    stored_empty;
  logic                    head_free;
  logic                    head_load;
  logic                    head_bypass;
  logic                    store_push;
  logic                    store_pop;
  logic                    head_clk;
  logic [WIDTH-1:0]        stored_head;

  // The head is refilled from the store, or straight from the push when the store is empty.
  // Without REFILL_ON_POP a push passes the store only into an empty head, so that the store's
  // write enables do not wait for a late pop, at the cost of a bubble after the last word.
  assign stored_empty = (stored_count == '0);
  assign head_free    = !head_valid || pop;
  assign head_bypass  = push && stored_empty && (REFILL_ON_POP ? head_free : !head_valid);
  assign head_load    = head_free && (head_bypass || !stored_empty);
  assign store_pop    = head_free && !stored_empty;
  assign store_push   = push && !head_bypass;
  assign count        = stored_count + {{(COUNT_BITS-1){1'b0}}, head_valid};

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORED - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORED - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_push && !store_pop) begin
        stored_count <= stored_count + 1'b1;
      end else if (!store_push && store_pop) begin
        stored_count <= stored_count - 1'b1;
      end
      if (head_free) begin
        head_valid <= head_bypass || !stored_empty;
      end
    end
  end

  // HEAD REGISTER
  dsc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_comb begin
    stored_head = '0;
    for (int index = 0; index < STORED; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        stored_head = entry[index];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head_data <= stored_empty ? push_data : stored_head;
  end

  // STORAGE
  for (genvar index = 0; index < STORED; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    dsc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (store_push && (write_pointer == POINTER_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  // Callers size their credits so that a push never meets a full FIFO.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (count < COUNT_BITS'(DEPTH) || pop));

endmodule
