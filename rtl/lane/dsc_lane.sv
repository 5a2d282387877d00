// Stream lane: micro-op decode, stream buffers, register queues, execute and commit.
module dsc_lane #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // MICRO-OP BROADCAST
  input  logic         uop_valid,
  input  logic [63:0]  uop_data,
  output logic         uop_credit,
  output logic         uop_done,

  // FABRIC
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

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
