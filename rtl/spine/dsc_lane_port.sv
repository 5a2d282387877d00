// Spine registers beside one lane's pins for broadcast, fabric, configuration and reset.
module dsc_lane_port #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,            // spine reset, synchronized
  input  logic         scan_en,

  // SPINE SIDE
  input  logic         issue,
  input  logic [63:0]  issue_data,
  output logic         credit,
  output logic         done,

  output logic         request_valid,
  output logic         request_write,
  output logic [1:0]   request_stream,
  output logic [33:0]  request_line,
  input  logic         request_pop,
  output logic         write_beat_valid,
  output logic [127:0] write_beat_data,
  input  logic         write_beat_pop,

  input  logic         read_valid,       // R skid register, all lanes
  input  logic [3:0]   read_id,
  input  logic [127:0] read_data,
  input  logic         read_error,
  input  logic         write_done,       // B skid register, all lanes
  input  logic [3:0]   write_id,
  input  logic         write_error,

  input  logic         config_valid,
  input  logic         config_write,
  input  logic [5:0]   config_address,
  input  logic [31:0]  config_data,
  output logic         config_read_valid,
  output logic [31:0]  config_read_data,

  // LANE SIDE
  output logic         lane_rst_n,
  output logic         uop_valid,
  output logic [63:0]  uop_data,
  input  logic         uop_credit,
  input  logic         uop_done,

  input  logic         fab_req_valid,
  input  logic         fab_req_write,
  input  logic [1:0]   fab_req_stream,
  input  logic [33:0]  fab_req_line,
  output logic         fab_req_credit,
  input  logic         fab_wd_valid,
  input  logic [127:0] fab_wd_data,
  output logic         fab_wd_credit,
  output logic         fab_rd_valid,
  output logic [1:0]   fab_rd_stream,
  output logic [127:0] fab_rd_data,
  output logic         fab_rd_error,
  output logic         fab_wr_done,
  output logic [1:0]   fab_wr_stream,
  output logic         fab_wr_error,

  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_rvalid,
  input  logic [31:0]  cfg_rdata
);

  logic reset_stage;
  logic read_for_lane;
  logic uop_clk;
  logic read_clk;
  logic write_beat_clk;
  logic config_clk;

  // LANE RESET PIPELINE
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    lane_rst_n  <= reset_stage;
  end

  // CONTROL REGISTERS
  assign read_for_lane = read_valid && (read_id[3:2] == LANE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid         <= 1'b0;
      credit            <= 1'b0;
      done              <= 1'b0;
      request_valid     <= 1'b0;
      fab_req_credit    <= 1'b0;
      write_beat_valid  <= 1'b0;
      fab_wd_credit     <= 1'b0;
      fab_rd_valid      <= 1'b0;
      fab_wr_done       <= 1'b0;
      cfg_valid         <= 1'b0;
      config_read_valid <= 1'b0;
    end else begin
      uop_valid         <= issue;
      credit            <= uop_credit;
      done              <= uop_done;
      request_valid     <= fab_req_valid;
      fab_req_credit    <= request_pop;
      write_beat_valid  <= fab_wd_valid;
      fab_wd_credit     <= write_beat_pop;
      fab_rd_valid      <= read_for_lane;
      fab_wr_done       <= write_done && (write_id[3:2] == LANE);
      cfg_valid         <= config_valid;
      config_read_valid <= cfg_rvalid;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    request_write    <= fab_req_write;
    request_stream   <= fab_req_stream;
    request_line     <= fab_req_line;
    fab_rd_stream    <= read_id[1:0];
    fab_rd_error     <= read_error;
    fab_wr_stream    <= write_id[1:0];
    fab_wr_error     <= write_error;
    config_read_data <= cfg_rdata;
  end

  // GATED DATA BANKS
  dsc_clock_gate u_uop_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (uop_clk)
  );

  always_ff @(posedge uop_clk) begin
    uop_data <= issue_data;
  end

  dsc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_for_lane),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    fab_rd_data <= read_data;
  end

  dsc_clock_gate u_write_beat_gate (
    .clk       (clk),
    .enable    (fab_wd_valid),
    .scan_en   (scan_en),
    .gated_clk (write_beat_clk)
  );

  always_ff @(posedge write_beat_clk) begin
    write_beat_data <= fab_wd_data;
  end

  dsc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_valid),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_write <= config_write;
    cfg_addr  <= config_address;
    cfg_wdata <= config_data;
  end

endmodule
