// AXI4 manager with per-lane request and write-beat queues and round-robin AR and AW channels.
module dsc_axi_manager (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               raw_rst_n,         // the rst_n pin, before the spine's synchronizer
  input  logic               scan_en,

  // AXI4 PORT
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [3:0]         axi_awid,
  output logic [39:0]        axi_awaddr,
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [127:0]       axi_wdata,
  output logic               axi_wlast,
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [3:0]         axi_bid,
  input  logic [1:0]         axi_bresp,
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [3:0]         axi_arid,
  output logic [39:0]        axi_araddr,
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [3:0]         axi_rid,
  input  logic [127:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,

  // LANE REQUESTS, FROM THE LANE PORT REGISTERS
  input  logic [3:0]         request_valid,
  input  logic [3:0]         request_write,
  input  logic [3:0][1:0]    request_stream,
  input  logic [3:0][33:0]   request_line,
  output logic [3:0]         request_pop,
  input  logic [3:0]         write_beat_valid,
  input  logic [3:0][127:0]  write_beat_data,
  output logic [3:0]         write_beat_pop,

  // RESPONSE SKID REGISTERS, TO THE LANE PORT REGISTERS
  output logic               read_valid,
  output logic [3:0]         read_id,
  output logic [127:0]       read_data,
  output logic               read_error,
  output logic               write_done,
  output logic [3:0]         write_id,
  output logic               write_error,

  // STATUS
  input  logic               error_clear,
  output logic               error
);

  localparam int REQUEST_WIDTH = 37;

  logic [3:0]                     queue_valid;
  logic [3:0][REQUEST_WIDTH-1:0]  queue_head;
  logic [3:0][2:0]                queue_count;
  logic [3:0]                     beat_queue_valid;
  logic [3:0][3:0]                beat_queue_count;
  logic [3:0][127:0]              beat_queue_head;
  logic [1:0]                     read_response;
  logic [1:0]                     write_response;
  logic [3:0][3:0]                unclaimed_beats;

  logic [3:0]  read_request;
  logic [3:0]  write_request;
  logic [3:0]  read_grant;
  logic [3:0]  write_grant;
  logic [1:0]  read_grant_index;
  logic [1:0]  write_grant_index;
  logic        read_grant_valid;
  logic        write_grant_valid;
  logic [33:0] read_line;
  logic [33:0] write_line;
  logic        read_load;
  logic        write_load;
  logic        read_take;
  logic        write_take;

  logic        read_address_valid;
  logic        write_address_valid;
  logic        beat_valid;
  logic        order_push;
  logic [1:0]  order_entry [8];
  logic [2:0]  order_write;
  logic [2:0]  order_read;
  logic [3:0]  order_count;
  logic        order_valid;
  logic [1:0]  order_lane;
  logic        order_pop;
  logic [1:0]  beat_number;
  logic        beat_load;
  logic        beat_take;

  // LANE QUEUES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0] unclaimed_next;

    dsc_sync_fifo #(
      .WIDTH         (REQUEST_WIDTH),
      .DEPTH         (4),
      .REFILL_ON_POP (1'b0)
    ) u_request_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (request_valid[lane]),
      .push_data  ({request_write[lane], request_stream[lane], request_line[lane]}),
      .pop        (request_pop[lane]),
      .head_valid (queue_valid[lane]),
      .head_data  (queue_head[lane]),
      .count      (queue_count[lane])
    );

    dsc_sync_fifo #(
      .WIDTH         (128),
      .DEPTH         (8),
      .REFILL_ON_POP (1'b0)
    ) u_beat_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (write_beat_valid[lane]),
      .push_data  (write_beat_data[lane]),
      .pop        (write_beat_pop[lane]),
      .head_valid (beat_queue_valid[lane]),
      .head_data  (beat_queue_head[lane]),
      .count      (beat_queue_count[lane])
    );

    // An AW is granted only with its four beats queued, so W never waits for a lane.
    always_comb begin
      unclaimed_next = unclaimed_beats[lane];
      if (write_beat_valid[lane]) begin
        unclaimed_next = unclaimed_next + 4'd1;
      end
      if (write_take && write_grant[lane]) begin
        unclaimed_next = unclaimed_next - 4'd4;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unclaimed_beats[lane] <= 4'd0;
      end else begin
        unclaimed_beats[lane] <= unclaimed_next;
      end
    end

    assign read_request[lane]  = queue_valid[lane] && !queue_head[lane][36];
    assign write_request[lane] = queue_valid[lane] && queue_head[lane][36] && (unclaimed_beats[lane] >= 4'd4);
    assign request_pop[lane]   = (read_take && read_grant[lane]) || (write_take && write_grant[lane]);
    assign write_beat_pop[lane] = beat_take && (order_lane == lane[1:0]);

    // Unclaimed beats never exceed the queued ones, and the lane keeps within its credits.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) unclaimed_beats[lane] <= beat_queue_count[lane]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_count[lane] <= 3'd4);
  end

  // AR CHANNEL
  dsc_round_robin u_read_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (read_request),
    .accept      (read_take),
    .grant       (read_grant),
    .grant_index (read_grant_index),
    .grant_valid (read_grant_valid)
  );

  assign read_load = !read_address_valid || axi_arready;
  assign read_take = read_load && read_grant_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_valid <= 1'b0;
    end else if (read_load) begin
      read_address_valid <= read_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      axi_arid  <= {read_grant_index, queue_head[read_grant_index][35:34]};
      read_line <= queue_head[read_grant_index][33:0];
    end
  end

  assign axi_araddr = {read_line, 6'd0};

  // AW CHANNEL
  dsc_round_robin u_write_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (write_request),
    .accept      (write_take),
    .grant       (write_grant),
    .grant_index (write_grant_index),
    .grant_valid (write_grant_valid)
  );

  assign write_load = !write_address_valid || axi_awready;
  assign write_take = write_load && write_grant_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_valid <= 1'b0;
    end else if (write_load) begin
      write_address_valid <= write_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      axi_awid   <= {write_grant_index, queue_head[write_grant_index][35:34]};
      write_line <= queue_head[write_grant_index][33:0];
    end
  end

  assign axi_awaddr = {write_line, 6'd0};

  // W ORDER
  // A burst enters the order queue when its AW is granted into the output register, so its
  // beats are offered from the cycle in which its AWVALID is high, without waiting for AWREADY.
  // Eight entries hold every burst that eight beat slots a lane can have claimed.
  assign order_push = write_take;
  assign order_pop  = beat_take && (beat_number == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 3'd0;
      order_read  <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 3'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 3'd1;
      end
      if (order_push && !order_pop) begin
        order_count <= order_count + 4'd1;
      end else if (!order_push && order_pop) begin
        order_count <= order_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_write] <= write_grant_index;
    end
  end

  assign order_valid = (order_count != 4'd0);
  assign order_lane  = order_entry[order_read];

  // W CHANNEL
  assign beat_load = !beat_valid || axi_wready;
  assign beat_take = beat_load && order_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      axi_wlast   <= 1'b0;
      beat_number <= 2'd0;
    end else begin
      if (beat_load) begin
        beat_valid <= order_valid;
      end
      if (beat_take) begin
        axi_wlast   <= (beat_number == 2'd3);
        beat_number <= beat_number + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      axi_wdata <= beat_queue_head[order_lane];
    end
  end

  // VALIDS IN RESET
  // The three valids are low whenever the rst_n pin is low, from the edge of the pin itself,
  // while their registers clear through the spine's synchronizer two clk edges later and so
  // are still low when the pin rises: leaving reset stays synchronous.
  assign axi_arvalid = read_address_valid && raw_rst_n;
  assign axi_awvalid = write_address_valid && raw_rst_n;
  assign axi_wvalid  = beat_valid && raw_rst_n;

  // R AND B SKID REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      read_valid <= 1'b0;
      write_done <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
      read_valid <= axi_rvalid && axi_rready;
      write_done <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    read_id        <= axi_rid;
    read_data      <= axi_rdata;
    read_response  <= axi_rresp;
    write_id       <= axi_bid;
    write_response <= axi_bresp;
  end

  assign read_error  = (read_response != 2'b00);
  assign write_error = (write_response != 2'b00);

  // ERROR BIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if ((read_valid && read_error) || (write_done && write_error)) begin
      error <= 1'b1;
    end else if (error_clear) begin
      error <= 1'b0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(order_push && order_count == 4'd8));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) beat_take |-> beat_queue_valid[order_lane]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || raw_rst_n !== 1'b1) (axi_wvalid && !axi_wready) |=> $stable(axi_wdata) && axi_wvalid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || raw_rst_n !== 1'b1) (axi_arvalid && !axi_arready) |=> $stable(axi_araddr) && axi_arvalid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || raw_rst_n !== 1'b1) (axi_awvalid && !axi_awready) |=> $stable(axi_awaddr) && axi_awvalid);

endmodule
