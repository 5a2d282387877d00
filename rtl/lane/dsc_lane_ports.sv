// Pin registers of every functional lane port.
module dsc_lane_ports (
  input  logic         clk,
  input  logic         rst_n,

  // PINS
  input  logic         uop_valid,
  input  logic [63:0]  uop_data,
  output logic         uop_credit,
  output logic         uop_done,
  output logic         fab_req_valid,
  output logic         fab_req_write,
  output logic [1:0]   fab_req_stream,
  output logic [33:0]  fab_req_line,
  input  logic         fab_req_credit,
  output logic         fab_wd_valid,
  output logic [127:0] fab_wd_data,
  input  logic         fab_wd_credit,
  input  logic         fab_rd_valid,
  input  logic [1:0]   fab_rd_stream,
  input  logic [127:0] fab_rd_data,
  input  logic         fab_rd_error,
  input  logic         fab_wr_done,
  input  logic [1:0]   fab_wr_stream,
  input  logic         fab_wr_error,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // INSIDE
  output logic         reset_n,
  output logic         uop_in_valid,
  output logic [38:0]  uop_in_fields,
  input  logic         credit_out,
  input  logic         done_out,
  input  logic         request_out_valid,
  input  logic         request_out_write,
  input  logic [1:0]   request_out_stream,
  input  logic [33:0]  request_out_line,
  output logic         request_credit_in,
  input  logic         write_data_out_valid,
  input  logic [127:0] write_data_out,
  output logic         write_credit_in,
  output logic         fill_valid,
  output logic [1:0]   fill_stream,
  output logic [127:0] fill_data,
  output logic         fill_error,
  output logic         response_valid,
  output logic [1:0]   response_stream,
  output logic         response_error,
  output logic         cfg_in_valid,
  output logic         cfg_in_write,
  output logic [5:0]   cfg_in_addr,
  output logic [31:0]  cfg_in_wdata,
  input  logic         cfg_out_valid,
  input  logic [31:0]  cfg_out_data
);

  // Micro-op bits 40 and 23 to 0 are reserved and never registered.
  logic unused_uop_bits;

  assign unused_uop_bits = ^{uop_data[40], uop_data[23:0]};

  // RESET
  // The reset is registered at its pin like every other input, and the lane resets from this copy.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      uop_in_valid      <= 1'b0;
      request_credit_in <= 1'b0;
      write_credit_in   <= 1'b0;
      fill_valid        <= 1'b0;
      response_valid    <= 1'b0;
      cfg_in_valid      <= 1'b0;
    end else begin
      uop_in_valid      <= uop_valid;
      request_credit_in <= fab_req_credit;
      write_credit_in   <= fab_wd_credit;
      fill_valid        <= fab_rd_valid;
      response_valid    <= fab_wr_done;
      cfg_in_valid      <= cfg_valid;
    end
  end

  // INPUT DATA
  always_ff @(posedge clk) begin
    uop_in_fields   <= {uop_data[63:41], uop_data[39:24]};
    fill_stream     <= fab_rd_stream;
    fill_data       <= fab_rd_data;
    fill_error      <= fab_rd_error;
    response_stream <= fab_wr_stream;
    response_error  <= fab_wr_error;
    cfg_in_write    <= cfg_write;
    cfg_in_addr     <= cfg_addr;
    cfg_in_wdata    <= cfg_wdata;
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      uop_credit     <= 1'b0;
      uop_done       <= 1'b0;
      fab_req_valid  <= 1'b0;
      fab_req_write  <= 1'b0;
      fab_req_stream <= '0;
      fab_req_line   <= '0;
      fab_wd_valid   <= 1'b0;
      fab_wd_data    <= '0;
      cfg_rvalid     <= 1'b0;
      cfg_rdata      <= '0;
    end else begin
      uop_credit     <= credit_out;
      uop_done       <= done_out;
      fab_req_valid  <= request_out_valid;
      fab_req_write  <= request_out_write;
      fab_req_stream <= request_out_stream;
      fab_req_line   <= request_out_line;
      fab_wd_valid   <= write_data_out_valid;
      fab_wd_data    <= write_data_out;
      cfg_rvalid     <= cfg_out_valid;
      cfg_rdata      <= cfg_out_data;
    end
  end

endmodule
