// Eight-entry micro-op buffer that returns a credit for every entry it frees.
module dsc_lane_uop_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        uop_in_valid,
  input  logic [38:0] uop_in_fields,     // micro-op bits [63:41] and [39:24]

  input  logic        take,              // head moves into the decode register
  output logic        head_valid,
  output logic [38:0] head_fields,       // micro-op bits [63:41] and [39:24]
  output logic        credit_out
);

  logic [7:0]       entry_write;
  logic [7:0]       entry_clock;
  logic [7:0][38:0] entry_fields;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic             remove;

  assign remove = take && count != 4'd0;

  // ENTRY STORAGE
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_write[i] = uop_in_valid && write_pointer == 3'(i);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    dsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic [38:0] fields;

    always_ff @(posedge entry_clock[i]) begin
      fields <= uop_in_fields;
    end

    assign entry_fields[i] = fields;
  end

  // POINTERS AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit_out    <= 1'b0;
    end else begin
      if (uop_in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (remove) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count      <= count + 4'(uop_in_valid) - 4'(remove);
      credit_out <= remove;
    end
  end

  assign head_valid  = count != 4'd0;

  // CREDIT CHECK
  // The spine sends only against credits, so a full buffer never takes a micro-op it cannot free.
  buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(uop_in_valid && count == 4'd8 && !remove));
  assign head_fields = entry_fields[read_pointer];

endmodule
