// SRAM pair of two stream buffers, with even words in one macro and odd words in the other.
module dsc_lane_pair (
  input  logic         clk,
  input  logic         rst_n,

  // FILL
  input  logic         fill_write,
  input  logic         fill_half,
  input  logic [6:0]   fill_row,
  input  logic [127:0] fill_data,

  // COMMIT
  input  logic         commit_write,
  input  logic         commit_even_enable,
  input  logic         commit_odd_enable,
  input  logic [7:0]   commit_even_address,
  input  logic [7:0]   commit_odd_address,
  input  logic [63:0]  commit_even_data,
  input  logic [63:0]  commit_odd_data,

  // REFILL OF THE LOWER AND UPPER BUFFER
  input  logic [1:0]   refill_grant,
  input  logic [1:0]   refill_even_enable,
  input  logic [1:0]   refill_odd_enable,
  input  logic [1:0][6:0] refill_even_row,
  input  logic [1:0][6:0] refill_odd_row,

  // DRAIN
  input  logic         drain_grant,
  input  logic         drain_half,
  input  logic [6:0]   drain_row,

  output logic [63:0]  even_data,
  output logic [63:0]  odd_data
);

  logic        even_enable;
  logic        even_write;
  logic [7:0]  even_address;
  logic [63:0] even_write_data;
  logic        odd_enable;
  logic        odd_write;
  logic [7:0]  odd_address;
  logic [63:0] odd_write_data;

  // FILL, COMMIT, REFILL AND DRAIN IN THAT ORDER
  always_comb begin
    even_enable     = 1'b0;
    even_write      = 1'b0;
    even_address    = {drain_half, drain_row};
    even_write_data = fill_data[63:0];
    odd_enable      = 1'b0;
    odd_write       = 1'b0;
    odd_address     = {drain_half, drain_row};
    odd_write_data  = fill_data[127:64];
    if (fill_write) begin
      even_enable  = 1'b1;
      even_write   = 1'b1;
      even_address = {fill_half, fill_row};
      odd_enable   = 1'b1;
      odd_write    = 1'b1;
      odd_address  = {fill_half, fill_row};
    end else if (commit_write) begin
      even_enable     = commit_even_enable;
      even_write      = 1'b1;
      even_address    = commit_even_address;
      even_write_data = commit_even_data;
      odd_enable      = commit_odd_enable;
      odd_write       = 1'b1;
      odd_address     = commit_odd_address;
      odd_write_data  = commit_odd_data;
    end else if (refill_grant[0]) begin
      even_enable  = refill_even_enable[0];
      even_address = {1'b0, refill_even_row[0]};
      odd_enable   = refill_odd_enable[0];
      odd_address  = {1'b0, refill_odd_row[0]};
    end else if (refill_grant[1]) begin
      even_enable  = refill_even_enable[1];
      even_address = {1'b1, refill_even_row[1]};
      odd_enable   = refill_odd_enable[1];
      odd_address  = {1'b1, refill_odd_row[1]};
    end else if (drain_grant) begin
      even_enable = 1'b1;
      odd_enable  = 1'b1;
    end
  end

  // MACROS
  dsc_sram_256x64 u_even (
    .clk   (clk),
    .ce    (even_enable),
    .we    (even_write),
    .addr  (even_address),
    .wdata (even_write_data),
    .rdata (even_data)
  );

  dsc_sram_256x64 u_odd (
    .clk   (clk),
    .ce    (odd_enable),
    .we    (odd_write),
    .addr  (odd_address),
    .wdata (odd_write_data),
    .rdata (odd_data)
  );

  // FILL HOP
  // A fill register that holds a beat drives both macros' write pins in the same cycle.
  fill_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !fill_write || (even_enable && even_write && odd_enable && odd_write
                    && even_address == {fill_half, fill_row} && odd_address == {fill_half, fill_row}
                    && even_write_data == fill_data[63:0] && odd_write_data == fill_data[127:64]));

endmodule
