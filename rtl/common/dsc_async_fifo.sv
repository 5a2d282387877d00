// Four-entry dual-clock FIFO with Gray-coded pointers.
module dsc_async_fifo #(
  parameter int WIDTH = 32
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,

  input  logic             scan_en
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_gray_at_read;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_gray_at_write;

  logic [2:0] write_binary_next;
  logic [2:0] read_binary_next;
  logic       write_enable;
  logic       read_enable;

  // WRITE POINTER
  assign write_enable      = write_valid && !write_full;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  assign write_full = (write_gray == {~read_gray_at_write[2:1], read_gray_at_write[0]});

  // STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    dsc_clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (write_enable && (write_binary[1:0] == index[1:0])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[index] = value;
  end

  // READ POINTER
  // A reset of the other half can reach this side as a pointer step in the same cycle as its
  // own synchronized reset, so nothing is offered while this side is being reset.
  assign read_valid       = read_rst_n && (read_gray != write_gray_at_read);
  assign read_enable      = read_pop && read_valid;
  assign read_binary_next = read_binary + 3'd1;
  assign read_data        = entry[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= 3'd0;
      read_gray   <= 3'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POINTER SYNCHRONIZERS
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_sync
    dsc_sync u_write_gray_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_at_read[bit_index])
    );

    dsc_sync u_read_gray_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_at_write[bit_index])
    );
  end

endmodule
